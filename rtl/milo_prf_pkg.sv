// Rename and register file sizes

`ifndef MILO_PRF_NUM_PREGS
`define MILO_PRF_NUM_PREGS 128
`endif

package milo_prf_pkg;

  // physical registers, 96 to 128; a bench can build the other size by define
  localparam int NUM_PREGS = `MILO_PRF_NUM_PREGS;

  localparam int NUM_AREGS = 32;
  localparam int AREG_BITS = 5;
  localparam int PREG_BITS = 7;
  localparam int LIST_LEN = NUM_PREGS - NUM_AREGS;
  localparam int SLOTS = 4;
  localparam int CKPT_BITS = 7;
  localparam int NUM_CKPTS = 128;
  localparam int WB_PORTS = 6;
  localparam int RD_PORTS = 8;
  localparam int DATA_BITS = 64;

  // scan chains: six per partition, at most about 500 flops each, then the spine's clk chains, then its axi_clk chain
  localparam int PART_CHAINS = 6;
  localparam int SPINE_CLK_CHAINS = 6;
  localparam int SCAN_CHAINS = 4 * PART_CHAINS + SPINE_CLK_CHAINS + 1;

endpackage
