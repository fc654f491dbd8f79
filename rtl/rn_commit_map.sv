// Retire stage and committed map

module rn_commit_map
  import milo_prf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                core_in_reset,

  // retire at the pins
  input  logic [3:0]                          rt_valid,
  input  logic [3:0]                          rt_dst_valid,
  input  logic [19:0]                         rt_dst,
  input  logic [27:0]                         rt_pdst,
  input  logic [27:0]                         rt_old_pdst,
  input  logic [3:0]                          rt_ckpt,

  // committed map, and as it stands after this cycle's retire
  output logic [NUM_AREGS-1:0][PREG_BITS-1:0] commit_map,
  output logic [NUM_AREGS-1:0][PREG_BITS-1:0] commit_map_next,

  // free-list pushes in slot order, and checkpoints freed
  output logic [3:0]                          push_valid,
  output logic [3:0][PREG_BITS-1:0]           push_preg,
  output logic [2:0]                          push_count,
  output logic [2:0]                          ckpt_free_count
);

  logic [SLOTS-1:0]                 pin_dst;
  logic [SLOTS-1:0]                 pin_ckpt;
  logic [SLOTS-1:0][PREG_BITS-1:0]  pin_old_pdst;
  logic [3:0][PREG_BITS-1:0]        pin_push_preg;
  logic [2:0]                       pin_push_count;
  logic [2:0]                       pin_free_count;

  logic [SLOTS-1:0]                 retire_dst;
  logic [SLOTS-1:0][AREG_BITS-1:0]  retire_areg;
  logic [SLOTS-1:0][PREG_BITS-1:0]  retire_pdst;

  assign pin_dst      = rt_valid & rt_dst_valid;
  assign pin_ckpt     = rt_valid & rt_ckpt;
  assign pin_old_pdst = rt_old_pdst;

  // pack the pushes ahead of the register
  always_comb begin
    pin_push_count = '0;
    pin_push_preg  = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (pin_dst[i]) begin
        pin_push_preg[pin_push_count[1:0]] = pin_old_pdst[i];
        pin_push_count = pin_push_count + 3'd1;
      end
    end
  end

  // count the checkpoints freed
  always_comb begin
    pin_free_count = '0;
    for (int i = 0; i < SLOTS; i++) begin
      pin_free_count = pin_free_count + {2'b00, pin_ckpt[i]};
    end
  end

  // Register the retire. A retire presented with the reset pin low is
  // dropped, by its valid bits and counts alone.
  always_ff @(posedge clk) begin
    retire_dst      <= pin_dst & {SLOTS{rst_n}};
    retire_areg     <= rt_dst;
    retire_pdst     <= rt_pdst;
    push_preg       <= pin_push_preg;
    push_count      <= rst_n ? pin_push_count : 3'd0;
    ckpt_free_count <= rst_n ? pin_free_count : 3'd0;
    for (int p = 0; p < SLOTS; p++) begin
      push_valid[p] <= rst_n && (pin_push_count > 3'(p));
    end
  end

  // write the committed map, the higher slot last
  always_comb begin
    for (int a = 0; a < NUM_AREGS; a++) begin
      commit_map_next[a] = commit_map[a];
      for (int i = 0; i < SLOTS; i++) begin
        if (retire_dst[i] && (retire_areg[i] == AREG_BITS'(a))) begin
          commit_map_next[a] = retire_pdst[i];
        end
      end
      if (core_in_reset) begin
        commit_map_next[a] = PREG_BITS'(a);
      end
    end
  end

  always_ff @(posedge clk) begin
    commit_map <= commit_map_next;
  end

endmodule
