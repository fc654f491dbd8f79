// Rename unit

module milo_rename
  import milo_prf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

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

  // debug read, word address
  input  logic [9:0]   dbg_addr,
  output logic [31:0]  dbg_data,
  output logic         dbg_hit,

  // core reset register
  output logic         core_in_reset
);

  logic                                r0_valid;
  logic [SLOTS-1:0]                    r0_slot_valid;
  logic [SLOTS-1:0][AREG_BITS-1:0]     r0_src1;
  logic [SLOTS-1:0][AREG_BITS-1:0]     r0_src2;
  logic [SLOTS-1:0][AREG_BITS-1:0]     r0_dst;
  logic [SLOTS-1:0]                    r0_dst_valid;
  logic [SLOTS-1:0][1:0]               r0_pop_sel;
  logic [2:0]                          r0_pop_count;
  logic [SLOTS-1:0]                    r0_src1_fwd;
  logic [SLOTS-1:0][1:0]               r0_src1_sel;
  logic [SLOTS-1:0]                    r0_src2_fwd;
  logic [SLOTS-1:0][1:0]               r0_src2_sel;
  logic [SLOTS-1:0]                    r0_old_fwd;
  logic [SLOTS-1:0][1:0]               r0_old_sel;
  logic [SLOTS-1:0]                    r0_ckpt;
  logic [SLOTS-1:0]                    r0_ckpt_second;
  logic [1:0]                          r0_ckpt_count;
  logic [SLOTS-1:0]                    r0_first_mask;
  logic [SLOTS-1:0]                    r0_second_mask;
  logic [2:0]                          r0_first_pops;
  logic [2:0]                          r0_second_pops;

  logic                                rename_fire;
  logic                                rename_allowed;
  logic                                free_ok;
  logic                                ckpt_ok;
  logic [CKPT_BITS+1:0]                ckpt_need;

  logic [SLOTS-1:0][PREG_BITS-1:0]     psrc1;
  logic [SLOTS-1:0][PREG_BITS-1:0]     psrc2;
  logic [SLOTS-1:0][PREG_BITS-1:0]     pdst;
  logic [SLOTS-1:0][PREG_BITS-1:0]     old_pdst;
  logic [SLOTS-1:0][CKPT_BITS-1:0]     ckpt_id;
  logic [NUM_AREGS-1:0][PREG_BITS-1:0] renamed_map;
  logic [NUM_AREGS-1:0][PREG_BITS-1:0] even_map;
  logic [PREG_BITS:0]                  even_head;
  logic [NUM_AREGS-1:0][PREG_BITS-1:0] odd_map;
  logic [PREG_BITS:0]                  odd_head;

  logic [NUM_AREGS-1:0][PREG_BITS-1:0] spec_map;
  logic [NUM_AREGS-1:0][PREG_BITS-1:0] commit_map;
  logic [NUM_AREGS-1:0][PREG_BITS-1:0] commit_map_next;
  logic [NUM_AREGS-1:0][PREG_BITS-1:0] restored_map;
  logic [PREG_BITS:0]                  restored_head;

  logic [3:0]                          push_valid;
  logic [3:0][PREG_BITS-1:0]           push_preg;
  logic [2:0]                          push_count;
  logic [2:0]                          ckpt_free_count;

  logic [3:0][PREG_BITS-1:0]           prefetch;
  logic [4:0][PREG_BITS:0]             head_after;
  logic [PREG_BITS-1:0]                free_count;
  logic [PREG_BITS:0]                  list_head;
  logic [PREG_BITS:0]                  list_tail;
  logic [PREG_BITS:0]                  commit_head;
  logic [LIST_LEN-1:0][PREG_BITS-1:0]  slots;
  logic [3:0][PREG_BITS-1:0]           next_entries;

  logic                                restore_accept;
  logic [CKPT_BITS-1:0]                restore_ckpt;
  logic [CKPT_BITS:0]                  restore_ckpt_head;
  logic [CKPT_BITS:0]                  restore_in_use;
  logic                                restore_pending;
  logic                                restore_apply;
  logic                                restore_bank;
  logic                                flush;
  logic                                discard;
  logic                                hold;
  logic                                hold_next;

  logic [CKPT_BITS:0]                  ckpt_head;
  logic [CKPT_BITS:0]                  ckpt_tail;
  logic [CKPT_BITS:0]                  ckpt_in_use;

  logic                                even_enable;
  logic                                even_write;
  logic [5:0]                          even_addr;
  logic [255:0]                        even_write_data;
  logic [255:0]                        even_read_data;
  logic                                odd_enable;
  logic                                odd_write;
  logic [5:0]                          odd_addr;
  logic [255:0]                        odd_write_data;
  logic [255:0]                        odd_read_data;

  // Register the reset pin. The rename state takes its reset values from
  // this register, one cycle behind the valid bits that the pin clears.
  always_ff @(posedge clk) begin
    core_in_reset <= !rst_n;
  end

  // R0 and the skid buffer
  rn_input_stage u_input (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .rn_in_valid      (rn_in_valid),
    .rn_in_ready      (rn_in_ready),
    .rn_in_slot_valid (rn_in_slot_valid),
    .rn_in_src1       (rn_in_src1),
    .rn_in_src2       (rn_in_src2),
    .rn_in_dst        (rn_in_dst),
    .rn_in_dst_valid  (rn_in_dst_valid),
    .rn_in_branch     (rn_in_branch),
    .rename_fire      (rename_fire),
    .discard          (discard),
    .hold_next        (hold_next),
    .r0_valid         (r0_valid),
    .r0_slot_valid    (r0_slot_valid),
    .r0_src1          (r0_src1),
    .r0_src2          (r0_src2),
    .r0_dst           (r0_dst),
    .r0_dst_valid     (r0_dst_valid),
    .r0_pop_sel       (r0_pop_sel),
    .r0_pop_count     (r0_pop_count),
    .r0_src1_fwd      (r0_src1_fwd),
    .r0_src1_sel      (r0_src1_sel),
    .r0_src2_fwd      (r0_src2_fwd),
    .r0_src2_sel      (r0_src2_sel),
    .r0_old_fwd       (r0_old_fwd),
    .r0_old_sel       (r0_old_sel),
    .r0_ckpt          (r0_ckpt),
    .r0_ckpt_second   (r0_ckpt_second),
    .r0_ckpt_count    (r0_ckpt_count),
    .r0_first_mask    (r0_first_mask),
    .r0_second_mask   (r0_second_mask),
    .r0_first_pops    (r0_first_pops),
    .r0_second_pops   (r0_second_pops)
  );

  // rename when nothing holds the group
  assign free_ok   = {4'd0, r0_pop_count} <= free_count;
  assign ckpt_need = {1'b0, ckpt_in_use} + {7'd0, r0_ckpt_count};
  assign ckpt_ok   = ckpt_need <= (CKPT_BITS + 2)'(NUM_CKPTS);

  assign rename_allowed = r0_valid && free_ok && ckpt_ok && !discard && !hold && !core_in_reset;
  assign rename_fire    = rename_allowed && (rn_out_ready || !rn_out_valid);

  // R1
  rn_resolve u_resolve (
    .r0_slot_valid  (r0_slot_valid),
    .r0_src1        (r0_src1),
    .r0_src2        (r0_src2),
    .r0_dst         (r0_dst),
    .r0_dst_valid   (r0_dst_valid),
    .r0_pop_sel     (r0_pop_sel),
    .r0_src1_fwd    (r0_src1_fwd),
    .r0_src1_sel    (r0_src1_sel),
    .r0_src2_fwd    (r0_src2_fwd),
    .r0_src2_sel    (r0_src2_sel),
    .r0_old_fwd     (r0_old_fwd),
    .r0_old_sel     (r0_old_sel),
    .r0_ckpt        (r0_ckpt),
    .r0_ckpt_second (r0_ckpt_second),
    .r0_first_mask  (r0_first_mask),
    .r0_second_mask (r0_second_mask),
    .r0_first_pops  (r0_first_pops),
    .r0_second_pops (r0_second_pops),
    .spec_map       (spec_map),
    .prefetch       (prefetch),
    .head_after     (head_after),
    .ckpt_head      (ckpt_head[CKPT_BITS-1:0]),
    .psrc1          (psrc1),
    .psrc2          (psrc2),
    .pdst           (pdst),
    .old_pdst       (old_pdst),
    .ckpt_id        (ckpt_id),
    .renamed_map    (renamed_map),
    .even_map       (even_map),
    .even_head      (even_head),
    .odd_map        (odd_map),
    .odd_head       (odd_head)
  );

  // speculative map
  rn_spec_map u_spec_map (
    .clk             (clk),
    .core_in_reset   (core_in_reset),
    .scan_en         (scan_en),
    .flush           (flush),
    .commit_map_next (commit_map_next),
    .restore_pending (restore_pending),
    .restore_apply   (restore_apply),
    .restored_map    (restored_map),
    .rename_fire     (rename_fire),
    .renamed_map     (renamed_map),
    .spec_map        (spec_map)
  );

  // R2
  rn_output_stage u_output (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .rename_allowed    (rename_allowed),
    .rename_fire       (rename_fire),
    .discard           (discard),
    .slot_valid        (r0_slot_valid),
    .psrc1             (psrc1),
    .psrc2             (psrc2),
    .pdst              (pdst),
    .old_pdst          (old_pdst),
    .ckpt_valid        (r0_ckpt),
    .ckpt_id           (ckpt_id),
    .rn_out_valid      (rn_out_valid),
    .rn_out_ready      (rn_out_ready),
    .rn_out_slot_valid (rn_out_slot_valid),
    .rn_out_psrc1      (rn_out_psrc1),
    .rn_out_psrc2      (rn_out_psrc2),
    .rn_out_pdst       (rn_out_pdst),
    .rn_out_old_pdst   (rn_out_old_pdst),
    .rn_out_ckpt_valid (rn_out_ckpt_valid),
    .rn_out_ckpt       (rn_out_ckpt)
  );

  // retire and committed map
  rn_commit_map u_commit_map (
    .clk             (clk),
    .rst_n           (rst_n),
    .core_in_reset   (core_in_reset),
    .rt_valid        (rt_valid),
    .rt_dst_valid    (rt_dst_valid),
    .rt_dst          (rt_dst),
    .rt_pdst         (rt_pdst),
    .rt_old_pdst     (rt_old_pdst),
    .rt_ckpt         (rt_ckpt),
    .commit_map      (commit_map),
    .commit_map_next (commit_map_next),
    .push_valid      (push_valid),
    .push_preg       (push_preg),
    .push_count      (push_count),
    .ckpt_free_count (ckpt_free_count)
  );

  // free list
  rn_free_list u_free_list (
    .clk           (clk),
    .core_in_reset (core_in_reset),
    .rename_fire   (rename_fire),
    .pop_count     (r0_pop_count),
    .prefetch      (prefetch),
    .head_after    (head_after),
    .free_count    (free_count),
    .push_valid    (push_valid),
    .push_preg     (push_preg),
    .push_count    (push_count),
    .flush         (flush),
    .restore_apply (restore_apply),
    .restored_head (restored_head),
    .head          (list_head),
    .tail          (list_tail),
    .commit_head   (commit_head),
    .slots         (slots),
    .next_entries  (next_entries)
  );

  // restore and flush
  rn_restore u_restore (
    .clk               (clk),
    .rst_n             (rst_n),
    .rs_valid          (rs_valid),
    .rs_ckpt           (rs_ckpt),
    .rs_flush          (rs_flush),
    .ckpt_tail         (ckpt_tail),
    .ckpt_in_use       (ckpt_in_use),
    .restore_accept    (restore_accept),
    .restore_ckpt      (restore_ckpt),
    .restore_ckpt_head (restore_ckpt_head),
    .restore_in_use    (restore_in_use),
    .restore_pending   (restore_pending),
    .restore_apply     (restore_apply),
    .restore_bank      (restore_bank),
    .flush             (flush),
    .discard           (discard),
    .hold              (hold),
    .hold_next         (hold_next)
  );

  // checkpoints
  rn_ckpt_ctrl u_ckpt_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .core_in_reset     (core_in_reset),
    .scan_en           (scan_en),
    .rename_fire       (rename_fire),
    .ckpt_count        (r0_ckpt_count),
    .even_map          (even_map),
    .even_head         (even_head),
    .odd_map           (odd_map),
    .odd_head          (odd_head),
    .r2_valid          (rn_out_valid),
    .ckpt_free_count   (ckpt_free_count),
    .restore_accept    (restore_accept),
    .restore_ckpt      (restore_ckpt),
    .restore_ckpt_head (restore_ckpt_head),
    .restore_in_use    (restore_in_use),
    .restore_bank      (restore_bank),
    .flush             (flush),
    .ckpt_head         (ckpt_head),
    .ckpt_tail         (ckpt_tail),
    .ckpt_in_use       (ckpt_in_use),
    .even_enable       (even_enable),
    .even_write        (even_write),
    .even_addr         (even_addr),
    .even_write_data   (even_write_data),
    .even_read_data    (even_read_data),
    .odd_enable        (odd_enable),
    .odd_write         (odd_write),
    .odd_addr          (odd_addr),
    .odd_write_data    (odd_write_data),
    .odd_read_data     (odd_read_data),
    .restored_map      (restored_map),
    .restored_head     (restored_head)
  );

  // checkpoint banks, even and odd identifiers
  milo_ram_ckpt u_ckpt_even (
    .clk          (clk),
    .enable       (even_enable),
    .write_enable (even_write),
    .addr         (even_addr),
    .write_data   (even_write_data),
    .read_data    (even_read_data)
  );

  milo_ram_ckpt u_ckpt_odd (
    .clk          (clk),
    .enable       (odd_enable),
    .write_enable (odd_write),
    .addr         (odd_addr),
    .write_data   (odd_write_data),
    .read_data    (odd_read_data)
  );

  // debug read
  rn_debug_read u_debug (
    .dbg_addr      (dbg_addr),
    .dbg_data      (dbg_data),
    .dbg_hit       (dbg_hit),
    .spec_map      (spec_map),
    .commit_map    (commit_map),
    .head          (list_head),
    .tail          (list_tail),
    .commit_head   (commit_head),
    .free_count    (free_count),
    .ckpt_head     (ckpt_head),
    .ckpt_tail     (ckpt_tail),
    .ckpt_in_use   (ckpt_in_use),
    .core_in_reset (core_in_reset),
    .hold          (hold),
    .rn_in_ready   (rn_in_ready),
    .rn_out_valid  (rn_out_valid),
    .next_entries  (next_entries),
    .slots         (slots)
  );

  // Check only once a reset has acted, since the state is undefined before.
  // The flag is for the assertions alone and synthesis drops it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (core_in_reset) begin
      checks_on <= 1'b1;
    end
  end

  // no rename in the cycle in which a restore applies
  property no_rename_on_apply;
    @(posedge clk) disable iff (!checks_on || core_in_reset !== 1'b0) restore_apply |-> !rename_fire;
  endproperty

  assert property (no_rename_on_apply);

endmodule
