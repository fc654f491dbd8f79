// Rename input stage

module rn_input_stage
  import milo_prf_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // group at the pins
  input  logic                               rn_in_valid,
  output logic                               rn_in_ready,
  input  logic [3:0]                         rn_in_slot_valid,
  input  logic [19:0]                        rn_in_src1,
  input  logic [19:0]                        rn_in_src2,
  input  logic [19:0]                        rn_in_dst,
  input  logic [3:0]                         rn_in_dst_valid,
  input  logic [3:0]                         rn_in_branch,

  // pipeline control
  input  logic                               rename_fire,
  input  logic                               discard,
  input  logic                               hold_next,

  // R0, the group being renamed
  output logic                               r0_valid,
  output logic [SLOTS-1:0]                   r0_slot_valid,
  output logic [SLOTS-1:0][AREG_BITS-1:0]    r0_src1,
  output logic [SLOTS-1:0][AREG_BITS-1:0]    r0_src2,
  output logic [SLOTS-1:0][AREG_BITS-1:0]    r0_dst,
  output logic [SLOTS-1:0]                   r0_dst_valid,
  output logic [SLOTS-1:0][1:0]              r0_pop_sel,
  output logic [2:0]                         r0_pop_count,
  output logic [SLOTS-1:0]                   r0_src1_fwd,
  output logic [SLOTS-1:0][1:0]              r0_src1_sel,
  output logic [SLOTS-1:0]                   r0_src2_fwd,
  output logic [SLOTS-1:0][1:0]              r0_src2_sel,
  output logic [SLOTS-1:0]                   r0_old_fwd,
  output logic [SLOTS-1:0][1:0]              r0_old_sel,
  output logic [SLOTS-1:0]                   r0_ckpt,
  output logic [SLOTS-1:0]                   r0_ckpt_second,
  output logic [1:0]                         r0_ckpt_count,
  output logic [SLOTS-1:0]                   r0_first_mask,
  output logic [SLOTS-1:0]                   r0_second_mask,
  output logic [2:0]                         r0_first_pops,
  output logic [2:0]                         r0_second_pops
);

  logic                             ready_q;
  logic                             accept;
  logic                             r0_load;
  logic                             r0_clk;
  logic                             skid_load;
  logic                             skid_clk;
  logic                             r0_valid_next;
  logic                             skid_valid;
  logic                             skid_valid_next;

  logic [SLOTS-1:0]                 skid_slot_valid;
  logic [SLOTS-1:0][AREG_BITS-1:0]  skid_src1;
  logic [SLOTS-1:0][AREG_BITS-1:0]  skid_src2;
  logic [SLOTS-1:0][AREG_BITS-1:0]  skid_dst;
  logic [SLOTS-1:0]                 skid_dst_valid;
  logic [SLOTS-1:0]                 skid_branch;

  logic [SLOTS-1:0]                 in_slot_valid;
  logic [SLOTS-1:0][AREG_BITS-1:0]  in_src1;
  logic [SLOTS-1:0][AREG_BITS-1:0]  in_src2;
  logic [SLOTS-1:0][AREG_BITS-1:0]  in_dst;
  logic [SLOTS-1:0]                 in_dst_valid;
  logic [SLOTS-1:0]                 in_branch;

  logic [SLOTS-1:0]                 live_dst;
  logic [SLOTS-1:0]                 live_branch;
  logic [SLOTS-1:0][1:0]            pop_sel;
  logic [2:0]                       pop_count;
  logic [SLOTS-1:0]                 src1_fwd;
  logic [SLOTS-1:0][1:0]            src1_sel;
  logic [SLOTS-1:0]                 src2_fwd;
  logic [SLOTS-1:0][1:0]            src2_sel;
  logic [SLOTS-1:0]                 old_fwd;
  logic [SLOTS-1:0][1:0]            old_sel;
  logic [SLOTS-1:0]                 ckpt;
  logic [SLOTS-1:0]                 ckpt_second;
  logic [1:0]                       ckpt_count;
  logic [SLOTS-1:0]                 first_mask;
  logic [SLOTS-1:0]                 second_mask;
  logic [2:0]                       first_pops;
  logic [2:0]                       second_pops;

  // handshake
  assign rn_in_ready = ready_q;
  assign accept      = rn_in_valid && ready_q;

  // load R0 and the skid buffer
  assign r0_load   = (!r0_valid || rename_fire) && (skid_valid || accept);
  assign skid_load = accept && r0_valid && !rename_fire;

  assign r0_valid_next   = rst_n && !discard && ((r0_valid && !rename_fire) || skid_valid || accept);
  assign skid_valid_next = rst_n && !discard && r0_valid && !rename_fire && (skid_valid || accept);

  always_ff @(posedge clk) begin
    r0_valid   <= r0_valid_next;
    skid_valid <= skid_valid_next;
    ready_q    <= rst_n && !skid_valid_next && !hold_next;
  end

  // skid buffer
  milo_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_slot_valid <= rn_in_slot_valid;
    skid_src1       <= rn_in_src1;
    skid_src2       <= rn_in_src2;
    skid_dst        <= rn_in_dst;
    skid_dst_valid  <= rn_in_dst_valid;
    skid_branch     <= rn_in_branch;
  end

  // pick the next group for R0
  always_comb begin
    if (skid_valid) begin
      in_slot_valid = skid_slot_valid;
      in_src1       = skid_src1;
      in_src2       = skid_src2;
      in_dst        = skid_dst;
      in_dst_valid  = skid_dst_valid;
      in_branch     = skid_branch;
    end else begin
      in_slot_valid = rn_in_slot_valid;
      in_src1       = rn_in_src1;
      in_src2       = rn_in_src2;
      in_dst        = rn_in_dst;
      in_dst_valid  = rn_in_dst_valid;
      in_branch     = rn_in_branch;
    end
  end

  // count pops ahead of each slot
  always_comb begin
    pop_count = '0;
    for (int i = 0; i < SLOTS; i++) begin
      live_dst[i]    = in_slot_valid[i] && in_dst_valid[i];
      live_branch[i] = in_slot_valid[i] && in_branch[i];
      pop_sel[i]     = pop_count[1:0];
      pop_count      = pop_count + {2'b00, live_dst[i]};
    end
  end

  // Find the youngest older writer of each source and old destination, ahead
  // of R0, so that R1 only selects. The writer's register is its pop's entry.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      src1_fwd[i] = 1'b0;
      src1_sel[i] = '0;
      src2_fwd[i] = 1'b0;
      src2_sel[i] = '0;
      old_fwd[i]  = 1'b0;
      old_sel[i]  = '0;
      for (int j = 0; j < i; j++) begin
        if (live_dst[j] && (in_dst[j] == in_src1[i])) begin
          src1_fwd[i] = 1'b1;
          src1_sel[i] = pop_sel[j];
        end
        if (live_dst[j] && (in_dst[j] == in_src2[i])) begin
          src2_fwd[i] = 1'b1;
          src2_sel[i] = pop_sel[j];
        end
        if (live_dst[j] && (in_dst[j] == in_dst[i])) begin
          old_fwd[i] = 1'b1;
          old_sel[i] = pop_sel[j];
        end
      end
    end
  end

  // Give checkpoints to the first two branches. A mask marks the slots up to
  // and including a checkpoint's own slot, whose writes the checkpoint saves.
  always_comb begin
    ckpt_count  = '0;
    first_pops  = '0;
    second_pops = '0;
    for (int i = 0; i < SLOTS; i++) begin
      first_mask[i]  = (ckpt_count == 2'd0);
      second_mask[i] = (ckpt_count != 2'd2);
      ckpt[i]        = live_branch[i] && (ckpt_count != 2'd2);
      ckpt_second[i] = live_branch[i] && (ckpt_count == 2'd1);
      if (ckpt[i]) begin
        ckpt_count = ckpt_count + 2'd1;
      end
      if (first_mask[i] && live_dst[i]) begin
        first_pops = first_pops + 3'd1;
      end
      if (second_mask[i] && live_dst[i]) begin
        second_pops = second_pops + 3'd1;
      end
    end
  end

  // R0
  milo_clock_gate u_r0_gate (
    .clk       (clk),
    .enable    (r0_load),
    .scan_en   (scan_en),
    .gated_clk (r0_clk)
  );

  always_ff @(posedge r0_clk) begin
    r0_slot_valid  <= in_slot_valid;
    r0_src1        <= in_src1;
    r0_src2        <= in_src2;
    r0_dst         <= in_dst;
    r0_dst_valid   <= live_dst;
    r0_pop_sel     <= pop_sel;
    r0_pop_count   <= pop_count;
    r0_src1_fwd    <= src1_fwd;
    r0_src1_sel    <= src1_sel;
    r0_src2_fwd    <= src2_fwd;
    r0_src2_sel    <= src2_sel;
    r0_old_fwd     <= old_fwd & live_dst;
    r0_old_sel     <= old_sel;
    r0_ckpt        <= ckpt;
    r0_ckpt_second <= ckpt_second;
    r0_ckpt_count  <= ckpt_count;
    r0_first_mask  <= first_mask;
    r0_second_mask <= second_mask;
    r0_first_pops  <= first_pops;
    r0_second_pops <= second_pops;
  end

  // Check only once a reset has acted, since the state is undefined before.
  // The flag is for the assertions alone and synthesis drops it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // the skid buffer fills only behind a waiting group, and never while ready
  property skid_behind_r0;
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) skid_valid |-> (r0_valid && !ready_q);
  endproperty

  assert property (skid_behind_r0);

endmodule
