// Speculative map

module rn_spec_map
  import milo_prf_pkg::*;
(
  input  logic                                clk,
  input  logic                                core_in_reset,
  input  logic                                scan_en,

  // updates, of which a rename never meets another
  input  logic                                flush,
  input  logic [NUM_AREGS-1:0][PREG_BITS-1:0] commit_map_next,
  input  logic                                restore_pending,
  input  logic                                restore_apply,
  input  logic [NUM_AREGS-1:0][PREG_BITS-1:0] restored_map,
  input  logic                                rename_fire,
  input  logic [NUM_AREGS-1:0][PREG_BITS-1:0] renamed_map,

  output logic [NUM_AREGS-1:0][PREG_BITS-1:0] spec_map
);

  logic                                map_load;
  logic                                map_clk;
  logic [NUM_AREGS-1:0][PREG_BITS-1:0] map_next;

  // Gate the map by its load. rename_fire comes late from rn_out_ready, so it
  // only opens the gate, and the other updates pick the data. A pending
  // restore picks the data too, since a restore or flush that cancels it
  // either keeps the gate shut or has the data itself.
  assign map_load = rename_fire || core_in_reset || flush || restore_apply;

  always_comb begin
    for (int a = 0; a < NUM_AREGS; a++) begin
      if (core_in_reset) begin
        map_next[a] = PREG_BITS'(a);
      end else if (flush) begin
        map_next[a] = commit_map_next[a];
      end else if (restore_pending) begin
        map_next[a] = restored_map[a];
      end else begin
        map_next[a] = renamed_map[a];
      end
    end
  end

  milo_clock_gate u_map_gate (
    .clk       (clk),
    .enable    (map_load),
    .scan_en   (scan_en),
    .gated_clk (map_clk)
  );

  always_ff @(posedge map_clk) begin
    spec_map <= map_next;
  end

endmodule
