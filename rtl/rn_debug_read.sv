// Debug read of the rename state

module rn_debug_read
  import milo_prf_pkg::*;
(
  // word address, byte address bits [11:2]
  input  logic [9:0]                          dbg_addr,
  output logic [31:0]                         dbg_data,
  output logic                                dbg_hit,

  // state
  input  logic [NUM_AREGS-1:0][PREG_BITS-1:0] spec_map,
  input  logic [NUM_AREGS-1:0][PREG_BITS-1:0] commit_map,
  input  logic [PREG_BITS:0]                  head,
  input  logic [PREG_BITS:0]                  tail,
  input  logic [PREG_BITS:0]                  commit_head,
  input  logic [PREG_BITS-1:0]                free_count,
  input  logic [CKPT_BITS:0]                  ckpt_head,
  input  logic [CKPT_BITS:0]                  ckpt_tail,
  input  logic [CKPT_BITS:0]                  ckpt_in_use,
  input  logic                                core_in_reset,
  input  logic                                hold,
  input  logic                                rn_in_ready,
  input  logic                                rn_out_valid,
  input  logic [3:0][PREG_BITS-1:0]           next_entries,
  input  logic [LIST_LEN-1:0][PREG_BITS-1:0]  slots
);

  // identification word at byte address 0x110, from release 1.3
  localparam logic [15:0] PART_NUMBER    = 16'h4D50;
  localparam logic [3:0]  REVISION_MAJOR = 4'd2;
  localparam logic [3:0]  REVISION_MINOR = 4'd0;
  localparam logic [7:0]  REVISION       = {REVISION_MAJOR, REVISION_MINOR};

  logic [PREG_BITS-1:0] map_entry;
  logic [PREG_BITS-1:0] commit_entry;
  logic [PREG_BITS-1:0] slot_entry;
  logic                 ident_hit;
  logic [7:0]           revision;

  // revision bits, each from a tie cell of its own
  assign ident_hit = dbg_addr == 10'h044;

  for (genvar b = 0; b < 8; b++) begin : g_revision
    milo_revision_bit #(.VALUE(REVISION[b])) u_revision_bit (
      .hit      (ident_hit),
      .revision (revision[b])
    );
  end

  // read the tables by the low address bits
  assign map_entry    = spec_map[dbg_addr[4:0]];
  assign commit_entry = commit_map[dbg_addr[4:0]];

  always_comb begin
    slot_entry = '0;
    for (int j = 0; j < LIST_LEN; j++) begin
      slot_entry = slot_entry | (slots[j] & {PREG_BITS{dbg_addr[6:0] == 7'(j)}});
    end
  end

  // decode the word address
  always_comb begin
    dbg_data = '0;
    dbg_hit  = 1'b0;
    if (dbg_addr[9:7] == 3'b000) begin
      case (dbg_addr[6:5])
        2'b00: begin
          dbg_hit  = 1'b1;
          dbg_data = {25'd0, map_entry};
        end
        2'b01: begin
          dbg_hit  = 1'b1;
          dbg_data = {25'd0, commit_entry};
        end
        2'b10: begin
          case (dbg_addr[4:0])
            5'd0: begin
              dbg_hit  = 1'b1;
              dbg_data = {8'd0, commit_head, tail, head};
            end
            5'd1: begin
              dbg_hit  = 1'b1;
              dbg_data = {ckpt_in_use, ckpt_tail, ckpt_head, 1'b0, free_count};
            end
            5'd2: begin
              dbg_hit  = 1'b1;
              dbg_data = {28'd0, rn_out_valid, rn_in_ready, hold, core_in_reset};
            end
            5'd3: begin
              dbg_hit  = 1'b1;
              dbg_data = {1'b0, next_entries[3], 1'b0, next_entries[2], 1'b0, next_entries[1], 1'b0, next_entries[0]};
            end
            5'd4: begin
              dbg_hit  = 1'b1;
              dbg_data = {PART_NUMBER, 8'd0, revision};
            end
            default: begin
              dbg_hit = 1'b0;
            end
          endcase
        end
        default: begin
          dbg_hit = 1'b0;
        end
      endcase
    end else if ((dbg_addr[9:7] == 3'b001) && (dbg_addr[6:0] < 7'(LIST_LEN))) begin
      dbg_hit  = 1'b1;
      dbg_data = {25'd0, slot_entry};
    end
  end

endmodule
