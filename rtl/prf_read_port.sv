// Partition read port

module prf_read_port
  import milo_prf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // port pins
  input  logic                                rd_en,
  input  logic [PREG_BITS-1:0]                rd_addr,
  output logic [DATA_BITS-1:0]                rd_data,

  // macros of this channel, one per write port
  output logic                                ram_read_enable,
  output logic [PREG_BITS-1:0]                ram_read_addr,
  input  logic [WB_PORTS-1:0][DATA_BITS-1:0]  ram_read_data,

  // write-back copy of this channel
  input  logic [WB_PORTS-1:0]                 w2_valid,
  input  logic [WB_PORTS-1:0][PREG_BITS-1:0]  w2_tag,
  input  logic [WB_PORTS-1:0][DATA_BITS-1:0]  w3_data,
  output logic [PREG_BITS-1:0]                lvt_read_addr,
  input  logic [2:0]                          lvt_read_port
);

  logic                 ra_valid;
  logic [PREG_BITS-1:0] ra_addr;
  logic [PREG_BITS-1:0] ra_lookup_addr;
  logic [WB_PORTS-1:0]  tag_match;
  logic [WB_PORTS-1:0]  bypass_next;
  logic [WB_PORTS-1:0]  bank_next;
  logic [WB_PORTS-1:0]  bypass_sel;
  logic [WB_PORTS-1:0]  bank_sel;
  logic                 bypass_hit;
  logic                 rd_load;
  logic                 rd_clk;
  logic [DATA_BITS-1:0] bank_word;
  logic [DATA_BITS-1:0] bypass_word;
  logic [DATA_BITS-1:0] read_word;
  logic [DATA_BITS-1:0] rd_q;

  // Register the address twice: one copy drives the six macros along the
  // channel, the other the LVT read and the W2 compare at the channel foot,
  // which set the latest path of the cycle. Synthesis must keep both.
  always_ff @(posedge clk) begin
    ra_valid       <= rd_en;
    ra_addr        <= rd_addr;
    ra_lookup_addr <= rd_addr;
  end

  // drive the macros and the LVT
  assign ram_read_enable = ra_valid;
  assign ram_read_addr   = ra_addr;
  assign lvt_read_addr   = ra_lookup_addr;

  // compare with W2, highest port wins
  always_comb begin
    for (int w = 0; w < WB_PORTS; w++) begin
      tag_match[w] = w2_valid[w] && (w2_tag[w] == ra_lookup_addr);
    end
  end

  always_comb begin
    bypass_next = '0;
    for (int w = WB_PORTS - 1; w >= 0; w--) begin
      if (tag_match[w] && (bypass_next == '0)) begin
        bypass_next[w] = 1'b1;
      end
    end
  end

  // decode the LVT entry
  always_comb begin
    for (int w = 0; w < WB_PORTS; w++) begin
      bank_next[w] = lvt_read_port == 3'(w);
    end
  end

  // Register the selects. A read in reset gets no select and loads zero.
  always_ff @(posedge clk) begin
    bank_sel   <= bank_next & {WB_PORTS{rst_n}};
    bypass_sel <= bypass_next & {WB_PORTS{rst_n}};
    bypass_hit <= (tag_match != '0) && rst_n;
    rd_load    <= ra_valid || !rst_n;
  end

  // select the macro word and the bypass word
  always_comb begin
    bank_word   = '0;
    bypass_word = '0;
    for (int w = 0; w < WB_PORTS; w++) begin
      bank_word   = bank_word | (ram_read_data[w] & {DATA_BITS{bank_sel[w]}});
      bypass_word = bypass_word | (w3_data[w] & {DATA_BITS{bypass_sel[w]}});
    end
  end

  assign read_word = bypass_hit ? bypass_word : bank_word;

  // RD
  milo_clock_gate u_rd_gate (
    .clk       (clk),
    .enable    (rd_load),
    .scan_en   (scan_en),
    .gated_clk (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_q <= read_word;
  end

  assign rd_data = rd_q;

  // Check only once a reset has acted, since the state is undefined before.
  // The flag is for the assertions alone and synthesis drops it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // Check the bypass selects in the cycles in which RD loads, once out of
  // reset. The bank select is left out, since it is unknown for a register
  // never written.
  property one_bypass;
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) rd_load |-> (bypass_sel & (bypass_sel - 1'b1)) == '0;
  endproperty

  property hit_matches_select;
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) rd_load |-> bypass_hit == (bypass_sel != '0);
  endproperty

  assert property (one_bypass);
  assert property (hit_matches_select);

endmodule
