// Free list and prefetch registers

module rn_free_list
  import milo_prf_pkg::*;
(
  input  logic                               clk,
  input  logic                               core_in_reset,

  // pops by rename
  input  logic                               rename_fire,
  input  logic [2:0]                         pop_count,
  output logic [3:0][PREG_BITS-1:0]          prefetch,
  output logic [4:0][PREG_BITS:0]            head_after,
  output logic [PREG_BITS-1:0]               free_count,

  // pushes by retire
  input  logic [3:0]                         push_valid,
  input  logic [3:0][PREG_BITS-1:0]          push_preg,
  input  logic [2:0]                         push_count,

  // head moves
  input  logic                               flush,
  input  logic                               restore_apply,
  input  logic [PREG_BITS:0]                 restored_head,

  // state for the debug port
  output logic [PREG_BITS:0]                 head,
  output logic [PREG_BITS:0]                 tail,
  output logic [PREG_BITS:0]                 commit_head,
  output logic [LIST_LEN-1:0][PREG_BITS-1:0] slots,
  output logic [3:0][PREG_BITS-1:0]          next_entries
);

  // pointers are {wrap, index}
  localparam logic [PREG_BITS:0] LIST_END = (PREG_BITS + 1)'(LIST_LEN);

  // look-ahead selects, by groups of eight slots
  localparam int GROUPS = (LIST_LEN + 7) / 8;

  logic                              reload;
  logic [11:0][PREG_BITS:0]          head_ahead;
  logic [7:0][PREG_BITS:0]           tail_ahead;
  logic [3:0][PREG_BITS-1:0]         push_index;
  logic [3:0][PREG_BITS-1:0]         push_index_next;
  logic [3:0][PREG_BITS:0]           flush_ahead;
  logic [3:0][PREG_BITS:0]           restore_ahead;
  logic [PREG_BITS:0]                tail_next;
  logic [PREG_BITS:0]                commit_head_next;
  logic [PREG_BITS:0]                head_next;
  logic [PREG_BITS:0]                count_pushed;
  logic [PREG_BITS:0]                count_restored;
  logic [PREG_BITS:0]                count_next;
  logic                              unused_count_bit;
  logic [PREG_BITS:0]                count_check;
  logic [PREG_BITS-1:0]              count_q;
  logic [3:0][PREG_BITS-1:0]         lookahead_index_next;
  logic [3:0][GROUPS-1:0]            lookahead_group;
  logic [3:0][7:0]                   lookahead_slot;
  logic [3:0][PREG_BITS-1:0]         lookahead;
  logic [7:0][3:0]                   push_hit;
  logic [7:0][PREG_BITS-1:0]         candidate;
  logic [3:0][PREG_BITS-1:0]         prefetch_next;

  // step a pointer by n places
  function automatic logic [PREG_BITS:0] step(logic [PREG_BITS:0] pointer, logic [3:0] n);
    logic [PREG_BITS:0] sum;
    sum = {1'b0, pointer[PREG_BITS-1:0]} + {{(PREG_BITS - 3){1'b0}}, n};
    if (sum >= LIST_END) begin
      step = {!pointer[PREG_BITS], PREG_BITS'(sum - LIST_END)};
    end else begin
      step = {pointer[PREG_BITS], sum[PREG_BITS-1:0]};
    end
  endfunction

  // count the free entries from a head to a tail
  function automatic logic [PREG_BITS:0] distance(logic [PREG_BITS:0] to, logic [PREG_BITS:0] from);
    distance = {1'b0, to[PREG_BITS-1:0]} - {1'b0, from[PREG_BITS-1:0]};
    if (to[PREG_BITS] != from[PREG_BITS]) begin
      distance = distance + LIST_END;
    end
  endfunction

  // pointers ahead of the head and the tail
  always_comb begin
    for (int j = 0; j < 12; j++) begin
      head_ahead[j] = step(head, 4'(j));
    end
    for (int p = 0; p < 8; p++) begin
      tail_ahead[p] = step(tail, 4'(p));
    end
    for (int k = 0; k < 4; k++) begin
      flush_ahead[k]   = step(commit_head_next, 4'(k));
      restore_ahead[k] = step(restored_head, 4'(k));
    end
  end

  assign head_after       = head_ahead[4:0];
  assign tail_next        = tail_ahead[push_count];
  assign commit_head_next = step(commit_head, {1'b0, push_count});

  // Keep the free count in its own register, so that the stall test and the
  // push forwarding start at a register.
  assign count_pushed   = {1'b0, count_q} + {5'd0, push_count};
  assign count_restored = distance(tail_next, restored_head);

  always_comb begin
    if (rename_fire) begin
      count_next = count_pushed - {5'd0, pop_count};
    end else if (core_in_reset || flush) begin
      count_next = LIST_END;
    end else if (restore_apply) begin
      count_next = count_restored;
    end else begin
      count_next = count_pushed;
    end
  end

  always_ff @(posedge clk) begin
    count_q <= count_next[PREG_BITS-1:0];
  end

  assign unused_count_bit = count_next[PREG_BITS];

  assign free_count = count_q;

  // Read slots head + 4 to head + 7 for the shift, or head to head + 3 in the
  // cycle after the head was loaded, to refill all four. The slot numbers are
  // registered already decoded, to keep adders and decoders off the read.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      case (pop_count)
        3'd1:    lookahead_index_next[k] = head_ahead[k + 5][PREG_BITS-1:0];
        3'd2:    lookahead_index_next[k] = head_ahead[k + 6][PREG_BITS-1:0];
        3'd3:    lookahead_index_next[k] = head_ahead[k + 7][PREG_BITS-1:0];
        3'd4:    lookahead_index_next[k] = head_ahead[k + 8][PREG_BITS-1:0];
        default: lookahead_index_next[k] = head_ahead[k + 4][PREG_BITS-1:0];
      endcase
      if (!rename_fire) begin
        if (core_in_reset) begin
          lookahead_index_next[k] = PREG_BITS'(k + 4);
        end else if (flush) begin
          lookahead_index_next[k] = flush_ahead[k][PREG_BITS-1:0];
        end else if (restore_apply) begin
          lookahead_index_next[k] = restore_ahead[k][PREG_BITS-1:0];
        end else begin
          lookahead_index_next[k] = head_ahead[k + 4][PREG_BITS-1:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int g = 0; g < GROUPS; g++) begin
        lookahead_group[k][g] <= (lookahead_index_next[k][PREG_BITS-1:3] == (PREG_BITS - 3)'(g));
      end
      for (int l = 0; l < 8; l++) begin
        lookahead_slot[k][l] <= (lookahead_index_next[k][2:0] == 3'(l));
      end
    end
    reload <= !core_in_reset && (flush || restore_apply);
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lookahead[k] = '0;
      for (int s = 0; s < LIST_LEN; s++) begin
        lookahead[k] = lookahead[k] | (slots[s] & {PREG_BITS{lookahead_group[k][s / 8] && lookahead_slot[k][s % 8]}});
      end
    end
  end

  // Push p writes slot head + j when the free count equals j - p modulo the
  // list length. The count is a register, so no pointer adder is in the way.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      for (int p = 0; p < 4; p++) begin
        if (j > p) begin
          push_hit[j][p] = push_valid[p] && (count_q == PREG_BITS'(j - p));
        end else if (j == p) begin
          push_hit[j][p] = push_valid[p] && ((count_q == '0) || (count_q == PREG_BITS'(LIST_LEN)));
        end else begin
          push_hit[j][p] = push_valid[p] && (count_q == PREG_BITS'(LIST_LEN + j - p));
        end
      end
    end
  end

  // Build the contents of slots head to head + 7 after this edge's pushes.
  // A push into a slot that a prefetch register mirrors replaces it.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (j < 4) begin
        candidate[j] = reload ? lookahead[j] : prefetch[j];
      end else begin
        candidate[j] = lookahead[j - 4];
      end
      for (int p = 0; p < 4; p++) begin
        if (push_hit[j][p]) begin
          candidate[j] = push_preg[p];
        end
      end
    end
  end

  // Shift the prefetch registers by the pops. The shift is built from R0 alone
  // and rename_fire, which comes late from rn_out_ready, picks it at the end.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      case (pop_count)
        3'd1:    prefetch_next[k] = candidate[k + 1];
        3'd2:    prefetch_next[k] = candidate[k + 2];
        3'd3:    prefetch_next[k] = candidate[k + 3];
        3'd4:    prefetch_next[k] = candidate[k + 4];
        default: prefetch_next[k] = candidate[k];
      endcase
      if (!rename_fire) begin
        if (core_in_reset) begin
          prefetch_next[k] = PREG_BITS'(NUM_AREGS + k);
        end else begin
          prefetch_next[k] = candidate[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    prefetch <= prefetch_next;
  end

  // register the slots of the next four pushes
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      case (push_count)
        3'd1:    push_index_next[p] = tail_ahead[p + 1][PREG_BITS-1:0];
        3'd2:    push_index_next[p] = tail_ahead[p + 2][PREG_BITS-1:0];
        3'd3:    push_index_next[p] = tail_ahead[p + 3][PREG_BITS-1:0];
        3'd4:    push_index_next[p] = tail_ahead[p + 4][PREG_BITS-1:0];
        default: push_index_next[p] = tail_ahead[p][PREG_BITS-1:0];
      endcase
      if (core_in_reset) begin
        push_index_next[p] = PREG_BITS'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    push_index <= push_index_next;
  end

  // slots
  always_ff @(posedge clk) begin
    for (int s = 0; s < LIST_LEN; s++) begin
      if (core_in_reset) begin
        slots[s] <= PREG_BITS'(NUM_AREGS + s);
      end else begin
        for (int p = 0; p < 4; p++) begin
          if (push_valid[p] && (push_index[p] == PREG_BITS'(s))) begin
            slots[s] <= push_preg[p];
          end
        end
      end
    end
  end

  // Update the pointers. A rename never meets a reset, a flush or a restore
  // of the head, so rename_fire can come first.
  always_comb begin
    head_next = head;
    if (rename_fire) begin
      head_next = head_ahead[pop_count];
    end else if (core_in_reset) begin
      head_next = '0;
    end else if (flush) begin
      head_next = commit_head_next;
    end else if (restore_apply) begin
      head_next = restored_head;
    end
  end

  always_ff @(posedge clk) begin
    head <= head_next;
    if (core_in_reset) begin
      tail        <= {1'b1, {PREG_BITS{1'b0}}};
      commit_head <= '0;
    end else begin
      tail        <= tail_next;
      commit_head <= commit_head_next;
    end
  end

  // The prefetch registers do not mirror the head in a refill cycle, so show
  // the slots that are being read instead.
  assign next_entries = reload ? lookahead : prefetch;

  // the free count matches the pointers and stays within the list
  assign count_check = distance(tail, head);

  // Check only once a reset has acted, since the state is undefined before.
  // The flag is for the assertions alone and synthesis drops it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (core_in_reset) begin
      checks_on <= 1'b1;
    end
  end

  property count_matches_pointers;
    @(posedge clk) disable iff (!checks_on || core_in_reset !== 1'b0) ({1'b0, count_q} == count_check) && (count_check <= LIST_END);
  endproperty

  assert property (count_matches_pointers);

  // the push slots follow the tail
  property push_index_follows_tail;
    @(posedge clk) disable iff (!checks_on || core_in_reset !== 1'b0) push_index[0] == tail[PREG_BITS-1:0];
  endproperty

  assert property (push_index_follows_tail);

  // no pops while the prefetch registers refill
  property no_pop_in_refill;
    @(posedge clk) disable iff (!checks_on || core_in_reset !== 1'b0) reload |-> !rename_fire;
  endproperty

  assert property (no_pop_in_refill);

  // no pop beyond the free count
  property pops_within_count;
    @(posedge clk) disable iff (!checks_on || core_in_reset !== 1'b0) rename_fire |-> ({4'd0, pop_count} <= count_q);
  endproperty

  assert property (pops_within_count);

endmodule
