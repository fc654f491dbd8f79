// Restore and flush control

module rn_restore
  import milo_prf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // requests at the pins
  input  logic                  rs_valid,
  input  logic [CKPT_BITS-1:0]  rs_ckpt,
  input  logic                  rs_flush,

  // checkpoint tail and count in use at the start of the cycle
  input  logic [CKPT_BITS:0]    ckpt_tail,
  input  logic [CKPT_BITS:0]    ckpt_in_use,

  // restore accepted in this cycle, and the checkpoint head it sets
  output logic                  restore_accept,
  output logic [CKPT_BITS-1:0]  restore_ckpt,
  output logic [CKPT_BITS:0]    restore_ckpt_head,
  output logic [CKPT_BITS:0]    restore_in_use,

  // restore data read in the last cycle, applied at the end of this one
  output logic                  restore_pending,
  output logic                  restore_apply,
  output logic                  restore_bank,

  // flush acting in this cycle
  output logic                  flush,

  // rename discarded in this cycle, held in this cycle, held in the next
  output logic                  discard,
  output logic                  hold,
  output logic                  hold_next
);

  logic                  request_valid;
  logic [CKPT_BITS-1:0]  request_ckpt;
  logic                  flush_request;
  logic [CKPT_BITS-1:0]  offset;
  logic                  pending;
  logic                  pending_bank;
  logic                  hold_first;
  logic                  hold_second;

  // Register the requests. A flush wins over a restore of the same cycle.
  always_ff @(posedge clk) begin
    request_valid <= rst_n && rs_valid && !rs_flush;
    request_ckpt  <= rs_ckpt;
    flush_request <= rst_n && rs_flush;
  end

  // test whether the checkpoint is in use
  assign offset = request_ckpt - ckpt_tail[CKPT_BITS-1:0];

  assign restore_accept = request_valid && ({1'b0, offset} < ckpt_in_use);
  assign restore_ckpt   = request_ckpt;
  assign flush          = flush_request;
  assign discard        = restore_accept || flush_request;

  // The new head is one past the checkpoint, counted from the tail, so that
  // its wrap bit follows the tail's.
  assign restore_in_use    = {1'b0, offset} + 1'b1;
  assign restore_ckpt_head = ckpt_tail + restore_in_use;

  // apply unless a later restore or flush cancels
  assign restore_pending = pending;
  assign restore_apply   = pending && !restore_accept && !flush_request;
  assign restore_bank    = pending_bank;

  always_ff @(posedge clk) begin
    pending      <= rst_n && restore_accept;
    pending_bank <= request_ckpt[0];
  end

  // hold rename for two cycles after a discard
  assign hold      = hold_first || hold_second;
  assign hold_next = discard || hold_first;

  always_ff @(posedge clk) begin
    hold_first  <= rst_n && discard;
    hold_second <= rst_n && hold_first;
  end

  // Check only once a reset has acted, since the state is undefined before.
  // The flag is for the assertions alone and synthesis drops it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // a flush and a restore never meet
  property one_request;
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) request_valid |-> !flush_request;
  endproperty

  assert property (one_request);

endmodule
