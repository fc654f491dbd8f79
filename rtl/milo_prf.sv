// Rename unit and physical register file

module milo_prf
  import milo_prf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         s_axi_aresetn,

  // scan
  input  logic         scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // rename in, slot i in bits [5i+4:5i]
  input  logic         rn_in_valid,
  output logic         rn_in_ready,
  input  logic [3:0]   rn_in_slot_valid,
  input  logic [19:0]  rn_in_src1,
  input  logic [19:0]  rn_in_src2,
  input  logic [19:0]  rn_in_dst,
  input  logic [3:0]   rn_in_dst_valid,
  input  logic [3:0]   rn_in_branch,

  // rename out, slot i in bits [7i+6:7i]
  output logic         rn_out_valid,
  input  logic         rn_out_ready,
  output logic [3:0]   rn_out_slot_valid,
  output logic [27:0]  rn_out_psrc1,
  output logic [27:0]  rn_out_psrc2,
  output logic [27:0]  rn_out_pdst,
  output logic [27:0]  rn_out_old_pdst,
  output logic [3:0]   rn_out_ckpt_valid,
  output logic [27:0]  rn_out_ckpt,

  // retire
  input  logic [3:0]   rt_valid,
  input  logic [3:0]   rt_dst_valid,
  input  logic [19:0]  rt_dst,
  input  logic [27:0]  rt_pdst,
  input  logic [27:0]  rt_old_pdst,
  input  logic [3:0]   rt_ckpt,

  // restore and flush
  input  logic         rs_valid,
  input  logic [6:0]   rs_ckpt,
  input  logic         rs_flush,

  // read port 0
  input  logic         rd0_en,
  input  logic [6:0]   rd0_addr,
  output logic [63:0]  rd0_data,

  // read port 1
  input  logic         rd1_en,
  input  logic [6:0]   rd1_addr,
  output logic [63:0]  rd1_data,

  // read port 2
  input  logic         rd2_en,
  input  logic [6:0]   rd2_addr,
  output logic [63:0]  rd2_data,

  // read port 3
  input  logic         rd3_en,
  input  logic [6:0]   rd3_addr,
  output logic [63:0]  rd3_data,

  // read port 4
  input  logic         rd4_en,
  input  logic [6:0]   rd4_addr,
  output logic [63:0]  rd4_data,

  // read port 5
  input  logic         rd5_en,
  input  logic [6:0]   rd5_addr,
  output logic [63:0]  rd5_data,

  // read port 6
  input  logic         rd6_en,
  input  logic [6:0]   rd6_addr,
  output logic [63:0]  rd6_data,

  // read port 7
  input  logic         rd7_en,
  input  logic [6:0]   rd7_addr,
  output logic [63:0]  rd7_data,

  // write-back port 0
  input  logic         wb0_valid,
  input  logic [6:0]   wb0_tag,
  input  logic [63:0]  wb0_data,

  // write-back port 1
  input  logic         wb1_valid,
  input  logic [6:0]   wb1_tag,
  input  logic [63:0]  wb1_data,

  // write-back port 2
  input  logic         wb2_valid,
  input  logic [6:0]   wb2_tag,
  input  logic [63:0]  wb2_data,

  // write-back port 3
  input  logic         wb3_valid,
  input  logic [6:0]   wb3_tag,
  input  logic [63:0]  wb3_data,

  // write-back port 4
  input  logic         wb4_valid,
  input  logic [6:0]   wb4_tag,
  input  logic [63:0]  wb4_data,

  // write-back port 5
  input  logic         wb5_valid,
  input  logic [6:0]   wb5_tag,
  input  logic [63:0]  wb5_data,

  // debug port, AXI4-Lite on axi_clk
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  logic                                rst_n_w1;
  logic [WB_PORTS-1:0]                 wb_valid;
  logic [WB_PORTS-1:0][PREG_BITS-1:0]  wb_tag;
  logic [WB_PORTS-1:0][DATA_BITS-1:0]  wb_data;
  logic [WB_PORTS-1:0]                 w1_valid;
  logic [WB_PORTS-1:0][PREG_BITS-1:0]  w1_tag;
  logic [WB_PORTS-1:0][DATA_BITS-1:0]  w1_data;
  logic [9:0]                          dbg_addr;
  logic [31:0]                         dbg_data;
  logic                                dbg_hit;
  logic                                core_in_reset;

  // Tie the spine chains low. They are stitched in the layout.
  logic [SCAN_CHAINS-1:4*PART_CHAINS] unused_scan_in;

  assign unused_scan_in                        = scan_in[SCAN_CHAINS-1:4*PART_CHAINS];
  assign scan_out[SCAN_CHAINS-1:4*PART_CHAINS] = '0;

  // rename
  milo_rename u_rename (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .rn_in_valid       (rn_in_valid),
    .rn_in_ready       (rn_in_ready),
    .rn_in_slot_valid  (rn_in_slot_valid),
    .rn_in_src1        (rn_in_src1),
    .rn_in_src2        (rn_in_src2),
    .rn_in_dst         (rn_in_dst),
    .rn_in_dst_valid   (rn_in_dst_valid),
    .rn_in_branch      (rn_in_branch),
    .rn_out_valid      (rn_out_valid),
    .rn_out_ready      (rn_out_ready),
    .rn_out_slot_valid (rn_out_slot_valid),
    .rn_out_psrc1      (rn_out_psrc1),
    .rn_out_psrc2      (rn_out_psrc2),
    .rn_out_pdst       (rn_out_pdst),
    .rn_out_old_pdst   (rn_out_old_pdst),
    .rn_out_ckpt_valid (rn_out_ckpt_valid),
    .rn_out_ckpt       (rn_out_ckpt),
    .rt_valid          (rt_valid),
    .rt_dst_valid      (rt_dst_valid),
    .rt_dst            (rt_dst),
    .rt_pdst           (rt_pdst),
    .rt_old_pdst       (rt_old_pdst),
    .rt_ckpt           (rt_ckpt),
    .rs_valid          (rs_valid),
    .rs_ckpt           (rs_ckpt),
    .rs_flush          (rs_flush),
    .dbg_addr          (dbg_addr),
    .dbg_data          (dbg_data),
    .dbg_hit           (dbg_hit),
    .core_in_reset     (core_in_reset)
  );

  // debug port
  milo_axi_debug u_axi (
    .axi_clk       (axi_clk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .dbg_addr      (dbg_addr),
    .dbg_data      (dbg_data),
    .dbg_hit       (dbg_hit),
    .core_in_reset (core_in_reset)
  );

  // partition reset at W1 depth
  milo_reset_pipe u_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .rst_n_w1 (rst_n_w1)
  );

  // W1
  assign wb_valid = {wb5_valid, wb4_valid, wb3_valid, wb2_valid, wb1_valid, wb0_valid};
  assign wb_tag   = {wb5_tag, wb4_tag, wb3_tag, wb2_tag, wb1_tag, wb0_tag};
  assign wb_data  = {wb5_data, wb4_data, wb3_data, wb2_data, wb1_data, wb0_data};

  milo_wb_input u_wb_in (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .wb_valid (wb_valid),
    .wb_tag   (wb_tag),
    .wb_data  (wb_data),
    .w1_valid (w1_valid),
    .w1_tag   (w1_tag),
    .w1_data  (w1_data)
  );

  // partition 0, read ports 0 and 1
  prf_part u_part0 (
    .clk       (clk),
    .rst_n     (rst_n_w1),
    .scan_en   (scan_en),
    .scan_in   (scan_in[0*PART_CHAINS +: PART_CHAINS]),
    .scan_out  (scan_out[0*PART_CHAINS +: PART_CHAINS]),
    .wb0_valid (w1_valid[0]),
    .wb0_tag   (w1_tag[0]),
    .wb0_data  (w1_data[0]),
    .wb1_valid (w1_valid[1]),
    .wb1_tag   (w1_tag[1]),
    .wb1_data  (w1_data[1]),
    .wb2_valid (w1_valid[2]),
    .wb2_tag   (w1_tag[2]),
    .wb2_data  (w1_data[2]),
    .wb3_valid (w1_valid[3]),
    .wb3_tag   (w1_tag[3]),
    .wb3_data  (w1_data[3]),
    .wb4_valid (w1_valid[4]),
    .wb4_tag   (w1_tag[4]),
    .wb4_data  (w1_data[4]),
    .wb5_valid (w1_valid[5]),
    .wb5_tag   (w1_tag[5]),
    .wb5_data  (w1_data[5]),
    .rd0_en    (rd0_en),
    .rd0_addr  (rd0_addr),
    .rd0_data  (rd0_data),
    .rd1_en    (rd1_en),
    .rd1_addr  (rd1_addr),
    .rd1_data  (rd1_data)
  );

  // partition 1, read ports 2 and 3
  prf_part u_part1 (
    .clk       (clk),
    .rst_n     (rst_n_w1),
    .scan_en   (scan_en),
    .scan_in   (scan_in[1*PART_CHAINS +: PART_CHAINS]),
    .scan_out  (scan_out[1*PART_CHAINS +: PART_CHAINS]),
    .wb0_valid (w1_valid[0]),
    .wb0_tag   (w1_tag[0]),
    .wb0_data  (w1_data[0]),
    .wb1_valid (w1_valid[1]),
    .wb1_tag   (w1_tag[1]),
    .wb1_data  (w1_data[1]),
    .wb2_valid (w1_valid[2]),
    .wb2_tag   (w1_tag[2]),
    .wb2_data  (w1_data[2]),
    .wb3_valid (w1_valid[3]),
    .wb3_tag   (w1_tag[3]),
    .wb3_data  (w1_data[3]),
    .wb4_valid (w1_valid[4]),
    .wb4_tag   (w1_tag[4]),
    .wb4_data  (w1_data[4]),
    .wb5_valid (w1_valid[5]),
    .wb5_tag   (w1_tag[5]),
    .wb5_data  (w1_data[5]),
    .rd0_en    (rd2_en),
    .rd0_addr  (rd2_addr),
    .rd0_data  (rd2_data),
    .rd1_en    (rd3_en),
    .rd1_addr  (rd3_addr),
    .rd1_data  (rd3_data)
  );

  // partition 2, read ports 4 and 5
  prf_part u_part2 (
    .clk       (clk),
    .rst_n     (rst_n_w1),
    .scan_en   (scan_en),
    .scan_in   (scan_in[2*PART_CHAINS +: PART_CHAINS]),
    .scan_out  (scan_out[2*PART_CHAINS +: PART_CHAINS]),
    .wb0_valid (w1_valid[0]),
    .wb0_tag   (w1_tag[0]),
    .wb0_data  (w1_data[0]),
    .wb1_valid (w1_valid[1]),
    .wb1_tag   (w1_tag[1]),
    .wb1_data  (w1_data[1]),
    .wb2_valid (w1_valid[2]),
    .wb2_tag   (w1_tag[2]),
    .wb2_data  (w1_data[2]),
    .wb3_valid (w1_valid[3]),
    .wb3_tag   (w1_tag[3]),
    .wb3_data  (w1_data[3]),
    .wb4_valid (w1_valid[4]),
    .wb4_tag   (w1_tag[4]),
    .wb4_data  (w1_data[4]),
    .wb5_valid (w1_valid[5]),
    .wb5_tag   (w1_tag[5]),
    .wb5_data  (w1_data[5]),
    .rd0_en    (rd4_en),
    .rd0_addr  (rd4_addr),
    .rd0_data  (rd4_data),
    .rd1_en    (rd5_en),
    .rd1_addr  (rd5_addr),
    .rd1_data  (rd5_data)
  );

  // partition 3, read ports 6 and 7
  prf_part u_part3 (
    .clk       (clk),
    .rst_n     (rst_n_w1),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3*PART_CHAINS +: PART_CHAINS]),
    .scan_out  (scan_out[3*PART_CHAINS +: PART_CHAINS]),
    .wb0_valid (w1_valid[0]),
    .wb0_tag   (w1_tag[0]),
    .wb0_data  (w1_data[0]),
    .wb1_valid (w1_valid[1]),
    .wb1_tag   (w1_tag[1]),
    .wb1_data  (w1_data[1]),
    .wb2_valid (w1_valid[2]),
    .wb2_tag   (w1_tag[2]),
    .wb2_data  (w1_data[2]),
    .wb3_valid (w1_valid[3]),
    .wb3_tag   (w1_tag[3]),
    .wb3_data  (w1_data[3]),
    .wb4_valid (w1_valid[4]),
    .wb4_tag   (w1_tag[4]),
    .wb4_data  (w1_data[4]),
    .wb5_valid (w1_valid[5]),
    .wb5_tag   (w1_tag[5]),
    .wb5_data  (w1_data[5]),
    .rd0_en    (rd6_en),
    .rd0_addr  (rd6_addr),
    .rd0_data  (rd6_data),
    .rd1_en    (rd7_en),
    .rd1_addr  (rd7_addr),
    .rd1_data  (rd7_data)
  );

endmodule
