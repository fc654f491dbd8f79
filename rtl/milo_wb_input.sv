// Write-back input register W1

module milo_wb_input
  import milo_prf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // write-back pins
  input  logic [WB_PORTS-1:0]                 wb_valid,
  input  logic [WB_PORTS-1:0][PREG_BITS-1:0]  wb_tag,
  input  logic [WB_PORTS-1:0][DATA_BITS-1:0]  wb_data,

  // W1, to every partition
  output logic [WB_PORTS-1:0]                 w1_valid,
  output logic [WB_PORTS-1:0][PREG_BITS-1:0]  w1_tag,
  output logic [WB_PORTS-1:0][DATA_BITS-1:0]  w1_data
);

  // drop write-backs presented in reset
  always_ff @(posedge clk) begin
    w1_valid <= wb_valid & {WB_PORTS{rst_n}};
  end

  // tag and data, gated per port
  for (genvar w = 0; w < WB_PORTS; w++) begin : g_port
    logic                 w1_clk;
    logic [PREG_BITS-1:0] tag_q;
    logic [DATA_BITS-1:0] data_q;

    milo_clock_gate u_gate (
      .clk       (clk),
      .enable    (wb_valid[w]),
      .scan_en   (scan_en),
      .gated_clk (w1_clk)
    );

    always_ff @(posedge w1_clk) begin
      tag_q  <= wb_tag[w];
      data_q <= wb_data[w];
    end

    assign w1_tag[w]  = tag_q;
    assign w1_data[w] = data_q;
  end

endmodule
