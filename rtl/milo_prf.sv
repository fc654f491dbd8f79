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

endmodule
