// Checkpoint pointers and bank ports

module rn_ckpt_ctrl
  import milo_prf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                core_in_reset,
  input  logic                                scan_en,

  // allocation by rename
  input  logic                                rename_fire,
  input  logic [1:0]                          ckpt_count,
  input  logic [NUM_AREGS-1:0][PREG_BITS-1:0] even_map,
  input  logic [PREG_BITS:0]                  even_head,
  input  logic [NUM_AREGS-1:0][PREG_BITS-1:0] odd_map,
  input  logic [PREG_BITS:0]                  odd_head,
  input  logic                                r2_valid,

  // frees by retire
  input  logic [2:0]                          ckpt_free_count,

  // restore and flush
  input  logic                                restore_accept,
  input  logic [CKPT_BITS-1:0]                restore_ckpt,
  input  logic [CKPT_BITS:0]                  restore_ckpt_head,
  input  logic [CKPT_BITS:0]                  restore_in_use,
  input  logic                                restore_bank,
  input  logic                                flush,

  // pointers
  output logic [CKPT_BITS:0]                  ckpt_head,
  output logic [CKPT_BITS:0]                  ckpt_tail,
  output logic [CKPT_BITS:0]                  ckpt_in_use,

  // banks
  output logic                                even_enable,
  output logic                                even_write,
  output logic [5:0]                          even_addr,
  output logic [255:0]                        even_write_data,
  input  logic [255:0]                        even_read_data,
  output logic                                odd_enable,
  output logic                                odd_write,
  output logic [5:0]                          odd_addr,
  output logic [255:0]                        odd_write_data,
  input  logic [255:0]                        odd_read_data,

  // saved state of the restored checkpoint
  output logic [NUM_AREGS-1:0][PREG_BITS-1:0] restored_map,
  output logic [PREG_BITS:0]                  restored_head
);

  localparam int WORD_USED = NUM_AREGS * PREG_BITS + PREG_BITS + 1;

  logic [CKPT_BITS:0]     in_use_q;
  logic [CKPT_BITS:0]     in_use_next;
  logic                   even_take;
  logic                   odd_take;
  logic                   even_load;
  logic                   odd_load;
  logic                   even_clk;
  logic                   odd_clk;
  logic                   even_pending;
  logic                   odd_pending;
  logic [WORD_USED-1:0]   even_word;
  logic [WORD_USED-1:0]   odd_word;
  logic [5:0]             even_word_addr;
  logic [5:0]             odd_word_addr;
  logic                   even_read;
  logic                   odd_read;
  logic [WORD_USED-1:0]   read_word;
  logic [255-WORD_USED:0] unused_even_bits;
  logic [255-WORD_USED:0] unused_odd_bits;

  // Count the checkpoints in use in their own register, so that the stall test
  // and the restore test start at a register.
  always_comb begin
    if (rename_fire) begin
      in_use_next = in_use_q + {6'd0, ckpt_count} - {5'd0, ckpt_free_count};
    end else if (core_in_reset || flush) begin
      in_use_next = '0;
    end else if (restore_accept) begin
      in_use_next = restore_in_use - {5'd0, ckpt_free_count};
    end else begin
      in_use_next = in_use_q - {5'd0, ckpt_free_count};
    end
  end

  always_ff @(posedge clk) begin
    in_use_q <= in_use_next;
  end

  assign ckpt_in_use = in_use_q;

  // Update the pointers. A rename never meets a reset or a restore, so the
  // late rename_fire comes first.
  always_ff @(posedge clk) begin
    if (rename_fire) begin
      ckpt_head <= ckpt_head + {6'd0, ckpt_count};
    end else if (core_in_reset) begin
      ckpt_head <= '0;
    end else if (restore_accept) begin
      ckpt_head <= restore_ckpt_head;
    end

    if (core_in_reset) begin
      ckpt_tail <= '0;
    end else if (flush) begin
      ckpt_tail <= ckpt_head;
    end else begin
      ckpt_tail <= ckpt_tail + {5'd0, ckpt_free_count};
    end
  end

  // The first checkpoint of a group takes the head, the second the next
  // identifier, so each bank gets at most one.
  assign even_take = ckpt_head[0] ? (ckpt_count == 2'd2) : (ckpt_count != 2'd0);
  assign odd_take  = ckpt_head[0] ? (ckpt_count != 2'd0) : (ckpt_count == 2'd2);
  assign even_load = rename_fire && even_take;
  assign odd_load  = rename_fire && odd_take;

  // write-data registers, gated by their valid
  milo_clock_gate u_even_gate (
    .clk       (clk),
    .enable    (even_load),
    .scan_en   (scan_en),
    .gated_clk (even_clk)
  );

  milo_clock_gate u_odd_gate (
    .clk       (clk),
    .enable    (odd_load),
    .scan_en   (scan_en),
    .gated_clk (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    even_word      <= {even_head, even_map};
    even_word_addr <= ckpt_head[CKPT_BITS-1:1] + {5'd0, ckpt_head[0]};
  end

  always_ff @(posedge odd_clk) begin
    odd_word      <= {odd_head, odd_map};
    odd_word_addr <= ckpt_head[CKPT_BITS-1:1];
  end

  // mark the banks that the group in R2 writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_pending <= 1'b0;
      odd_pending  <= 1'b0;
    end else if (rename_fire) begin
      even_pending <= even_take;
      odd_pending  <= odd_take;
    end
  end

  // A restore reads its bank in the cycle it is accepted, ahead of the
  // write from R2. Write in every cycle that the group stays in R2.
  assign even_read = restore_accept && !restore_ckpt[0];
  assign odd_read  = restore_accept && restore_ckpt[0];

  assign even_write  = r2_valid && even_pending && !even_read;
  assign even_enable = even_read || even_write;
  assign even_addr   = even_read ? restore_ckpt[CKPT_BITS-1:1] : even_word_addr;

  assign odd_write   = r2_valid && odd_pending && !odd_read;
  assign odd_enable  = odd_read || odd_write;
  assign odd_addr    = odd_read ? restore_ckpt[CKPT_BITS-1:1] : odd_word_addr;

  assign even_write_data = {{(256 - WORD_USED){1'b0}}, even_word};
  assign odd_write_data  = {{(256 - WORD_USED){1'b0}}, odd_word};

  // Select the bank that was read in a module of its own. Layout places it
  // between the banks, so that only the selected word crosses the first bank.
  rn_bank_select u_bank_select (
    .select    (restore_bank),
    .even_word (even_read_data[WORD_USED-1:0]),
    .odd_word  (odd_read_data[WORD_USED-1:0]),
    .word      (read_word)
  );

  // saved state of the bank that was read
  assign restored_map  = read_word[NUM_AREGS*PREG_BITS-1:0];
  assign restored_head = read_word[WORD_USED-1:NUM_AREGS*PREG_BITS];

  assign unused_even_bits = even_read_data[255:WORD_USED];
  assign unused_odd_bits  = odd_read_data[255:WORD_USED];

  // Check only once a reset has acted, since the state is undefined before.
  // The flag is for the assertions alone and synthesis drops it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (core_in_reset) begin
      checks_on <= 1'b1;
    end
  end

  // the count matches the pointers, and at most 128 checkpoints are in use
  property in_use_in_range;
    @(posedge clk) disable iff (!checks_on || core_in_reset !== 1'b0) (in_use_q == ckpt_head - ckpt_tail) && (in_use_q <= (CKPT_BITS + 1)'(NUM_CKPTS));
  endproperty

  assert property (in_use_in_range);

endmodule
