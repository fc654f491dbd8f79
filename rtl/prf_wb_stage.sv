// Partition write-back stages and LVT

module prf_wb_stage
  import milo_prf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // W1, from the top
  input  logic [WB_PORTS-1:0]                 wb_valid,
  input  logic [WB_PORTS-1:0][PREG_BITS-1:0]  wb_tag,
  input  logic [WB_PORTS-1:0][DATA_BITS-1:0]  wb_data,

  // W2, to the macro write ports and the bypass compare
  output logic [WB_PORTS-1:0]                 w2_valid,
  output logic [WB_PORTS-1:0][PREG_BITS-1:0]  w2_tag,
  output logic [WB_PORTS-1:0][DATA_BITS-1:0]  w2_data,

  // W3, to the bypass mux
  output logic [WB_PORTS-1:0][DATA_BITS-1:0]  w3_data,

  // LVT read
  input  logic [PREG_BITS-1:0]                lvt_read_addr,
  output logic [2:0]                          lvt_read_port
);

  logic [2:0] lvt [NUM_PREGS];

  // W2 valid
  always_ff @(posedge clk) begin
    w2_valid <= wb_valid & {WB_PORTS{rst_n}};
  end

  // W2 and W3 data, gated per port
  for (genvar w = 0; w < WB_PORTS; w++) begin : g_port
    logic                 w2_clk;
    logic                 w3_clk;
    logic [PREG_BITS-1:0] w2_tag_q;
    logic [DATA_BITS-1:0] w2_data_q;
    logic [DATA_BITS-1:0] w3_data_q;

    milo_clock_gate u_w2_gate (
      .clk       (clk),
      .enable    (wb_valid[w]),
      .scan_en   (scan_en),
      .gated_clk (w2_clk)
    );

    always_ff @(posedge w2_clk) begin
      w2_tag_q  <= wb_tag[w];
      w2_data_q <= wb_data[w];
    end

    milo_clock_gate u_w3_gate (
      .clk       (clk),
      .enable    (w2_valid[w]),
      .scan_en   (scan_en),
      .gated_clk (w3_clk)
    );

    always_ff @(posedge w3_clk) begin
      w3_data_q <= w2_data_q;
    end

    assign w2_tag[w]  = w2_tag_q;
    assign w2_data[w] = w2_data_q;
    assign w3_data[w] = w3_data_q;
  end

  // Update the LVT with the macro writes. Ports are taken in ascending
  // order, so the higher port wins when two ports write one tag.
  always_ff @(posedge clk) begin
    for (int w = 0; w < WB_PORTS; w++) begin
      if (w2_valid[w]) begin
        lvt[w2_tag[w]] <= 3'(w);
      end
    end
  end

  // LVT read
  assign lvt_read_port = lvt[lvt_read_addr];

endmodule
