// Core reset register for the partitions

module milo_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_w1
);

  // Register the pin once, so that the partitions see the reset at the
  // depth of W1 and a read or write-back keeps its own reset cycle.
  always_ff @(posedge clk) begin
    rst_n_w1 <= rst_n;
  end

endmodule
