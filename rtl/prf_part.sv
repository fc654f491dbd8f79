// Register file partition

module prf_part
  import milo_prf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // scan
  input  logic         scan_en,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out,

  // write-back port 0, from W1
  input  logic         wb0_valid,
  input  logic [6:0]   wb0_tag,
  input  logic [63:0]  wb0_data,

  // write-back port 1, from W1
  input  logic         wb1_valid,
  input  logic [6:0]   wb1_tag,
  input  logic [63:0]  wb1_data,

  // write-back port 2, from W1
  input  logic         wb2_valid,
  input  logic [6:0]   wb2_tag,
  input  logic [63:0]  wb2_data,

  // write-back port 3, from W1
  input  logic         wb3_valid,
  input  logic [6:0]   wb3_tag,
  input  logic [63:0]  wb3_data,

  // write-back port 4, from W1
  input  logic         wb4_valid,
  input  logic [6:0]   wb4_tag,
  input  logic [63:0]  wb4_data,

  // write-back port 5, from W1
  input  logic         wb5_valid,
  input  logic [6:0]   wb5_tag,
  input  logic [63:0]  wb5_data,

  // read port 0
  input  logic         rd0_en,
  input  logic [6:0]   rd0_addr,
  output logic [63:0]  rd0_data,

  // read port 1
  input  logic         rd1_en,
  input  logic [6:0]   rd1_addr,
  output logic [63:0]  rd1_data
);

  logic [WB_PORTS-1:0]                 wb_valid;
  logic [WB_PORTS-1:0][PREG_BITS-1:0]  wb_tag;
  logic [WB_PORTS-1:0][DATA_BITS-1:0]  wb_data;

  logic [WB_PORTS-1:0]                 w2_valid_a;
  logic [WB_PORTS-1:0][PREG_BITS-1:0]  w2_tag_a;
  logic [WB_PORTS-1:0][DATA_BITS-1:0]  w2_data_a;
  logic [WB_PORTS-1:0][DATA_BITS-1:0]  w3_data_a;
  logic [PREG_BITS-1:0]                lvt_addr_a;
  logic [2:0]                          lvt_port_a;
  logic                                ram_read_enable_a;
  logic [PREG_BITS-1:0]                ram_read_addr_a;
  logic [WB_PORTS-1:0][DATA_BITS-1:0]  ram_read_data_a;

  logic [WB_PORTS-1:0]                 w2_valid_b;
  logic [WB_PORTS-1:0][PREG_BITS-1:0]  w2_tag_b;
  logic [WB_PORTS-1:0][DATA_BITS-1:0]  w2_data_b;
  logic [WB_PORTS-1:0][DATA_BITS-1:0]  w3_data_b;
  logic [PREG_BITS-1:0]                lvt_addr_b;
  logic [2:0]                          lvt_port_b;
  logic                                ram_read_enable_b;
  logic [PREG_BITS-1:0]                ram_read_addr_b;
  logic [WB_PORTS-1:0][DATA_BITS-1:0]  ram_read_data_b;

  // Tie the scan outputs low. The chains are stitched in the layout.
  logic [PART_CHAINS-1:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out       = '0;

  // gather the write-back ports
  assign wb_valid = {wb5_valid, wb4_valid, wb3_valid, wb2_valid, wb1_valid, wb0_valid};
  assign wb_tag   = {wb5_tag, wb4_tag, wb3_tag, wb2_tag, wb1_tag, wb0_tag};
  assign wb_data  = {wb5_data, wb4_data, wb3_data, wb2_data, wb1_data, wb0_data};

  // write-back copy, read port 0 channel
  prf_wb_stage u_wb_a (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .wb_valid      (wb_valid),
    .wb_tag        (wb_tag),
    .wb_data       (wb_data),
    .w2_valid      (w2_valid_a),
    .w2_tag        (w2_tag_a),
    .w2_data       (w2_data_a),
    .w3_data       (w3_data_a),
    .lvt_read_addr (lvt_addr_a),
    .lvt_read_port (lvt_port_a)
  );

  // read port 0
  prf_read_port u_rd_a (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .rd_en           (rd0_en),
    .rd_addr         (rd0_addr),
    .rd_data         (rd0_data),
    .ram_read_enable (ram_read_enable_a),
    .ram_read_addr   (ram_read_addr_a),
    .ram_read_data   (ram_read_data_a),
    .w2_valid        (w2_valid_a),
    .w2_tag          (w2_tag_a),
    .w3_data         (w3_data_a),
    .lvt_read_addr   (lvt_addr_a),
    .lvt_read_port   (lvt_port_a)
  );

  // macros, read port 0 channel
  milo_ram_regfile u_ram_w0_r0 (
    .clk          (clk),
    .read_enable  (ram_read_enable_a),
    .read_addr    (ram_read_addr_a),
    .read_data    (ram_read_data_a[0]),
    .write_enable (w2_valid_a[0]),
    .write_addr   (w2_tag_a[0]),
    .write_data   (w2_data_a[0])
  );

  milo_ram_regfile u_ram_w1_r0 (
    .clk          (clk),
    .read_enable  (ram_read_enable_a),
    .read_addr    (ram_read_addr_a),
    .read_data    (ram_read_data_a[1]),
    .write_enable (w2_valid_a[1]),
    .write_addr   (w2_tag_a[1]),
    .write_data   (w2_data_a[1])
  );

  milo_ram_regfile u_ram_w2_r0 (
    .clk          (clk),
    .read_enable  (ram_read_enable_a),
    .read_addr    (ram_read_addr_a),
    .read_data    (ram_read_data_a[2]),
    .write_enable (w2_valid_a[2]),
    .write_addr   (w2_tag_a[2]),
    .write_data   (w2_data_a[2])
  );

  milo_ram_regfile u_ram_w3_r0 (
    .clk          (clk),
    .read_enable  (ram_read_enable_a),
    .read_addr    (ram_read_addr_a),
    .read_data    (ram_read_data_a[3]),
    .write_enable (w2_valid_a[3]),
    .write_addr   (w2_tag_a[3]),
    .write_data   (w2_data_a[3])
  );

  milo_ram_regfile u_ram_w4_r0 (
    .clk          (clk),
    .read_enable  (ram_read_enable_a),
    .read_addr    (ram_read_addr_a),
    .read_data    (ram_read_data_a[4]),
    .write_enable (w2_valid_a[4]),
    .write_addr   (w2_tag_a[4]),
    .write_data   (w2_data_a[4])
  );

  milo_ram_regfile u_ram_w5_r0 (
    .clk          (clk),
    .read_enable  (ram_read_enable_a),
    .read_addr    (ram_read_addr_a),
    .read_data    (ram_read_data_a[5]),
    .write_enable (w2_valid_a[5]),
    .write_addr   (w2_tag_a[5]),
    .write_data   (w2_data_a[5])
  );

  // write-back copy, read port 1 channel
  prf_wb_stage u_wb_b (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .wb_valid      (wb_valid),
    .wb_tag        (wb_tag),
    .wb_data       (wb_data),
    .w2_valid      (w2_valid_b),
    .w2_tag        (w2_tag_b),
    .w2_data       (w2_data_b),
    .w3_data       (w3_data_b),
    .lvt_read_addr (lvt_addr_b),
    .lvt_read_port (lvt_port_b)
  );

  // read port 1
  prf_read_port u_rd_b (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .rd_en           (rd1_en),
    .rd_addr         (rd1_addr),
    .rd_data         (rd1_data),
    .ram_read_enable (ram_read_enable_b),
    .ram_read_addr   (ram_read_addr_b),
    .ram_read_data   (ram_read_data_b),
    .w2_valid        (w2_valid_b),
    .w2_tag          (w2_tag_b),
    .w3_data         (w3_data_b),
    .lvt_read_addr   (lvt_addr_b),
    .lvt_read_port   (lvt_port_b)
  );

  // macros, read port 1 channel
  milo_ram_regfile u_ram_w0_r1 (
    .clk          (clk),
    .read_enable  (ram_read_enable_b),
    .read_addr    (ram_read_addr_b),
    .read_data    (ram_read_data_b[0]),
    .write_enable (w2_valid_b[0]),
    .write_addr   (w2_tag_b[0]),
    .write_data   (w2_data_b[0])
  );

  milo_ram_regfile u_ram_w1_r1 (
    .clk          (clk),
    .read_enable  (ram_read_enable_b),
    .read_addr    (ram_read_addr_b),
    .read_data    (ram_read_data_b[1]),
    .write_enable (w2_valid_b[1]),
    .write_addr   (w2_tag_b[1]),
    .write_data   (w2_data_b[1])
  );

  milo_ram_regfile u_ram_w2_r1 (
    .clk          (clk),
    .read_enable  (ram_read_enable_b),
    .read_addr    (ram_read_addr_b),
    .read_data    (ram_read_data_b[2]),
    .write_enable (w2_valid_b[2]),
    .write_addr   (w2_tag_b[2]),
    .write_data   (w2_data_b[2])
  );

  milo_ram_regfile u_ram_w3_r1 (
    .clk          (clk),
    .read_enable  (ram_read_enable_b),
    .read_addr    (ram_read_addr_b),
    .read_data    (ram_read_data_b[3]),
    .write_enable (w2_valid_b[3]),
    .write_addr   (w2_tag_b[3]),
    .write_data   (w2_data_b[3])
  );

  milo_ram_regfile u_ram_w4_r1 (
    .clk          (clk),
    .read_enable  (ram_read_enable_b),
    .read_addr    (ram_read_addr_b),
    .read_data    (ram_read_data_b[4]),
    .write_enable (w2_valid_b[4]),
    .write_addr   (w2_tag_b[4]),
    .write_data   (w2_data_b[4])
  );

  milo_ram_regfile u_ram_w5_r1 (
    .clk          (clk),
    .read_enable  (ram_read_enable_b),
    .read_addr    (ram_read_addr_b),
    .read_data    (ram_read_data_b[5]),
    .write_enable (w2_valid_b[5]),
    .write_addr   (w2_tag_b[5]),
    .write_data   (w2_data_b[5])
  );

endmodule
