// Rename output stage, R2

module rn_output_stage
  import milo_prf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // renamed group from R1
  input  logic                                rename_allowed,
  input  logic                                rename_fire,
  input  logic                                discard,
  input  logic [SLOTS-1:0]                    slot_valid,
  input  logic [SLOTS-1:0][PREG_BITS-1:0]     psrc1,
  input  logic [SLOTS-1:0][PREG_BITS-1:0]     psrc2,
  input  logic [SLOTS-1:0][PREG_BITS-1:0]     pdst,
  input  logic [SLOTS-1:0][PREG_BITS-1:0]     old_pdst,
  input  logic [SLOTS-1:0]                    ckpt_valid,
  input  logic [SLOTS-1:0][CKPT_BITS-1:0]     ckpt_id,

  // group at the pins
  output logic                                rn_out_valid,
  input  logic                                rn_out_ready,
  output logic [3:0]                          rn_out_slot_valid,
  output logic [27:0]                         rn_out_psrc1,
  output logic [27:0]                         rn_out_psrc2,
  output logic [27:0]                         rn_out_pdst,
  output logic [27:0]                         rn_out_old_pdst,
  output logic [3:0]                          rn_out_ckpt_valid,
  output logic [27:0]                         rn_out_ckpt
);

  logic r2_load;
  logic r2_clk;
  logic take;

  // load a group, or empty R2 with every field 0
  assign r2_load = rename_fire || !rst_n || discard || rn_out_ready;

  // With rename allowed and the pin high, an open gate means a rename, so the
  // late rename_fire only opens the gate and rename_allowed picks the data.
  assign take = rename_allowed && rst_n;

  milo_clock_gate u_r2_gate (
    .clk       (clk),
    .enable    (r2_load),
    .scan_en   (scan_en),
    .gated_clk (r2_clk)
  );

  always_ff @(posedge r2_clk) begin
    if (take) begin
      rn_out_valid      <= 1'b1;
      rn_out_slot_valid <= slot_valid;
      rn_out_psrc1      <= psrc1;
      rn_out_psrc2      <= psrc2;
      rn_out_pdst       <= pdst;
      rn_out_old_pdst   <= old_pdst;
      rn_out_ckpt_valid <= ckpt_valid;
      rn_out_ckpt       <= ckpt_id;
    end else begin
      rn_out_valid      <= 1'b0;
      rn_out_slot_valid <= '0;
      rn_out_psrc1      <= '0;
      rn_out_psrc2      <= '0;
      rn_out_pdst       <= '0;
      rn_out_old_pdst   <= '0;
      rn_out_ckpt_valid <= '0;
      rn_out_ckpt       <= '0;
    end
  end

  // Check only once a reset has acted, since the state is undefined before.
  // The flag is for the assertions alone and synthesis drops it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // an open gate with rename allowed is a rename
  property take_is_rename;
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) (r2_load && take) |-> rename_fire;
  endproperty

  assert property (take_is_rename);

endmodule
