// Checkpoint bank wrapper

module milo_ram_ckpt (
  input  logic         clk,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [5:0]   addr,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  fakeram7_64x256 u_macro (
    .rd_out  (read_data),
    .addr_in (addr),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
