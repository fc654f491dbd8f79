// milo_prf testbench

`timescale 1ns/1ps

module milo_prf_tb;

  import milo_prf_pkg::*;

  localparam int LEN = LIST_LEN;
  localparam int RING = 64;
  localparam int CYCLE_LIMIT = 40000;
  localparam int ERROR_LIMIT = 20;

  // Run control

  string  test_name;
  longint seed;
  int     errors;
  longint cycle;
  longint axi_cycle;
  event   sampled;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors in test %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  // Random numbers, the same sequence in every simulator

  longint unsigned rng;

  function automatic int unsigned random32();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng[31:0] ^ rng[63:32];
  endfunction

  function automatic int below(int n);
    if (n <= 1) return 0;
    return int'(random32() % n);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic int between(int low, int high);
    return low + below(high - low + 1);
  endfunction

  // Clocks

  real  period_ns;
  real  quarter_ns;
  real  low_ns;
  real  high_ns;
  logic clk;
  logic axi_clk;

  initial begin : clocks
    longint period_ps;
    clk = 1'b0;
    axi_clk = 1'b0;
    cycle = 0;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0);
    low_ns = real'(period_ps / 2) / 1000.0;
    high_ns = real'(period_ps - period_ps / 2) / 1000.0;
    quarter_ns = real'(period_ps / 4) / 1000.0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      cycle = cycle + 1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // Design ports

  logic                   rst_n;
  logic                   s_axi_aresetn;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic        rn_in_valid;
  logic        rn_in_ready;
  logic [3:0]  rn_in_slot_valid;
  logic [19:0] rn_in_src1;
  logic [19:0] rn_in_src2;
  logic [19:0] rn_in_dst;
  logic [3:0]  rn_in_dst_valid;
  logic [3:0]  rn_in_branch;

  logic        rn_out_valid;
  logic        rn_out_ready;
  logic [3:0]  rn_out_slot_valid;
  logic [27:0] rn_out_psrc1;
  logic [27:0] rn_out_psrc2;
  logic [27:0] rn_out_pdst;
  logic [27:0] rn_out_old_pdst;
  logic [3:0]  rn_out_ckpt_valid;
  logic [27:0] rn_out_ckpt;

  logic [3:0]  rt_valid;
  logic [3:0]  rt_dst_valid;
  logic [19:0] rt_dst;
  logic [27:0] rt_pdst;
  logic [27:0] rt_old_pdst;
  logic [3:0]  rt_ckpt;

  logic        rs_valid;
  logic [6:0]  rs_ckpt;
  logic        rs_flush;

  logic [7:0]   rd_en;
  logic [55:0]  rd_addr;
  logic [511:0] rd_data;
  logic [5:0]   wb_valid;
  logic [41:0]  wb_tag;
  logic [383:0] wb_data;

  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  milo_prf dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .axi_clk           (axi_clk),
    .s_axi_aresetn     (s_axi_aresetn),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .rn_in_valid       (rn_in_valid),
    .rn_in_ready       (rn_in_ready),
    .rn_in_slot_valid  (rn_in_slot_valid),
    .rn_in_src1        (rn_in_src1),
    .rn_in_src2        (rn_in_src2),
    .rn_in_dst         (rn_in_dst),
    .rn_in_dst_valid   (rn_in_dst_valid),
    .rn_in_branch      (rn_in_branch),
    .rn_out_valid      (rn_out_valid),
    .rn_out_ready      (rn_out_ready),
    .rn_out_slot_valid (rn_out_slot_valid),
    .rn_out_psrc1      (rn_out_psrc1),
    .rn_out_psrc2      (rn_out_psrc2),
    .rn_out_pdst       (rn_out_pdst),
    .rn_out_old_pdst   (rn_out_old_pdst),
    .rn_out_ckpt_valid (rn_out_ckpt_valid),
    .rn_out_ckpt       (rn_out_ckpt),
    .rt_valid          (rt_valid),
    .rt_dst_valid      (rt_dst_valid),
    .rt_dst            (rt_dst),
    .rt_pdst           (rt_pdst),
    .rt_old_pdst       (rt_old_pdst),
    .rt_ckpt           (rt_ckpt),
    .rs_valid          (rs_valid),
    .rs_ckpt           (rs_ckpt),
    .rs_flush          (rs_flush),
    .rd0_en            (rd_en[0]),
    .rd0_addr          (rd_addr[6:0]),
    .rd0_data          (rd_data[63:0]),
    .rd1_en            (rd_en[1]),
    .rd1_addr          (rd_addr[13:7]),
    .rd1_data          (rd_data[127:64]),
    .rd2_en            (rd_en[2]),
    .rd2_addr          (rd_addr[20:14]),
    .rd2_data          (rd_data[191:128]),
    .rd3_en            (rd_en[3]),
    .rd3_addr          (rd_addr[27:21]),
    .rd3_data          (rd_data[255:192]),
    .rd4_en            (rd_en[4]),
    .rd4_addr          (rd_addr[34:28]),
    .rd4_data          (rd_data[319:256]),
    .rd5_en            (rd_en[5]),
    .rd5_addr          (rd_addr[41:35]),
    .rd5_data          (rd_data[383:320]),
    .rd6_en            (rd_en[6]),
    .rd6_addr          (rd_addr[48:42]),
    .rd6_data          (rd_data[447:384]),
    .rd7_en            (rd_en[7]),
    .rd7_addr          (rd_addr[55:49]),
    .rd7_data          (rd_data[511:448]),
    .wb0_valid         (wb_valid[0]),
    .wb0_tag           (wb_tag[6:0]),
    .wb0_data          (wb_data[63:0]),
    .wb1_valid         (wb_valid[1]),
    .wb1_tag           (wb_tag[13:7]),
    .wb1_data          (wb_data[127:64]),
    .wb2_valid         (wb_valid[2]),
    .wb2_tag           (wb_tag[20:14]),
    .wb2_data          (wb_data[191:128]),
    .wb3_valid         (wb_valid[3]),
    .wb3_tag           (wb_tag[27:21]),
    .wb3_data          (wb_data[255:192]),
    .wb4_valid         (wb_valid[4]),
    .wb4_tag           (wb_tag[34:28]),
    .wb4_data          (wb_data[319:256]),
    .wb5_valid         (wb_valid[5]),
    .wb5_tag           (wb_tag[41:35]),
    .wb5_data          (wb_data[383:320]),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp)
  );

  // Register-file traffic and its checker

  int           rf_mode;
  logic [7:0]   rf_rd_en;
  logic [55:0]  rf_rd_addr;
  logic [5:0]   rf_wb_valid;
  logic [41:0]  rf_wb_tag;
  logic [383:0] rf_wb_data;
  longint       rf_reads_done;
  longint       rf_writes_done;
  int           rf_errors;
  bit           rf_directed_done;

  prf_rf_checker u_rf (
    .clk           (clk),
    .rst_n         (rst_n),
    .mode          (rf_mode),
    .rd_en         (rf_rd_en),
    .rd_addr       (rf_rd_addr),
    .rd_data       (rd_data),
    .wb_valid      (rf_wb_valid),
    .wb_tag        (rf_wb_tag),
    .wb_data       (rf_wb_data),
    .reads_done    (rf_reads_done),
    .writes_done   (rf_writes_done),
    .errors        (rf_errors),
    .directed_done (rf_directed_done)
  );

  // Tests set the mode, and the driver applies it away from the clock edge
  int           rf_mode_next;

  assign rd_en = rf_rd_en;
  assign rd_addr = rf_rd_addr;
  assign wb_valid = rf_wb_valid;
  assign wb_tag = rf_wb_tag;
  assign wb_data = rf_wb_data;

  // Types

  typedef struct packed {
    logic [3:0]  slot_valid;
    logic [19:0] src1;
    logic [19:0] src2;
    logic [19:0] dst;
    logic [3:0]  dst_valid;
    logic [3:0]  branch;
  } group_in_t;

  typedef struct packed {
    logic [3:0]  slot_valid;
    logic [27:0] psrc1;
    logic [27:0] psrc2;
    logic [27:0] pdst;
    logic [27:0] old_pdst;
    logic [3:0]  ckpt_valid;
    logic [27:0] ckpt;
  } group_out_t;

  typedef struct packed {
    logic [3:0]  valid;
    logic [3:0]  dst_valid;
    logic [19:0] dst;
    logic [27:0] pdst;
    logic [27:0] old_pdst;
    logic [3:0]  ckpt;
  } retire_t;

  typedef struct {
    bit         valid;
    group_in_t  raw;
    group_out_t renamed;
    longint     number;
    longint     accepted;
    bit         waited;
    bit         offered;
  } stage_t;

  typedef struct {
    longint     seq;
    bit         dst_valid;
    logic [4:0] dst;
    logic [6:0] pdst;
    logic [6:0] old_pdst;
    bit         ckpt_valid;
    logic [6:0] ckpt;
    longint     received;
  } op_t;

  // Kinds of restore and flush requests
  localparam int RQ_NONE = 0;
  localparam int RQ_LIVE = 1;
  localparam int RQ_VOID = 2;
  localparam int RQ_FLUSH = 3;
  localparam int RQ_BOTH = 4;
  localparam int RQ_JUNK = 5;
  localparam int RQ_UNSAVED = 6;
  localparam int RQ_NAMED = 7;

  function automatic logic [6:0] field7(logic [27:0] bus, int slot);
    return bus[7*slot +: 7];
  endfunction

  function automatic logic [4:0] field5(logic [19:0] bus, int slot);
    return bus[5*slot +: 5];
  endfunction

  // Free-list pointers are {wrap, index}

  function automatic logic [7:0] list_step(logic [7:0] pointer, int steps);
    logic [7:0] p;
    p = pointer;
    for (int i = 0; i < steps; i++) begin
      if (int'(p[6:0]) == LEN - 1) p = {~p[7], 7'd0};
      else p = {p[7], p[6:0] + 7'd1};
    end
    return p;
  endfunction

  function automatic int list_count(logic [7:0] from, logic [7:0] to);
    int span;
    span = int'(to[6:0]) - int'(from[6:0]);
    return (from[7] == to[7]) ? span : LEN + span;
  endfunction

  function automatic int group_dsts(group_in_t g);
    int n;
    n = 0;
    for (int i = 0; i < 4; i++) if (g.slot_valid[i] && g.dst_valid[i]) n++;
    return n;
  endfunction

  function automatic int group_branches(group_in_t g);
    int n;
    n = 0;
    for (int i = 0; i < 4; i++) if (g.slot_valid[i] && g.branch[i]) n++;
    return n;
  endfunction

  function automatic int group_ckpts(group_in_t g);
    int n;
    n = group_branches(g);
    return (n > 2) ? 2 : n;
  endfunction

  // Back end: renamed operations in flight, in program order

  op_t        be_live [$];
  longint     be_seq;
  longint     be_drop_until;
  longint     be_cut_cycle;
  logic [6:0] be_cut_id;

  function automatic void be_reset();
    be_live.delete();
    be_drop_until = -1;
    be_cut_cycle = -1;
  endfunction

  function automatic void be_receive(stage_t g);
    op_t op;
    bit  cut;
    if (cycle <= be_drop_until) return;
    cut = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (g.renamed.slot_valid[i] && !cut) begin
        op.seq = be_seq++;
        op.dst_valid = g.raw.dst_valid[i];
        op.dst = field5(g.raw.dst, i);
        op.pdst = field7(g.renamed.pdst, i);
        op.old_pdst = field7(g.renamed.old_pdst, i);
        op.ckpt_valid = g.renamed.ckpt_valid[i];
        op.ckpt = field7(g.renamed.ckpt, i);
        op.received = cycle;
        be_live.push_back(op);
      end
      // keep a restored branch's own group up to the branch
      if (cycle == be_cut_cycle && g.renamed.ckpt_valid[i] && field7(g.renamed.ckpt, i) == be_cut_id) cut = 1'b1;
    end
  endfunction

  function automatic int be_find_branch(logic [6:0] id);
    for (int i = 0; i < be_live.size(); i++)
      if (be_live[i].ckpt_valid && be_live[i].ckpt == id && be_live[i].received < cycle) return i;
    return -1;
  endfunction

  // Live checkpointed branches, oldest first
  function automatic void be_branches(output logic [6:0] ids [$]);
    ids.delete();
    for (int i = 0; i < be_live.size(); i++)
      if (be_live[i].ckpt_valid && be_live[i].received < cycle) ids.push_back(be_live[i].ckpt);
  endfunction

  function automatic void be_squash_after(int index);
    while (be_live.size() > index + 1) void'(be_live.pop_back());
  endfunction

  // Rename reference model, state at the start of the running cycle

  bit          m_known;
  bit          m_in_reset;
  logic [6:0]  m_smap [32];
  logic [6:0]  m_cmap [32];
  logic [6:0]  m_list [LEN];
  logic [7:0]  m_head;
  logic [7:0]  m_tail;
  logic [7:0]  m_chead;
  logic [7:0]  m_ck_head;
  logic [7:0]  m_ck_tail;
  logic [6:0]  m_ck_map [128][32];
  logic [7:0]  m_ck_list [128];
  bit          m_ck_defined [128];
  int          m_ck_taken;
  logic [6:0]  m_ck_taken_id [2];
  logic [6:0]  m_ck_prior_map [2][32];
  logic [7:0]  m_ck_prior_list [2];
  bit          m_ck_prior_defined [2];
  stage_t      m_r0;
  stage_t      m_skid;
  stage_t      m_r2;
  longint      m_hold_until;
  bit          m_rt_valid;
  retire_t     m_rt;
  bit          m_rq_valid;
  bit          m_rq_flush;
  logic [6:0]  m_rq_id;
  int          m_rq_kind;
  bit          m_apply_valid;
  logic [6:0]  m_apply_id;
  longint      m_cancel_cycle;
  logic [6:0]  m_cancel_map [32];
  logic [7:0]  m_cancel_head;
  longint      m_last_request;
  longint      m_groups;
  longint      m_pushes;

  // Event counts
  longint n_renamed_ops;
  longint n_groups_out;
  longint n_restores;
  longint n_restores_void;
  longint n_restores_cancelled;
  longint n_restores_unsaved;
  longint n_ckpt_unsaved;
  longint n_flushes;
  longint n_wait_free [5];
  longint n_wait_free_push [4];
  longint n_wait_ckpt;
  longint n_ckpt_full;
  longint n_three_branch;
  longint n_four_branch;
  longint n_retire_nodst;
  longint n_retire_holes;
  longint n_back_pressure;
  longint n_reset_in_discard;
  longint n_reset_out_deliver;
  longint n_restore_wrapped;
  longint n_flush_retire;

  function automatic int ckpts_in_use();
    return int'(8'(m_ck_head - m_ck_tail));
  endfunction

  function automatic bit ckpt_in_use(logic [6:0] id);
    return int'(7'(id - m_ck_tail[6:0])) < ckpts_in_use();
  endfunction

  function automatic int free_count();
    return list_count(m_head, m_tail);
  endfunction

  function automatic void model_reset();
    m_known = 1'b1;
    m_in_reset = 1'b1;
    for (int a = 0; a < 32; a++) begin
      m_smap[a] = 7'(a);
      m_cmap[a] = 7'(a);
    end
    for (int j = 0; j < LEN; j++) m_list[j] = 7'(32 + j);
    m_head = 8'h00;
    m_tail = 8'h80;
    m_chead = 8'h00;
    m_ck_head = 8'h00;
    m_ck_tail = 8'h00;
    m_ck_taken = 0;
    for (int k = 0; k < 128; k++) m_ck_defined[k] = 1'b0;
    m_r0.valid = 1'b0;
    m_skid.valid = 1'b0;
    m_r2.valid = 1'b0;
    m_hold_until = -1;
    m_rt_valid = 1'b0;
    m_rq_valid = 1'b0;
    m_apply_valid = 1'b0;
    m_cancel_cycle = -100;
    m_last_request = -100;
  endfunction

  // Rename a group and update the model
  function automatic group_out_t model_rename(group_in_t g);
    group_out_t r;
    int         taken;
    logic [4:0] d;
    r = '0;
    taken = 0;
    for (int i = 0; i < 4; i++) begin
      if (g.slot_valid[i]) begin
        r.slot_valid[i] = 1'b1;
        r.psrc1[7*i +: 7] = m_smap[field5(g.src1, i)];
        r.psrc2[7*i +: 7] = m_smap[field5(g.src2, i)];
        if (g.dst_valid[i]) begin
          d = field5(g.dst, i);
          r.pdst[7*i +: 7] = m_list[m_head[6:0]];
          r.old_pdst[7*i +: 7] = m_smap[d];
          m_smap[d] = m_list[m_head[6:0]];
          m_head = list_step(m_head, 1);
        end
        if (g.branch[i] && taken < 2) begin
          r.ckpt_valid[i] = 1'b1;
          r.ckpt[7*i +: 7] = m_ck_head[6:0];
          // keep the older save, for a restore accepted in the next cycle
          m_ck_taken_id[taken] = m_ck_head[6:0];
          m_ck_prior_defined[taken] = m_ck_defined[m_ck_head[6:0]];
          m_ck_prior_list[taken] = m_ck_list[m_ck_head[6:0]];
          for (int a = 0; a < 32; a++) m_ck_prior_map[taken][a] = m_ck_map[m_ck_head[6:0]][a];
          for (int a = 0; a < 32; a++) m_ck_map[m_ck_head[6:0]][a] = m_smap[a];
          m_ck_list[m_ck_head[6:0]] = m_head;
          m_ck_defined[m_ck_head[6:0]] = 1'b1;
          m_ck_head = m_ck_head + 8'd1;
          taken++;
        end
      end
    end
    m_ck_taken = taken;
    return r;
  endfunction

  function automatic void model_retire(retire_t rt);
    int pushes;
    pushes = 0;
    for (int i = 0; i < 4; i++) begin
      if (rt.valid[i] && rt.dst_valid[i]) begin
        m_cmap[field5(rt.dst, i)] = field7(rt.pdst, i);
        m_list[m_tail[6:0]] = field7(rt.old_pdst, i);
        m_tail = list_step(m_tail, 1);
        m_chead = list_step(m_chead, 1);
        pushes++;
      end
    end
    for (int i = 0; i < 4; i++) if (rt.valid[i] && rt.ckpt[i]) m_ck_tail = m_ck_tail + 8'd1;
    m_pushes += pushes;
  endfunction

  // Every physical register is committed, free or in flight, exactly once
  function automatic void check_ownership();
    int     seen [NUM_PREGS];
    byte    owner [NUM_PREGS];
    logic [7:0] p;
    int     spec_span;
    int     free_span;
    if (list_count(m_chead, m_tail) != LEN) fail($sformatf("model: committed head %02x and tail %02x are not a list apart", m_chead, m_tail));
    spec_span = list_count(m_chead, m_head);
    free_span = list_count(m_head, m_tail);
    if (spec_span < 0 || free_span < 0 || spec_span + free_span != LEN)
      fail($sformatf("model: head %02x is outside committed head %02x to tail %02x", m_head, m_chead, m_tail));
    for (int r = 0; r < NUM_PREGS; r++) begin
      seen[r] = 0;
      owner[r] = "-";
    end
    for (int a = 0; a < 32; a++) begin
      seen[m_cmap[a]]++;
      owner[m_cmap[a]] = "M";
    end
    p = m_chead;
    for (int j = 0; j < LEN; j++) begin
      seen[m_list[p[6:0]]]++;
      owner[m_list[p[6:0]]] = (j < spec_span) ? "F" : "L";
      p = list_step(p, 1);
    end
    for (int r = 0; r < NUM_PREGS; r++)
      if (seen[r] != 1) fail($sformatf("ownership: register %0d is held %0d times by the committed map and the free list", r, seen[r]));
    // live operations hold registers in flight, never free or mapped ones
    for (int i = 0; i < be_live.size(); i++) begin
      if (be_live[i].dst_valid) begin
        if (owner[be_live[i].pdst] != "F") fail($sformatf("ownership: register %0d of a live operation is %s", be_live[i].pdst, owner[be_live[i].pdst] == "M" ? "mapped" : "free"));
        owner[be_live[i].pdst] = "f";
        if (owner[be_live[i].old_pdst] == "L") fail($sformatf("ownership: old register %0d of a live operation is free", be_live[i].old_pdst));
      end
    end
  endfunction

  // Stimulus settings, changed by the tests between cycles

  int in_pct;
  int out_ready_pct;
  int shape;
  int slot_pct;
  int dst_pct;
  int branch_pct;
  int rt_pct;
  int rt_max;
  int rt_min_age;
  int rt_holes_pct;
  bit rt_exact;
  int restore_pct;
  int flush_pct;
  bit keep_offer;

  localparam int SHAPE_RANDOM = 0;
  localparam int SHAPE_FULL = 1;
  localparam int SHAPE_DSTS = 2;
  localparam int SHAPE_BRANCHES = 3;
  localparam int SHAPE_MANY_BRANCHES = 4;
  localparam int SHAPE_NO_DST = 5;

  // One-shot commands for the next driven cycle
  int         cmd_kind;
  logic [6:0] cmd_id;
  bit         cmd_retire_junk;
  bit         cmd_force_retire;
  int         cmd_in;
  int         cmd_out;
  bit         cmd_group_valid;
  group_in_t  cmd_group;
  longint     cmd_since;
  int         core_reset_left;

  // Values driven in the running cycle
  int         drv_kind;
  bit         drv_rst_n;

  function automatic group_in_t random_group(int how);
    group_in_t g;
    int        picks [4];
    int        n;
    g.slot_valid = 4'(random32());
    g.src1 = 20'(random32());
    g.src2 = 20'(random32());
    g.dst = 20'(random32());
    g.dst_valid = 4'(random32());
    g.branch = 4'(random32());
    // draw registers from a few to get in-group dependencies
    if (chance(50)) begin
      for (int i = 0; i < 4; i++) picks[i] = below(32);
      for (int i = 0; i < 4; i++) begin
        g.src1[5*i +: 5] = 5'(picks[below(4)]);
        g.src2[5*i +: 5] = 5'(picks[below(4)]);
        g.dst[5*i +: 5] = 5'(picks[below(4)]);
      end
    end
    case (how)
      SHAPE_FULL: begin
        g.slot_valid = 4'hf;
        g.dst_valid = 4'hf;
        g.branch = chance(50) ? 4'(1 << below(4)) : 4'h0;
      end
      SHAPE_DSTS: begin
        g.slot_valid = 4'hf;
        g.dst_valid = 4'h0;
        n = between(1, 4);
        while ($countones(g.dst_valid) < n) g.dst_valid[below(4)] = 1'b1;
        g.branch = chance(20) ? 4'(1 << below(4)) : 4'h0;
      end
      SHAPE_BRANCHES: begin
        g.slot_valid = 4'hf;
        g.dst_valid = 4'h0;
        g.branch = 4'h0;
        while ($countones(g.branch) < 2) g.branch[below(4)] = 1'b1;
      end
      SHAPE_MANY_BRANCHES: begin
        g.slot_valid = 4'hf;
        g.branch = chance(50) ? 4'hf : ~4'(1 << below(4));
        for (int i = 0; i < 4; i++) g.dst_valid[i] = chance(dst_pct);
      end
      SHAPE_NO_DST: begin
        for (int i = 0; i < 4; i++) g.slot_valid[i] = chance(slot_pct);
        g.dst_valid = 4'h0;
        for (int i = 0; i < 4; i++) g.branch[i] = chance(branch_pct);
      end
      default: begin
        for (int i = 0; i < 4; i++) begin
          g.slot_valid[i] = chance(slot_pct);
          g.dst_valid[i] = chance(dst_pct);
          g.branch[i] = chance(branch_pct);
        end
        if (chance(3)) g.slot_valid = 4'h0;
      end
    endcase
    return g;
  endfunction

  // Junk for idle slots
  function automatic retire_t junk_retire();
    retire_t rt;
    rt.valid = 4'h0;
    rt.dst_valid = 4'(random32());
    rt.dst = 20'(random32());
    rt.pdst = 28'(random32());
    rt.old_pdst = 28'(random32());
    rt.ckpt = 4'(random32());
    return rt;
  endfunction

  // Retire the oldest operations
  function automatic retire_t be_pick_retire(int limit, bit force_one);
    retire_t rt;
    int      eligible;
    int      count;
    int      slots [4];
    int      placed;
    bit      holes;
    op_t     op;
    rt = junk_retire();
    eligible = 0;
    while (eligible < limit && eligible < 4 && be_live[eligible].received <= cycle - rt_min_age) eligible++;
    count = (chance(rt_pct) || force_one) ? (rt_exact ? rt_max : between(1, rt_max)) : 0;
    if (count > eligible) count = eligible;
    if (force_one && count == 0 && limit > 0 && be_live.size() > 0 && be_live[0].received < cycle) count = 1;
    if (count == 0) return rt;
    holes = count < 4 && chance(rt_holes_pct);
    placed = 0;
    for (int s = 0; s < 4; s++) begin
      if (placed < count && (!holes || 4 - s <= count - placed || chance(50))) begin
        slots[placed] = s;
        placed++;
      end
    end
    if (holes && slots[count - 1] != count - 1) n_retire_holes++;
    for (int k = 0; k < count; k++) begin
      op = be_live.pop_front();
      rt.valid[slots[k]] = 1'b1;
      rt.dst_valid[slots[k]] = op.dst_valid;
      rt.dst[5*slots[k] +: 5] = op.dst;
      rt.pdst[7*slots[k] +: 7] = op.dst_valid ? op.pdst : 7'd0;
      rt.old_pdst[7*slots[k] +: 7] = op.dst_valid ? op.old_pdst : 7'd0;
      rt.ckpt[slots[k]] = op.ckpt_valid;
      if (!op.dst_valid) n_retire_nodst++;
    end
    return rt;
  endfunction

  // Drive retire, restore and flush
  task automatic drive_back_end();
    retire_t    rt;
    int         index;
    int         kind;
    logic [6:0] ids [$];
    rt = junk_retire();
    rs_valid = 1'b0;
    rs_flush = 1'b0;
    rs_ckpt = 7'(random32());
    drv_kind = RQ_NONE;
    kind = cmd_kind;
    cmd_kind = RQ_NONE;
    if (!m_known || !drv_rst_n) begin
      // requests in reset are ignored, so give them junk
      rt.valid = 4'(random32());
      rs_valid = chance(50);
      rs_flush = chance(30);
      {rt_valid, rt_dst_valid, rt_dst, rt_pdst, rt_old_pdst, rt_ckpt} = rt;
      drv_kind = RQ_JUNK;
      return;
    end
    if (kind == RQ_NONE) begin
      be_branches(ids);
      if (chance(flush_pct)) kind = chance(20) ? RQ_BOTH : RQ_FLUSH;
      else if (ids.size() > 0 && chance(restore_pct)) begin
        kind = RQ_LIVE;
        cmd_id = ids[below(ids.size())];
      end
    end
    case (kind)
      RQ_FLUSH, RQ_BOTH: begin
        rt = be_pick_retire(be_live.size(), cmd_force_retire);
        if (rt.valid != 0) n_flush_retire++;
        be_live.delete();
        be_drop_until = cycle + 1;
        rs_flush = 1'b1;
        rs_valid = (kind == RQ_BOTH);
      end
      RQ_LIVE: begin
        index = be_find_branch(cmd_id);
        if (index < 0) begin
          fail($sformatf("bench: no live branch holds checkpoint %0d", cmd_id));
          kind = RQ_NONE;
          rt = be_pick_retire(be_live.size(), cmd_force_retire);
        end else begin
          be_squash_after(index);
          be_drop_until = cycle + 1;
          rs_valid = 1'b1;
          rs_ckpt = cmd_id;
          rt = be_pick_retire(index, cmd_force_retire);
        end
      end
      RQ_VOID: begin
        rs_valid = 1'b1;
        rs_ckpt = cmd_id;
        rt = be_pick_retire(be_live.size(), cmd_force_retire);
      end
      RQ_UNSAVED: begin
        // The branch is in the group renamed now, so every operation received
        // so far is older. Its group can transfer in the next cycle.
        be_cut_cycle = cycle + 1;
        be_cut_id = cmd_id;
        rs_valid = 1'b1;
        rs_ckpt = cmd_id;
        rt = be_pick_retire(be_live.size(), cmd_force_retire);
      end
      RQ_NAMED: begin
        // The back end never received this branch. Everything it received
        // from cmd_since on is younger.
        while (be_live.size() > 0 && be_live[be_live.size() - 1].received >= cmd_since) void'(be_live.pop_back());
        be_drop_until = cycle + 1;
        rs_valid = 1'b1;
        rs_ckpt = cmd_id;
        rt = be_pick_retire(be_live.size(), cmd_force_retire);
      end
      default: begin
        rt = be_pick_retire(be_live.size(), cmd_force_retire);
      end
    endcase
    if (cmd_retire_junk) begin
      // a retire without destination or checkpoint, with every other field set
      rt = junk_retire();
      rt.valid = 4'(between(1, 15));
      rt.dst_valid = 4'h0;
      rt.ckpt = 4'h0;
      rt.pdst = rt.pdst | 28'h0204081;
      rt.old_pdst = rt.old_pdst | 28'h0204081;
    end
    cmd_retire_junk = 1'b0;
    cmd_force_retire = 1'b0;
    drv_kind = kind;
    {rt_valid, rt_dst_valid, rt_dst, rt_pdst, rt_old_pdst, rt_ckpt} = rt;
  endtask

  group_in_t offer;
  bit        offer_valid;

  task automatic drive_cycle();
    bit valid;
    // core reset
    drv_rst_n = (core_reset_left <= 0);
    if (core_reset_left > 0) core_reset_left--;
    rst_n = drv_rst_n;

    drive_back_end();

    // offer a group
    if (cmd_group_valid) begin
      offer = cmd_group;
      offer_valid = 1'b1;
      cmd_group_valid = 1'b0;
    end else if (!offer_valid || !keep_offer || chance(10)) begin
      offer = random_group(shape);
      offer_valid = 1'b1;
    end
    valid = chance(in_pct);
    if (cmd_in >= 0) valid = cmd_in[0];
    cmd_in = -1;
    rn_in_valid = valid;
    if (valid) begin
      {rn_in_slot_valid, rn_in_src1, rn_in_src2, rn_in_dst, rn_in_dst_valid, rn_in_branch} = offer;
    end else begin
      {rn_in_slot_valid, rn_in_src1, rn_in_src2, rn_in_dst, rn_in_dst_valid, rn_in_branch} = random_group(SHAPE_RANDOM);
    end
    rn_out_ready = chance(out_ready_pct);
    if (cmd_out >= 0) rn_out_ready = cmd_out[0];
    cmd_out = -1;

    rf_mode = rf_mode_next;
  endtask

  // Outputs as sampled late in the running cycle
  logic       smp_ready;
  logic       smp_valid;
  group_out_t smp_out;
  logic [511:0] smp_rd_data;
  bit         smp_in_fire;
  longint     smp_number;

  // Check the cycle and step the model
  task automatic sample_cycle();
    bit         pred_ready;
    bit         pred_valid;
    group_out_t pred_out;
    bit         in_fire;
    bit         out_fire;
    bit         rename_go;
    bit         flush_acts;
    bit         restore_taken;
    bit         discard;
    bit         apply_now;
    bit         named_own;
    int         free_now;
    logic [7:0] tail_start;
    group_in_t  taken_in;
    stage_t     entering;

    smp_ready = rn_in_ready;
    smp_valid = rn_out_valid;
    smp_out = {rn_out_slot_valid, rn_out_psrc1, rn_out_psrc2, rn_out_pdst, rn_out_old_pdst, rn_out_ckpt_valid, rn_out_ckpt};
    smp_rd_data = rd_data;
    taken_in = {rn_in_slot_valid, rn_in_src1, rn_in_src2, rn_in_dst, rn_in_dst_valid, rn_in_branch};

    pred_ready = m_known && !m_in_reset && !m_skid.valid && cycle > m_hold_until;
    pred_valid = m_known && !m_in_reset && m_r2.valid;
    pred_out = pred_valid ? m_r2.renamed : '0;
    smp_number = pred_valid ? m_r2.number : -1;

    // compare the rename ports with the model
    if (m_known) begin
      if (smp_ready !== pred_ready) fail($sformatf("rn_in_ready is %b, expected %b", smp_ready, pred_ready));
      if (smp_valid !== pred_valid) fail($sformatf("rn_out_valid is %b, expected %b", smp_valid, pred_valid));
      if (smp_out !== pred_out) report_out_mismatch(pred_out);
      if (pred_valid && !m_r2.offered) begin
        if (!m_r2.waited && cycle - m_r2.accepted > 3)
          fail($sformatf("group %0d took %0d cycles from rn_in to rn_out without a hold", m_r2.number, cycle - m_r2.accepted));
        m_r2.offered = 1'b1;
      end
    end

    in_fire = rn_in_valid && pred_ready;
    out_fire = pred_valid && rn_out_ready;
    smp_in_fire = in_fire;
    if (in_fire) offer_valid = 1'b0;
    if (rn_out_valid === 1'b1 && rn_out_ready) n_renamed_ops += $countones(rn_out_slot_valid);
    if (out_fire) n_groups_out++;
    if (pred_valid && !rn_out_ready) n_back_pressure++;

    record_snapshot(pred_ready, pred_valid);

    // hand the delivered group to the back end
    if (out_fire) be_receive(m_r2);

    if (!drv_rst_n) begin
      if (m_known && !m_in_reset) begin
        if (in_fire) n_reset_in_discard++;
        if (out_fire) n_reset_out_deliver++;
      end
      model_reset();
      be_reset();
      -> sampled;
      return;
    end
    if (!m_known) begin
      -> sampled;
      return;
    end

    // rename, when nothing holds the group
    free_now = free_count();
    rename_go = m_r0.valid && !m_in_reset && (!m_r2.valid || out_fire) && free_now >= group_dsts(m_r0.raw)
                && 128 - ckpts_in_use() >= group_ckpts(m_r0.raw);
    if (m_r0.valid && !rename_go && !m_in_reset && (!m_r2.valid || out_fire)) begin
      if (free_now < group_dsts(m_r0.raw)) begin
        n_wait_free[free_now < 4 ? free_now : 4]++;
        if (m_rt_valid && (m_rt.valid & m_rt.dst_valid) != 0 && free_now < 4) n_wait_free_push[free_now]++;
      end
      if (128 - ckpts_in_use() < group_ckpts(m_r0.raw)) begin
        n_wait_ckpt++;
        if (ckpts_in_use() == 128) n_ckpt_full++;
      end
    end
    flush_acts = m_rq_valid && m_rq_flush;
    restore_taken = m_rq_valid && !m_rq_flush && ckpt_in_use(m_rq_id);
    discard = flush_acts || restore_taken;
    apply_now = m_apply_valid && !discard;

    // A restore accepted in the cycle after a rename leaves that group's
    // checkpoint with the restore's lowest bit unsaved, so it keeps the older
    // save. A flush leaves both saved.
    named_own = 1'b0;
    for (int k = 0; k < m_ck_taken; k++) begin
      if (restore_taken && m_ck_taken_id[k][0] == m_rq_id[0]) begin
        for (int a = 0; a < 32; a++) m_ck_map[m_ck_taken_id[k]][a] = m_ck_prior_map[k][a];
        m_ck_list[m_ck_taken_id[k]] = m_ck_prior_list[k];
        m_ck_defined[m_ck_taken_id[k]] = m_ck_prior_defined[k];
        n_ckpt_unsaved++;
        if (m_ck_taken_id[k] == m_rq_id) named_own = 1'b1;
      end
    end
    m_ck_taken = 0;
    if (named_own) n_restores_unsaved++;
    if (m_rq_valid && m_rq_kind == RQ_UNSAVED && !named_own)
      fail($sformatf("bench: restore of checkpoint %0d did not name a checkpoint of the group renamed in its own cycle", m_rq_id));

    // the bench's own requests must meet the model as intended
    if (m_rq_valid && (m_rq_kind == RQ_LIVE || m_rq_kind == RQ_NAMED) && !restore_taken)
      fail($sformatf("bench: restore of live checkpoint %0d found it free", m_rq_id));
    if (m_rq_valid && m_rq_kind == RQ_VOID && restore_taken) fail($sformatf("bench: void restore of checkpoint %0d found it in use", m_rq_id));
    if (apply_now && rename_go) fail("model: a group renames in the cycle a restore applies");
    if (restore_taken) begin
      n_restores++;
      if (m_tail[7] == 1'b0 || m_pushes >= LEN) n_restore_wrapped++;
    end
    if (m_rq_valid && !m_rq_flush && !restore_taken) n_restores_void++;
    if (m_apply_valid && discard) begin
      n_restores_cancelled++;
      // keep the cancelled checkpoint, which must never show at the debug port
      m_cancel_cycle = cycle;
      for (int a = 0; a < 32; a++) m_cancel_map[a] = m_ck_map[m_apply_id][a];
      m_cancel_head = m_ck_list[m_apply_id];
    end
    if (flush_acts) n_flushes++;

    entering.valid = 1'b1;
    entering.raw = taken_in;
    entering.renamed = '0;
    entering.number = m_groups;
    entering.accepted = cycle;
    entering.waited = 1'b0;
    entering.offered = 1'b0;
    if (in_fire) m_groups++;

    if (discard) begin
      m_r0.valid = 1'b0;
      m_skid.valid = 1'b0;
      m_r2.valid = 1'b0;
      m_hold_until = cycle + 2;
    end else begin
      if (out_fire) m_r2.valid = 1'b0;
      if (rename_go) begin
        m_r2 = m_r0;
        m_r2.renamed = model_rename(m_r0.raw);
        m_r2.offered = 1'b0;
        if (group_branches(m_r0.raw) == 3) n_three_branch++;
        if (group_branches(m_r0.raw) == 4) n_four_branch++;
        if (m_skid.valid) begin
          m_r0 = m_skid;
          m_skid.valid = 1'b0;
        end else if (in_fire) m_r0 = entering;
        else m_r0.valid = 1'b0;
      end else if (m_r0.valid) begin
        m_r0.waited = 1'b1;
        if (in_fire) begin
          m_skid = entering;
          m_skid.waited = 1'b1;
        end
      end else if (in_fire) m_r0 = entering;
    end

    // retire of the previous cycle
    tail_start = m_ck_tail;
    if (m_rt_valid) model_retire(m_rt);

    // restore and flush
    if (flush_acts) begin
      for (int a = 0; a < 32; a++) m_smap[a] = m_cmap[a];
      m_head = m_chead;
      m_ck_tail = m_ck_head;
      m_apply_valid = 1'b0;
    end else if (restore_taken) begin
      m_ck_head = tail_start + 8'(7'(m_rq_id - tail_start[6:0])) + 8'd1;
      m_apply_valid = 1'b1;
      m_apply_id = m_rq_id;
    end else if (apply_now) begin
      if (!m_ck_defined[m_apply_id]) fail($sformatf("bench: restore of checkpoint %0d applies values that no earlier branch saved", m_apply_id));
      for (int a = 0; a < 32; a++) m_smap[a] = m_ck_map[m_apply_id][a];
      m_head = m_ck_list[m_apply_id];
      m_apply_valid = 1'b0;
    end

    // capture this cycle's retire and request
    m_rt_valid = (rt_valid != 4'h0);
    m_rt = {rt_valid, rt_dst_valid, rt_dst, rt_pdst, rt_old_pdst, rt_ckpt};
    m_rq_valid = rs_valid || rs_flush;
    m_rq_flush = rs_flush;
    m_rq_id = rs_ckpt;
    m_rq_kind = drv_kind;
    if (m_rq_valid) m_last_request = cycle;
    m_in_reset = 1'b0;

    check_ownership();
    -> sampled;
  endtask

  function automatic void report_out_mismatch(group_out_t want);
    string text;
    text = $sformatf("rn_out differs from the model (group %0d):", m_r2.number);
    if (smp_out.slot_valid !== want.slot_valid) text = {text, $sformatf(" slot_valid %h/%h", smp_out.slot_valid, want.slot_valid)};
    for (int i = 0; i < 4; i++) begin
      if (field7(smp_out.psrc1, i) !== field7(want.psrc1, i)) text = {text, $sformatf(" psrc1[%0d] %0d/%0d", i, field7(smp_out.psrc1, i), field7(want.psrc1, i))};
      if (field7(smp_out.psrc2, i) !== field7(want.psrc2, i)) text = {text, $sformatf(" psrc2[%0d] %0d/%0d", i, field7(smp_out.psrc2, i), field7(want.psrc2, i))};
      if (field7(smp_out.pdst, i) !== field7(want.pdst, i)) text = {text, $sformatf(" pdst[%0d] %0d/%0d", i, field7(smp_out.pdst, i), field7(want.pdst, i))};
      if (field7(smp_out.old_pdst, i) !== field7(want.old_pdst, i)) text = {text, $sformatf(" old_pdst[%0d] %0d/%0d", i, field7(smp_out.old_pdst, i), field7(want.old_pdst, i))};
      if (field7(smp_out.ckpt, i) !== field7(want.ckpt, i)) text = {text, $sformatf(" ckpt[%0d] %0d/%0d", i, field7(smp_out.ckpt, i), field7(want.ckpt, i))};
    end
    if (smp_out.ckpt_valid !== want.ckpt_valid) text = {text, $sformatf(" ckpt_valid %h/%h", smp_out.ckpt_valid, want.ckpt_valid)};
    fail({text, " (seen/expected)"});
  endfunction

  // Identification word at 0x110, from release 1.3 (interface specification,
  // "Identification word")
  localparam logic [11:0] IDENT_ADDR = 12'h110;
  localparam logic [31:0] IDENT_WORD = {16'h4D50, 8'd0, 4'd2, 4'd0};

  // Model state by clk cycle, for the debug port

  longint     snap_cycle [RING];
  bit         snap_known [RING];
  bit         snap_reset [RING];
  bit         snap_held_free [RING];
  bit         snap_cancel [RING];
  logic [6:0] snap_cancel_map [RING][32];
  logic [7:0] snap_cancel_head [RING];
  logic [3:0] snap_status [RING];
  logic [6:0] snap_smap [RING][32];
  logic [6:0] snap_cmap [RING][32];
  logic [6:0] snap_list [RING][LEN];
  logic [7:0] snap_head [RING];
  logic [7:0] snap_tail [RING];
  logic [7:0] snap_chead [RING];
  logic [7:0] snap_ck_head [RING];
  logic [7:0] snap_ck_tail [RING];

  function automatic void record_snapshot(bit ready, bit valid);
    int s;
    s = int'(cycle % RING);
    snap_cycle[s] = cycle;
    snap_known[s] = m_known;
    snap_reset[s] = m_in_reset;
    snap_held_free[s] = (cycle - m_last_request) > 6 && !m_apply_valid && cycle > m_hold_until + 2;
    snap_status[s] = {valid, ready, 1'b0, m_in_reset};
    snap_cancel[s] = (m_cancel_cycle == cycle - 1);
    for (int a = 0; a < 32; a++) begin
      snap_smap[s][a] = m_smap[a];
      snap_cmap[s][a] = m_cmap[a];
      snap_cancel_map[s][a] = m_cancel_map[a];
    end
    snap_cancel_head[s] = m_cancel_head;
    for (int j = 0; j < LEN; j++) snap_list[s][j] = m_list[j];
    snap_head[s] = m_head;
    snap_tail[s] = m_tail;
    snap_chead[s] = m_chead;
    snap_ck_head[s] = m_ck_head;
    snap_ck_tail[s] = m_ck_tail;
  endfunction

  // Expected answer to a debug read sampled at the edge that ends clk cycle c.
  // With cancelled set, the answer that the state would give if the restore
  // cancelled in cycle c-1 had been applied, for a cycle that has one.
  function automatic bit debug_expect(logic [11:0] addr, longint c, bit cancelled, output logic [1:0] resp, output logic [31:0] data,
                                      output logic [31:0] care);
    int         s;
    int         fc;
    logic [7:0] p;
    logic [7:0] head;
    logic [6:0] entry;
    s = int'(c % RING);
    resp = 2'd0;
    data = 32'd0;
    care = 32'hffffffff;
    if (snap_cycle[s] != c || !snap_known[s]) return 1'b0;
    if (cancelled && !snap_cancel[s]) return 1'b0;
    head = cancelled ? snap_cancel_head[s] : snap_head[s];
    entry = cancelled ? snap_cancel_map[s][addr[6:2]] : snap_smap[s][addr[6:2]];
    if (addr[1:0] != 2'b00) begin
      resp = 2'd2;
      return 1'b1;
    end
    if (snap_reset[s]) begin
      resp = 2'd2;
      return 1'b1;
    end
    fc = list_count(head, snap_tail[s]);
    if (addr < 12'h080) data = {25'd0, entry};
    else if (addr < 12'h100) data = {25'd0, snap_cmap[s][addr[6:2]]};
    else if (addr == 12'h100) data = {8'd0, snap_chead[s], snap_tail[s], head};
    else if (addr == 12'h104) data = {8'(snap_ck_head[s] - snap_ck_tail[s]), snap_ck_tail[s], snap_ck_head[s], 8'(fc)};
    else if (addr == 12'h108) begin
      data = {28'd0, snap_status[s]};
      if (!snap_held_free[s]) care[1] = 1'b0;
    end else if (addr == 12'h10c) begin
      p = head;
      for (int k = 0; k < 4; k++) begin
        data[8*k +: 7] = snap_list[s][p[6:0]];
        if (k >= fc) care[8*k +: 7] = 7'd0;
        p = list_step(p, 1);
      end
    end else if (addr == IDENT_ADDR) data = IDENT_WORD;
    else if (addr >= 12'h200 && int'(addr - 12'h200) < 4 * LEN) data = {25'd0, snap_list[s][int'(addr - 12'h200) / 4]};
    else resp = 2'd3;
    if (resp != 2'd0) care = 32'hffffffff;
    return 1'b1;
  endfunction

  // Debug port master

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          delay;
    int          skew;
    longint      start;
  } axi_req_t;

  localparam int AX_IDLE = 0;
  localparam int AX_AR = 1;
  localparam int AX_R = 2;
  localparam int AX_W = 3;

  axi_req_t   axi_queue [$];
  axi_req_t   ax;
  int         ax_state;
  longint     ax_start;
  longint     ax_ar_cycle;
  longint     ax_ar_clk;
  bit         ax_aw_done;
  bit         ax_w_done;
  longint     ax_both_cycle;
  bit         ax_expected;
  bit         ax_checked;
  logic [1:0] ax_resp;
  logic [31:0] ax_data;
  logic [31:0] ax_care;
  logic [11:0] ax_last_addr;
  logic [31:0] ax_last_data;
  logic [1:0]  ax_last_resp;
  logic [1:0]  ax_last_bresp;
  longint      ax_core_reset_cycle;
  bit          axi_ident_mix;
  longint      n_ident_okay;
  longint      n_ident_reset_slverr;
  int         axi_reset_left;
  bit         ax_pin_reset;
  bit         ax_reg_reset;
  bit         ax_known;
  longint     ax_first_clk;
  longint     ax_accept_due;
  bit         axi_background;
  int         axi_background_gap;
  bit         axi_background_fast;
  longint     n_axi_reads;
  longint     n_axi_writes;
  longint     n_axi_okay;
  longint     n_axi_slverr;
  longint     n_axi_decerr;
  longint     n_axi_reset_slverr;
  longint     n_axi_dropped;
  longint     n_axi_first_access;
  longint     n_axi_window;
  longint     n_axi_window_telling;

  task automatic axi_drive();
    axi_cycle++;
    ax_first_clk = cycle;
    ax_pin_reset = (axi_reset_left > 0);
    if (axi_reset_left > 0) axi_reset_left--;
    s_axi_aresetn = !ax_pin_reset;
    if (ax_pin_reset) begin
      if (ax_state != AX_IDLE) n_axi_dropped++;
      ax_state = AX_IDLE;
      {s_axi_arvalid, s_axi_rready, s_axi_awvalid, s_axi_wvalid, s_axi_bready} = 5'b0;
      s_axi_araddr = 12'(random32());
      s_axi_awaddr = 12'(random32());
      s_axi_wdata = random32();
      return;
    end
    if (ax_state == AX_IDLE && axi_queue.size() == 0 && axi_background && below(axi_background_gap + 1) == 0) axi_queue.push_back(random_read());
    if (ax_state == AX_IDLE && axi_queue.size() > 0 && cycle >= axi_queue[0].start) begin
      ax = axi_queue.pop_front();
      ax_start = axi_cycle;
      ax_expected = 1'b0;
      ax_checked = 1'b0;
      if (ax_reg_reset && ax_accept_due < 0) ax_accept_due = axi_cycle + 1;
      if (ax.write) begin
        ax_state = AX_W;
        ax_aw_done = 1'b0;
        ax_w_done = 1'b0;
        n_axi_writes++;
      end else begin
        ax_state = AX_AR;
        n_axi_reads++;
      end
    end
    s_axi_arvalid = (ax_state == AX_AR);
    s_axi_araddr = (ax_state == AX_AR) ? ax.addr : 12'(random32());
    s_axi_rready = (ax_state == AX_R) && axi_cycle >= ax_ar_cycle + 2 + ax.delay;
    s_axi_awvalid = (ax_state == AX_W) && !ax_aw_done && axi_cycle >= ax_start + (ax.skew > 0 ? ax.skew : 0);
    s_axi_wvalid = (ax_state == AX_W) && !ax_w_done && axi_cycle >= ax_start + (ax.skew < 0 ? -ax.skew : 0);
    s_axi_awaddr = s_axi_awvalid ? ax.addr : 12'(random32());
    s_axi_wdata = s_axi_wvalid ? ax.data : random32();
    s_axi_wstrb = s_axi_wvalid ? ax.strb : 4'(random32());
    s_axi_bready = (ax_state == AX_W) && ax_aw_done && ax_w_done && axi_cycle >= ax_both_cycle + 1 + ax.delay;
  endtask

  task automatic axi_sample();
    bit core_was_reset;
    int s;
    // outputs of a reset port
    if (ax_known && ax_reg_reset) begin
      if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0 || s_axi_bresp !== 2'b0
          || s_axi_rdata !== 32'd0 || s_axi_rresp !== 2'b0)
        fail($sformatf("debug port: outputs not low in debug reset (awready %b wready %b bvalid %b arready %b rvalid %b)",
                       s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
    end
    if (ax_known && !ax_reg_reset) begin
      if (s_axi_rvalid !== 1'b1 && (s_axi_rdata !== 32'd0 || s_axi_rresp !== 2'd0))
        fail($sformatf("debug port: rdata %h rresp %0d while rvalid is low", s_axi_rdata, s_axi_rresp));
      if (s_axi_bvalid !== 1'b1 && s_axi_bresp !== 2'd0) fail($sformatf("debug port: bresp %0d while bvalid is low", s_axi_bresp));
      s = int'((ax_first_clk - 1) % RING);
      core_was_reset = snap_cycle[s] == ax_first_clk - 1 && snap_known[s] && snap_reset[s];
      if (core_was_reset) ax_core_reset_cycle = axi_cycle;
      if (core_was_reset && {s_axi_arready, s_axi_awready, s_axi_wready} !== 3'b0)
        fail("debug port: a ready is high in the axi_clk cycle after an edge with the core in reset");
      if (!ax_pin_reset && ax_accept_due == axi_cycle) begin
        if (ax_state == AX_AR && s_axi_arready !== 1'b1) fail("debug port: the read in the first cycle after debug reset was not accepted");
        if (ax_state == AX_W && !(s_axi_awvalid && s_axi_awready === 1'b1) && !(s_axi_wvalid && s_axi_wready === 1'b1))
          fail("debug port: the write in the first cycle after debug reset was not accepted");
        n_axi_first_access++;
        ax_accept_due = -1;
      end
      if (!ax_pin_reset) axi_step(core_was_reset);
    end
    ax_known = 1'b1;
    ax_reg_reset = ax_pin_reset;
    if (ax_pin_reset) ax_accept_due = -1;
  endtask

  task automatic axi_step(bit core_was_reset);
    logic [1:0]  alt_resp;
    logic [31:0] alt_data;
    logic [31:0] alt_care;
    case (ax_state)
      AX_IDLE: begin
        if (s_axi_rvalid !== 1'b0 || s_axi_bvalid !== 1'b0) fail("debug port: a response with no request outstanding");
      end
      AX_AR: begin
        if (s_axi_rvalid !== 1'b0) fail("debug port: rvalid high before the read address transferred");
        if (s_axi_arready === 1'b1) begin
          ax_ar_cycle = axi_cycle;
          ax_ar_clk = ax_first_clk;
          ax_state = AX_R;
        end else if (axi_cycle - ax_start > 40 && !core_was_reset) begin
          fail($sformatf("debug port: read of %03x not accepted in 40 cycles", ax.addr));
          ax_state = AX_IDLE;
        end
      end
      AX_R: begin
        if (s_axi_arready !== 1'b0) fail("debug port: arready high while a read is outstanding");
        if (axi_cycle == ax_ar_cycle + 1) begin
          if (s_axi_rvalid !== 1'b0) fail("debug port: rvalid high one cycle after the read address");
        end else begin
          if (s_axi_rvalid !== 1'b1) fail($sformatf("debug port: rvalid low %0d cycles after the read address", axi_cycle - ax_ar_cycle));
          if (!ax_checked) begin
            // the state is sampled at the edge that ends the cycle after the address
            ax_expected = debug_expect(ax.addr, ax_ar_clk + 3, 1'b0, ax_resp, ax_data, ax_care);
            ax_checked = 1'b1;
            // count the reads that would see a cancelled restore applied
            if (ax_expected && debug_expect(ax.addr, ax_ar_clk + 3, 1'b1, alt_resp, alt_data, alt_care)) begin
              n_axi_window++;
              if (((alt_data ^ ax_data) & ax_care) != 32'd0) n_axi_window_telling++;
            end
            if (ax_expected) begin
              case (ax_resp)
                2'd0: n_axi_okay++;
                2'd2: begin
                  n_axi_slverr++;
                  if (ax.addr[1:0] == 2'b00) n_axi_reset_slverr++;
                end
                2'd3: n_axi_decerr++;
                default: ;
              endcase
              if (ax.addr == IDENT_ADDR && ax_resp == 2'd0) n_ident_okay++;
              if (ax.addr == IDENT_ADDR && ax_resp == 2'd2) n_ident_reset_slverr++;
            end
          end
          if (ax_expected && (s_axi_rresp !== ax_resp || ((s_axi_rdata ^ ax_data) & ax_care) !== 32'd0))
            fail($sformatf("debug port: read of %03x gave %0d/%08x, expected %0d/%08x (mask %08x)", ax.addr, s_axi_rresp, s_axi_rdata,
                           ax_resp, ax_data, ax_care));
          if (s_axi_rready) begin
            ax_last_addr = ax.addr;
            ax_last_data = s_axi_rdata;
            ax_last_resp = s_axi_rresp;
            ax_state = AX_IDLE;
          end
          if (axi_cycle - ax_ar_cycle > 60) begin
            fail("debug port: read data not returned");
            ax_state = AX_IDLE;
          end
        end
      end
      AX_W: begin
        if (s_axi_rvalid !== 1'b0) fail("debug port: rvalid high during a write");
        if (ax_aw_done && s_axi_awready !== 1'b0) fail("debug port: awready high again before the write response");
        if (ax_w_done && s_axi_wready !== 1'b0) fail("debug port: wready high again before the write response");
        if (ax_aw_done && ax_w_done && axi_cycle > ax_both_cycle) begin
          if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== 2'd2)
            fail($sformatf("debug port: write response bvalid %b bresp %0d, %0d cycles after the write", s_axi_bvalid, s_axi_bresp,
                           axi_cycle - ax_both_cycle));
          if (s_axi_bready) begin
            ax_last_bresp = s_axi_bresp;
            ax_state = AX_IDLE;
          end
          if (axi_cycle - ax_both_cycle > 40) ax_state = AX_IDLE;
        end else begin
          if (s_axi_bvalid !== 1'b0) fail("debug port: bvalid high before address and data both transferred");
          if (s_axi_awvalid && s_axi_awready === 1'b1) begin
            ax_aw_done = 1'b1;
          end
          if (s_axi_wvalid && s_axi_wready === 1'b1) begin
            ax_w_done = 1'b1;
          end
          if (ax_aw_done && ax_w_done) ax_both_cycle = axi_cycle;
          if (axi_cycle - ax_start > 40 && !core_was_reset) begin
            fail($sformatf("debug port: write of %03x not accepted in 40 cycles", ax.addr));
            ax_state = AX_IDLE;
          end
        end
      end
      default: ;
    endcase
  endtask

  function automatic axi_req_t read_request(logic [11:0] addr, int delay);
    axi_req_t r;
    r.write = 1'b0;
    r.addr = addr;
    r.data = 32'd0;
    r.strb = 4'hf;
    r.delay = delay;
    r.skew = 0;
    r.start = 0;
    return r;
  endfunction

  // A read whose address goes no earlier than clk cycle start
  function automatic axi_req_t pinned_read(logic [11:0] addr, longint start);
    axi_req_t r;
    r = read_request(addr, 0);
    r.start = start;
    return r;
  endfunction

  function automatic axi_req_t write_request(logic [11:0] addr, logic [31:0] data, int skew, int delay);
    axi_req_t r;
    r.write = 1'b1;
    r.addr = addr;
    r.data = data;
    r.strb = 4'(random32());
    r.delay = delay;
    r.skew = skew;
    r.start = 0;
    return r;
  endfunction

  // A read of some mapped, aligned address
  function automatic axi_req_t random_read();
    logic [11:0] addr;
    case (below(6))
      0: addr = 12'(4 * below(32));
      1: addr = 12'h080 + 12'(4 * below(32));
      2: addr = 12'h100 + 12'(4 * below(4));
      3: addr = 12'h100 + 12'(4 * below(4));
      default: addr = 12'h200 + 12'(4 * below(LEN));
    endcase
    if (axi_ident_mix && chance(25)) addr = IDENT_ADDR;
    return read_request(addr, (axi_background_fast || chance(70)) ? 0 : between(-1, 3));
  endfunction

  task automatic axi_wait();
    int guard;
    guard = 0;
    while ((axi_queue.size() > 0 || ax_state != AX_IDLE) && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 20000) fail("debug port: requests never completed");
  endtask

  task automatic axi_read(logic [11:0] addr);
    axi_queue.push_back(read_request(addr, chance(60) ? 0 : between(-1, 2)));
  endtask

  // Read pointers and some entries
  task automatic debug_spot_check(int entries);
    for (int k = 0; k < 4; k++) axi_read(12'h100 + 12'(4 * k));
    for (int k = 0; k < entries; k++) begin
      axi_read(12'(4 * below(32)));
      axi_read(12'h080 + 12'(4 * below(32)));
      axi_read(12'h200 + 12'(4 * below(LEN)));
    end
    axi_wait();
  endtask

  task automatic debug_full_check();
    for (int a = 0; a < 32; a++) axi_read(12'(4 * a));
    for (int a = 0; a < 32; a++) axi_read(12'h080 + 12'(4 * a));
    for (int k = 0; k < 4; k++) axi_read(12'h100 + 12'(4 * k));
    for (int j = 0; j < LEN; j++) axi_read(12'h200 + 12'(4 * j));
    axi_wait();
  endtask

  // Loops of the two clocks

  initial begin : core_loop
    forever begin
      @(posedge clk);
      #(quarter_ns);
      drive_cycle();
      #(2.0 * quarter_ns);
      sample_cycle();
    end
  end

  initial begin : axi_loop
    forever begin
      @(posedge axi_clk);
      #(quarter_ns);
      axi_drive();
      #(period_ns + 2.0 * quarter_ns);
      axi_sample();
    end
  end

  // Outputs come from registers, so none moves between the early and the late sample of a cycle
  logic [3:0]   early_axi;
  logic [36:0]  early_axi_data;
  logic [1:0]   early_rename;
  group_out_t   early_out;
  logic [511:0] early_rd_data;

  initial begin : output_stability
    forever begin
      @(posedge clk);
      #(quarter_ns / 2.0);
      early_axi = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_rvalid};
      early_axi_data = {s_axi_bvalid, s_axi_bresp, s_axi_rdata, s_axi_rresp};
      early_rename = {rn_in_ready, rn_out_valid};
      early_out = {rn_out_slot_valid, rn_out_psrc1, rn_out_psrc2, rn_out_pdst, rn_out_old_pdst, rn_out_ckpt_valid, rn_out_ckpt};
      early_rd_data = rd_data;
      #(3.0 * quarter_ns);
      if (m_known && ax_known) begin
        if (early_axi !== {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_rvalid}
            || early_axi_data !== {s_axi_bvalid, s_axi_bresp, s_axi_rdata, s_axi_rresp})
          fail("debug port outputs changed within a clk cycle, after the inputs did");
        if (early_rename !== {rn_in_ready, rn_out_valid}
            || early_out !== {rn_out_slot_valid, rn_out_psrc1, rn_out_psrc2, rn_out_pdst, rn_out_old_pdst, rn_out_ckpt_valid, rn_out_ckpt})
          fail("rename outputs changed within a clk cycle, after the inputs did");
        if (early_rd_data !== rd_data) fail("read data changed within a clk cycle, after the inputs did");
      end
    end
  end

  initial begin : watchdog
    #1;
    wait (cycle >= CYCLE_LIMIT);
    $display("BENCH FAIL: watchdog, test %s still running after %0d cycles", test_name, cycle);
    $finish;
  end

  // Test tasks

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic traffic(int in_percent, int out_percent, int group_shape, int retire_percent, int restore_percent, int flush_percent);
    in_pct = in_percent;
    out_ready_pct = out_percent;
    shape = group_shape;
    rt_pct = retire_percent;
    restore_pct = restore_percent;
    flush_pct = flush_percent;
  endtask

  function automatic bit model_quiet();
    return m_known && !m_in_reset && !m_r0.valid && !m_skid.valid && !m_r2.valid && !m_rt_valid && !m_rq_valid && !m_apply_valid
           && cycle > m_hold_until + 2 && cycle - m_last_request > 8 && be_live.size() == 0;
  endfunction

  // Stop new groups and retire everything in flight
  task automatic drain();
    int guard;
    in_pct = 0;
    out_ready_pct = 100;
    restore_pct = 0;
    flush_pct = 0;
    rt_pct = 100;
    rt_max = 4;
    rt_min_age = 1;
    guard = 0;
    while (!model_quiet() && guard < 3000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 3000) fail("bench: rename never drained");
  endtask

  // Wait for live branches
  task automatic wait_branches(int wanted, int limit);
    logic [6:0] ids [$];
    int guard;
    guard = 0;
    be_branches(ids);
    while (ids.size() < wanted && guard < limit) begin
      @(posedge clk);
      guard++;
      be_branches(ids);
    end
    if (ids.size() < wanted) fail($sformatf("bench: fewer than %0d live branches after %0d cycles", wanted, limit));
  endtask

  function automatic logic [6:0] pick_branch(int where);
    logic [6:0] ids [$];
    be_branches(ids);
    if (ids.size() == 0) return 7'd0;
    case (where)
      0: return ids[0];
      1: return ids[ids.size() - 1];
      default: return ids[below(ids.size())];
    endcase
  endfunction

  function automatic void settings_default();
    in_pct = 80;
    out_ready_pct = 90;
    shape = SHAPE_RANDOM;
    slot_pct = 85;
    dst_pct = 70;
    branch_pct = 20;
    rt_pct = 70;
    rt_max = 4;
    rt_min_age = 2;
    rt_holes_pct = 20;
    rt_exact = 1'b0;
    restore_pct = 0;
    flush_pct = 0;
    keep_offer = 1'b1;
  endfunction

  // Tests

  task automatic run_workload();
    longint start_cycle;
    longint start_ops;
    longint start_reads;
    longint start_writes;
    longint window;
    longint stalls;
    real    renames;
    real    reads;
    real    writes;
    note("sustained rename, read and write-back at full rate");
    rf_mode_next = 2;
    traffic(100, 100, SHAPE_FULL, 100, 0, 0);
    rt_max = 4;
    rt_min_age = 1;
    rt_holes_pct = 0;
    rt_exact = 1'b1;
    cycles(60);
    @(sampled);
    start_cycle = cycle;
    start_ops = n_renamed_ops;
    start_reads = rf_reads_done;
    start_writes = rf_writes_done;
    stalls = n_wait_free[0] + n_wait_free[1] + n_wait_free[2] + n_wait_free[3] + n_wait_free[4] + n_wait_ckpt + n_back_pressure;
    repeat (1000) @(sampled);
    window = cycle - start_cycle;
    renames = real'(n_renamed_ops - start_ops) / real'(window);
    reads = real'(rf_reads_done - start_reads) / real'(window);
    writes = real'(rf_writes_done - start_writes) / real'(window);
    note($sformatf("steady window of %0d cycles from cycle %0d", window, start_cycle));
    $display("FIGURE renames_per_cycle %0.3f", renames);
    $display("FIGURE reads_per_cycle %0.3f", reads);
    $display("FIGURE writes_per_cycle %0.3f", writes);
    if (renames < 4.0) fail($sformatf("workload renamed %0.3f operations a cycle, not four", renames));
    if (n_wait_free[0] + n_wait_free[1] + n_wait_free[2] + n_wait_free[3] + n_wait_free[4] + n_wait_ckpt + n_back_pressure != stalls)
      fail("workload: a group waited inside the steady window");
    rf_mode_next = 1;
    rt_exact = 1'b0;
    drain();
    debug_spot_check(4);
  endtask

  // Fill the checkpoint ring and hold the group that fills it in R2 for three
  // cycles, since a bank write in any but its first cycle there must leave the
  // ring's oldest entries alone. Then restore one of the two ids at the head:
  // round 0 takes head + 1, which leaves two in use so that the ring fills to
  // 128 again, and round 1 the head itself.
  task automatic full_ring_restore(int round);
    int         guard;
    logic [6:0] id;
    guard = 0;
    while (ckpts_in_use() < 127 && guard < 400) begin
      @(posedge clk);
      guard++;
    end
    out_ready_pct = 0;
    cycles(3);
    out_ready_pct = 100;
    cycles(2);
    id = m_ck_head[6:0] + 7'(1 - round);
    note($sformatf("restore of checkpoint %0d with %0d in use", id, ckpts_in_use()));
    if (ckpts_in_use() != 128) fail($sformatf("stalls: the ring filled to %0d checkpoints, not 128", ckpts_in_use()));
    cmd_kind = RQ_LIVE;
    cmd_id = id;
    cycles(20);
  endtask

  task automatic run_stalls();
    int guard;
    note("back-pressure at rn_out");
    rf_mode_next = 1;
    traffic(90, 40, SHAPE_RANDOM, 70, 2, 0);
    cycles(300);
    if (n_back_pressure < 50) fail("stalls: too little back-pressure");

    note("free-list exhaustion, zero to three entries left while retires push");
    drain();
    traffic(100, 100, SHAPE_DSTS, 0, 0, 0);
    guard = 0;
    while (free_count() > 3 && guard < 400) begin
      @(posedge clk);
      guard++;
    end
    cycles(10);
    rt_pct = 50;
    rt_max = 2;
    rt_min_age = 4;
    guard = 0;
    while ((n_wait_free_push[0] == 0 || n_wait_free_push[1] == 0 || n_wait_free_push[2] == 0 || n_wait_free_push[3] == 0) && guard < 1500) begin
      @(posedge clk);
      guard++;
      rt_max = between(1, 2);
    end
    note($sformatf("waits with free count 0..3 while pushing: %0d %0d %0d %0d", n_wait_free_push[0], n_wait_free_push[1],
                   n_wait_free_push[2], n_wait_free_push[3]));
    for (int k = 0; k < 4; k++) if (n_wait_free_push[k] == 0) fail($sformatf("stalls: no wait with %0d free entries while retires pushed", k));
    debug_spot_check(2);

    note("checkpoint exhaustion, 128 in use");
    drain();
    traffic(100, 100, SHAPE_BRANCHES, 0, 0, 0);
    guard = 0;
    while (n_ckpt_full < 20 && guard < 400) begin
      @(posedge clk);
      guard++;
    end
    if (n_ckpt_full < 20) fail("stalls: no group waited with 128 checkpoints in use");
    axi_read(12'h104);
    axi_wait();
    rt_pct = 40;
    rt_max = 1;
    rt_min_age = 1;
    cycles(150);
    rt_max = 4;

    note("restores of the two oldest checkpoints of a full ring, after a wait in R2");
    drain();
    traffic(100, 100, SHAPE_MANY_BRANCHES, 0, 0, 0);
    dst_pct = 20;
    full_ring_restore(0);
    full_ring_restore(1);

    note("groups with three and four branches");
    traffic(90, 80, SHAPE_MANY_BRANCHES, 70, 3, 0);
    dst_pct = 50;
    cycles(300);
    if (n_three_branch == 0 || n_four_branch == 0) fail("stalls: no group with three or four branches renamed");

    note("retires without destinations");
    traffic(90, 90, SHAPE_NO_DST, 80, 2, 0);
    rt_holes_pct = 50;
    cycles(150);
    traffic(90, 90, SHAPE_RANDOM, 80, 2, 0);
    dst_pct = 30;
    cycles(150);
    if (n_retire_nodst < 100) fail("stalls: too few retires without destination");
    drain();
    debug_spot_check(3);
  endtask

  // One restore at a cycle with chosen transfers around it
  task automatic restore_around(int where, bit out_at_request, bit out_next);
    wait_branches(1, 200);
    cmd_kind = RQ_LIVE;
    cmd_id = pick_branch(where);
    cmd_in = 1;
    cmd_out = out_at_request;
    @(posedge clk);
    cmd_in = 1;
    cmd_out = out_next;
    @(posedge clk);
    cmd_in = 1;
    cycles(2);
  endtask

  // Pick a map entry that a checkpoint holds apart from the speculative or the committed map
  function automatic logic [11:0] changed_entry(logic [6:0] id, bit committed);
    int changed [$];
    for (int a = 0; a < 32; a++)
      if (m_ck_map[id][a] != (committed ? m_cmap[a] : m_smap[a])) changed.push_back(a);
    if (changed.size() == 0) return 12'(4 * below(32));
    return 12'(4 * changed[below(changed.size())]);
  endfunction

  // A restore in cycle x and a second request in x+1, under back-to-back
  // debug reads. The read pinned to x samples the edge that ends x+3, the
  // only cycle in which a restore that the second request cancels could show.
  task automatic pair_under_reads(int k, int second_kind);
    logic [6:0]  ids [$];
    logic [6:0]  first;
    logic [6:0]  second;
    logic [11:0] words [3];
    longint      x;
    rt_pct = 0;
    wait_branches(2, 300);
    axi_wait();

    // restore the youngest branch, then an older one, or the other way for a void second
    be_branches(ids);
    first = (second_kind == RQ_VOID) ? ids[0] : ids[ids.size() - 1];
    second = (second_kind == RQ_VOID) ? ids[ids.size() - 1] : ids[0];
    words[0] = changed_entry(first, second_kind == RQ_FLUSH);
    words[1] = 12'h100;
    words[2] = 12'h10c;

    // queue four reads back to back, the first two pinned so that they sample the edges that end x-3 and x+3
    x = cycle + 8;
    if ((x - ax_first_clk) % 2 != 0) x++;
    axi_queue.push_back(pinned_read(words[(k + 1) % 3], x - 6));
    axi_queue.push_back(pinned_read(words[k % 3], x));
    axi_queue.push_back(read_request(words[(k + 2) % 3], 0));
    axi_queue.push_back(read_request(words[(k + 1) % 3], 0));

    while (cycle < x) @(posedge clk);
    cmd_kind = RQ_LIVE;
    cmd_id = first;
    @(posedge clk);
    cmd_kind = second_kind;
    cmd_id = second;
    rt_pct = 60;
    axi_wait();
  endtask

  // Offer one group at rn_in in the first cycle in which nothing is ahead of
  // it or holds it, and return its number
  task automatic send_group(group_in_t g, output longint number);
    int guard;
    guard = 0;
    @(posedge clk);
    while (!(m_known && !m_in_reset && !m_r0.valid && !m_skid.valid && !m_rq_valid && !m_apply_valid && cycle > m_hold_until)
           && guard < 100) begin
      @(posedge clk);
      guard++;
    end
    number = m_groups;
    cmd_group = g;
    cmd_group_valid = 1'b1;
    cmd_in = 1;
    @(sampled);
    if (!smp_in_fire) fail($sformatf("bench: group %0d did not transfer at rn_in", number));
  endtask

  // Wait for a group at rn_out and return its fields
  task automatic take_output(longint number, output group_out_t out);
    int guard;
    guard = 0;
    do begin
      @(sampled);
      guard++;
    end while (!(smp_valid === 1'b1 && smp_number == number) && guard < 100);
    if (guard >= 100) fail($sformatf("bench: group %0d never reached rn_out", number));
    out = smp_out;
  endtask

  task automatic debug_word(logic [11:0] addr, output logic [31:0] data);
    axi_wait();
    axi_queue.push_back(read_request(addr, 0));
    axi_wait();
    if (ax_last_addr !== addr || ax_last_resp !== 2'd0) fail($sformatf("bench: debug read of %03x not answered OKAY", addr));
    data = ax_last_data;
  endtask

  function automatic bit sources_are(group_out_t out, logic [6:0] first, logic [6:0] second, string what);
    if (field7(out.psrc1, 0) === first && field7(out.psrc2, 0) === second) return 1'b1;
    fail($sformatf("restore: %s read p%0d and p%0d, expected p%0d and p%0d", what, field7(out.psrc1, 0), field7(out.psrc2, 0), first,
                   second));
    return 1'b0;
  endfunction

  function automatic group_in_t one_slot(int src1, int src2, int dst, bit dst_valid);
    group_in_t g;
    g = random_group(SHAPE_RANDOM);
    g.slot_valid = 4'b0001;
    g.src1[4:0] = 5'(src1);
    g.src2[4:0] = 5'(src2);
    g.dst[4:0] = 5'(dst);
    g.dst_valid = {3'b000, dst_valid};
    g.branch = 4'b0000;
    return g;
  endfunction

  // A group that writes dst in slot 0 and has its branch in slot 1, and with
  // two branches writes dst2 in slot 2 and has the second branch in slot 3
  function automatic group_in_t branch_group(int branches, int src1, int src2, int dst, int dst2);
    group_in_t g;
    g = one_slot(src1, src2, dst, 1'b1);
    g.slot_valid = (branches == 2) ? 4'hf : 4'h3;
    g.branch = (branches == 2) ? 4'b1010 : 4'b0010;
    g.dst[14:10] = 5'(dst2);
    g.dst_valid[2] = (branches == 2);
    return g;
  endfunction

  function automatic void distinct_registers(output int regs [5]);
    int  count;
    int  pick;
    bit  fresh;
    count = 0;
    while (count < 5) begin
      pick = below(32);
      fresh = 1'b1;
      for (int j = 0; j < count; j++) if (regs[j] == pick) fresh = 1'b0;
      if (fresh) begin
        regs[count] = pick;
        count++;
      end
    end
  endfunction

  // Restore requested in the cycle in which group G is renamed, naming the
  // checkpoint that G takes first (which 0) or second (which 1). Branch E took
  // the same identifier before, and a restore of the branch ahead of E sent
  // rename back to it. E writes a and G writes b ahead of their branches, so
  // the two saves differ in both. Both the first restore and a second one,
  // made after group H has sat at rn_out, must apply E's save. The state is
  // outside the back-end rules afterwards, so the case ends with a flush.
  task automatic unsaved_restore(int branches, int which, bit odd, output bit done);
    int          regs [5];
    int          lead;
    int          start_errors;
    int          sat;
    longint      number;
    longint      g_number;
    longint      unsaved;
    logic [6:0]  lead_id;
    logic [6:0]  id;
    logic [6:0]  old_a;
    logic [6:0]  old_b;
    logic [6:0]  new_a;
    logic [6:0]  new_b;
    logic [31:0] word;
    group_in_t   g;
    group_out_t  e_out;
    group_out_t  g_out;
    group_out_t  out;
    string       text;
    done = 1'b0;
    drain();
    rt_pct = 0;
    start_errors = errors;

    // pick a, b, the second destinations and H's destination apart
    distinct_registers(regs);

    // the group ahead takes one or two checkpoints, so that G's named one has the wanted parity
    lead = ((int'(m_ck_head[6:0]) + 1 + which) % 2 == int'(odd)) ? 1 : 2;
    lead_id = m_ck_head[6:0] + 7'(lead - 1);
    g = one_slot(below(32), below(32), 0, 1'b0);
    g.slot_valid = (lead == 2) ? 4'b0011 : 4'b0001;
    g.branch = g.slot_valid;
    send_group(g, number);

    // E takes the identifiers, then rename goes back to them
    send_group(branch_group(branches, below(32), below(32), regs[0], regs[3]), number);
    take_output(number, e_out);
    @(posedge clk);
    cmd_kind = RQ_LIVE;
    cmd_id = lead_id;

    // G, with the restore requested in its rename cycle
    send_group(branch_group(branches, regs[0], regs[1], regs[1], regs[2]), g_number);
    @(posedge clk);
    if (!(m_r0.valid && m_r0.number == g_number && !m_r2.valid && !m_rq_valid && !m_apply_valid)) begin
      fail("bench: the group for the early restore is not renamed in the planned cycle");
      return;
    end
    id = m_ck_head[6:0] + 7'(which);
    cmd_kind = RQ_UNSAVED;
    cmd_id = id;
    cmd_out = 1;
    @(sampled);
    if (!(m_r2.valid && m_r2.number == g_number && m_r2.renamed.ckpt_valid[2*which+1] && field7(m_r2.renamed.ckpt, 2*which+1) == id))
      fail($sformatf("bench: checkpoint %0d was not taken in the cycle of its restore", id));
    if (!m_ck_defined[id]) fail($sformatf("bench: checkpoint %0d has no earlier save", id));

    // the restore is accepted while G transfers at rn_out
    unsaved = n_restores_unsaved;
    @(posedge clk);
    cmd_out = 1;
    @(sampled);
    if (n_restores_unsaved != unsaved + 1) fail($sformatf("bench: the restore of checkpoint %0d was not accepted for its own group", id));
    if (!(smp_valid === 1'b1 && smp_number == g_number && rn_out_ready)) fail("bench: the group did not transfer as its restore was accepted");
    g_out = smp_out;
    old_a = field7(e_out.pdst, 0);
    old_b = field7(g_out.old_pdst, 0);
    new_a = field7(g_out.psrc1, 0);
    new_b = field7(g_out.pdst, 0);
    if (old_a == new_a || old_b == new_b) fail("bench: the saves of E and G do not differ in a and b");

    // H reads a and b and sits at rn_out for three cycles
    send_group(one_slot(regs[0], regs[1], regs[4], 1'b1), number);
    out_ready_pct = 0;
    take_output(number, out);
    sat = 1;
    repeat (2) begin
      @(sampled);
      if (smp_valid === 1'b1 && smp_number == number) sat++;
    end
    out_ready_pct = 100;
    if (sat < 3) fail($sformatf("bench: H sat at rn_out for %0d cycles, not 3", sat));
    void'(sources_are(out, old_a, old_b, "the group after the first restore"));

    // the second restore of the same identifier, and K reading a and b
    @(posedge clk);
    @(posedge clk);
    cmd_kind = RQ_LIVE;
    cmd_id = id;
    send_group(one_slot(regs[0], regs[1], 0, 1'b0), number);
    take_output(number, out);
    void'(sources_are(out, old_a, old_b, "the group after the second restore"));
    text = $sformatf("%0s, checkpoint %0d (%0s): r%0d and r%0d read p%0d and p%0d after both restores (E saved p%0d and p%0d, G p%0d and p%0d)",
                     branches == 1 ? "one branch" : (which == 0 ? "first of two" : "second of two"), id, odd ? "odd" : "even",
                     regs[0], regs[1], field7(out.psrc1, 0), field7(out.psrc2, 0), old_a, old_b, new_a, new_b);
    debug_word(12'(4 * regs[0]), word);
    if (word[6:0] !== old_a) fail($sformatf("restore: speculative map entry %0d reads p%0d, expected p%0d", regs[0], word[6:0], old_a));
    debug_word(12'(4 * regs[1]), word);
    if (word[6:0] !== old_b) fail($sformatf("restore: speculative map entry %0d reads p%0d, expected p%0d", regs[1], word[6:0], old_b));

    // the first checkpoint of two is saved as usual when the second is named
    if (branches == 2 && which == 1) begin
      @(posedge clk);
      cmd_kind = RQ_LIVE;
      cmd_id = id - 7'd1;
      send_group(one_slot(regs[0], regs[1], 0, 1'b0), number);
      take_output(number, out);
      void'(sources_are(out, new_a, new_b, "the group after a restore of the other checkpoint"));
      text = {text, $sformatf(", checkpoint %0d then gives p%0d and p%0d", id - 7'd1, field7(out.psrc1, 0), field7(out.psrc2, 0))};
    end
    note(text);

    // back within the rules
    @(posedge clk);
    cmd_kind = RQ_FLUSH;
    cycles(6);
    done = (errors == start_errors);
  endtask

  // A group that writes c in slot 0, with its branches after it
  function automatic group_in_t write_then_branches(int c, int branches);
    group_in_t g;
    g = one_slot(below(32), below(32), c, 1'b1);
    g.slot_valid = (branches == 2) ? 4'b0111 : 4'b0011;
    g.branch = (branches == 2) ? 4'b0110 : 4'b0010;
    return g;
  endfunction

  // Send a group of n branches without destinations, and return its last checkpoint
  task automatic branch_only(int n, output logic [6:0] last);
    group_in_t  g;
    group_out_t out;
    longint     number;
    g = one_slot(below(32), below(32), 0, 1'b0);
    g.slot_valid = (n == 2) ? 4'b0011 : 4'b0001;
    g.branch = g.slot_valid;
    send_group(g, number);
    take_output(number, out);
    last = field7(out.ckpt, n - 1);
  endtask

  // Lead groups, the last with count checkpoints, so that the identifier
  // after them has the lowest bit next_odd
  task automatic lead_to(int count, bit next_odd, output logic [6:0] first, output logic [6:0] last);
    logic [6:0] pad;
    if ((int'(m_ck_head[6:0]) + count) % 2 != int'(next_odd)) branch_only(1, pad);
    branch_only(count, last);
    first = last - 7'(count - 1);
  endtask

  // Start from an empty pipeline with the free-list head moved on by one to
  // four registers, and pick the registers of the case
  task automatic start_case(output int regs [5]);
    group_in_t g;
    longint    number;
    drain();
    g = random_group(SHAPE_RANDOM);
    g.slot_valid = 4'hf;
    g.dst_valid = 4'(between(1, 15));
    g.branch = 4'h0;
    send_group(g, number);
    drain();
    rt_pct = 0;
    distinct_registers(regs);
  endtask

  // Send a group and make a request in its rename cycle; ready is
  // rn_out_ready in the next cycle, in which the group is first offered.
  // Returns the group, whether the request acted in that cycle and how many
  // of the group's checkpoints the model left unsaved.
  task automatic request_at_rename(group_in_t g, int kind, logic [6:0] id, bit ready, output group_out_t out, output bit acted,
                                   output int unsaved);
    longint number;
    longint actions;
    longint dropped;
    send_group(g, number);
    @(posedge clk);
    if (!(m_r0.valid && m_r0.number == number && !m_r2.valid && !m_rq_valid && !m_apply_valid))
      fail($sformatf("bench: group %0d is not renamed in the planned cycle", number));
    cmd_kind = kind;
    cmd_id = id;
    @(sampled);
    actions = n_restores + n_flushes;
    dropped = n_ckpt_unsaved;
    @(posedge clk);
    cmd_out = ready;
    @(sampled);
    if (!(smp_valid === 1'b1 && smp_number == number)) fail($sformatf("bench: group %0d is not offered after its rename", number));
    out = smp_out;
    acted = (n_restores + n_flushes == actions + 1);
    unsaved = int'(n_ckpt_unsaved - dropped);
  endtask

  // A group that reads a and b, and writes dst unless it is negative
  task automatic read_pair(int a, int b, int dst, output group_out_t out);
    longint number;
    send_group(one_slot(a, b, dst < 0 ? 0 : dst, dst >= 0), number);
    take_output(number, out);
  endtask

  task automatic debug_pair(int a, int b, logic [6:0] want_a, logic [6:0] want_b);
    logic [31:0] word;
    debug_word(12'(4 * a), word);
    if (word[6:0] !== want_a) fail($sformatf("restore: speculative map entry %0d reads p%0d, expected p%0d", a, word[6:0], want_a));
    debug_word(12'(4 * b), word);
    if (word[6:0] !== want_b) fail($sformatf("restore: speculative map entry %0d reads p%0d, expected p%0d", b, word[6:0], want_b));
  endtask

  task automatic end_case(int start_errors, output bit done);
    @(posedge clk);
    cmd_kind = RQ_FLUSH;
    cycles(6);
    done = (errors == start_errors);
  endtask

  // E takes x and is squashed, then Z takes x as a restore of the older
  // branch y is requested. With y in x's bank, x keeps E's save, otherwise it
  // takes Z's. G2, the next group to take x, has a restore of x requested as
  // it renames, and that restore shows which save x holds.
  task automatic older_restore(bit same_bank, bit odd, output bit done);
    int          regs [5];
    int          start_errors;
    int          unsaved;
    bit          acted;
    longint      number;
    longint      named;
    logic [6:0]  y;
    logic [6:0]  last;
    logic [6:0]  x;
    logic [6:0]  id;
    logic [6:0]  want_a;
    logic [6:0]  want_b;
    group_out_t  e_out;
    group_out_t  z_out;
    group_out_t  out;
    start_errors = errors;
    start_case(regs);

    // take y, and x - 1 for the same bank, then let E take x
    lead_to(same_bank ? 2 : 1, odd, y, last);
    x = last + 7'd1;
    send_group(branch_group(1, regs[0], regs[1], regs[0], 0), number);
    take_output(number, e_out);
    if (field7(e_out.ckpt, 1) != x) fail($sformatf("bench: E took checkpoint %0d, not %0d", field7(e_out.ckpt, 1), x));
    @(posedge clk);
    cmd_kind = RQ_LIVE;
    cmd_id = last;

    // rename Z as the restore of y is requested
    request_at_rename(branch_group(1, regs[0], regs[1], regs[1], 0), RQ_LIVE, y, odd, z_out, acted, unsaved);
    if (field7(z_out.ckpt, 1) != x) fail($sformatf("bench: Z took checkpoint %0d, not %0d", field7(z_out.ckpt, 1), x));
    if (!acted) fail($sformatf("bench: the restore of %0d was not accepted as Z was first offered", y));
    if (unsaved != (same_bank ? 1 : 0)) fail($sformatf("bench: the model left %0d checkpoints of Z unsaved", unsaved));
    if (field7(e_out.pdst, 0) == field7(z_out.psrc1, 0) || field7(e_out.psrc2, 0) == field7(z_out.pdst, 0))
      fail("bench: the saves of E and Z do not differ in a and b");
    want_a = same_bank ? field7(e_out.pdst, 0) : field7(z_out.psrc1, 0);
    want_b = same_bank ? field7(e_out.psrc2, 0) : field7(z_out.pdst, 0);

    // pass a group through R2 before G2, reading a and b as y saved them
    read_pair(regs[0], regs[1], -1, out);
    void'(sources_are(out, field7(e_out.psrc1, 0), field7(e_out.psrc2, 0), "the group after the restore of the older branch"));

    // rename G2 onto x, after a group that takes x - 1 or as its second checkpoint
    if (same_bank && !odd) branch_only(1, id);
    named = n_restores_unsaved;
    request_at_rename(write_then_branches(regs[2], (same_bank == odd) ? 2 : 1), RQ_UNSAVED, x, 1'b1, out, acted, unsaved);
    if (!acted || n_restores_unsaved != named + 1) fail($sformatf("bench: the restore of %0d was not accepted for G2", x));
    read_pair(regs[0], regs[1], regs[4], out);
    void'(sources_are(out, want_a, want_b, "the group after the restore in G2's rename cycle"));
    debug_pair(regs[0], regs[1], want_a, want_b);
    note($sformatf("older restore, %0s bank: Z took %0d (%0s) as %0d was restored, and a restore in G2's rename cycle maps r%0d and r%0d to p%0d and p%0d, %0s save (E p%0d and p%0d, Z p%0d and p%0d)",
                   same_bank ? "same" : "other", x, odd ? "odd" : "even", y, regs[0], regs[1], field7(out.psrc1, 0), field7(out.psrc2, 0),
                   same_bank ? "E's" : "Z's", field7(e_out.pdst, 0), field7(e_out.psrc2, 0), field7(z_out.psrc1, 0), field7(z_out.pdst, 0)));
    end_case(start_errors, done);
  endtask

  // G takes x and is held at rn_out while the restore of x, requested in its
  // rename cycle, is accepted, so it is discarded and the back end never sees
  // x. That restore and a later one apply E's save, and with two branches
  // G's first checkpoint holds G's own.
  task automatic held_restore(int branches, bit odd, output bit done);
    int          regs [5];
    int          start_errors;
    int          unsaved;
    bit          acted;
    longint      number;
    longint      named;
    longint      accepted;
    logic [6:0]  first;
    logic [6:0]  last;
    logic [6:0]  x;
    group_out_t  e_out;
    group_out_t  g_out;
    group_out_t  out;
    string       text;
    start_errors = errors;
    start_case(regs);

    // let E take x, then send rename back to it
    lead_to(branches, odd ^ (branches == 2), first, last);
    x = last + 7'(branches);
    send_group(branch_group(branches, regs[0], regs[1], regs[0], regs[2]), number);
    take_output(number, e_out);
    @(posedge clk);
    cmd_kind = RQ_LIVE;
    cmd_id = last;

    // hold G at rn_out as its restore is accepted
    named = n_restores_unsaved;
    request_at_rename(branch_group(branches, regs[0], regs[1], regs[1], regs[3]), RQ_UNSAVED, x, 1'b0, g_out, acted, unsaved);
    accepted = cycle;
    if (field7(g_out.ckpt, 2 * branches - 1) != x) fail($sformatf("bench: G took checkpoint %0d, not %0d", field7(g_out.ckpt, 2 * branches - 1), x));
    if (!acted || n_restores_unsaved != named + 1 || unsaved != 1 || rn_out_ready !== 1'b0)
      fail($sformatf("bench: the restore of %0d was not accepted with G held", x));
    if (field7(e_out.pdst, 0) == field7(g_out.psrc1, 0) || field7(e_out.psrc2, 0) == field7(g_out.pdst, 0))
      fail("bench: the saves of E and G do not differ in a and b");

    // read a and b after the first restore and after a later one
    read_pair(regs[0], regs[1], regs[4], out);
    void'(sources_are(out, field7(e_out.pdst, 0), field7(e_out.psrc2, 0), "the group after the restore of the held group"));
    @(posedge clk);
    cmd_kind = RQ_NAMED;
    cmd_id = x;
    cmd_since = accepted + 1;
    read_pair(regs[0], regs[1], -1, out);
    void'(sources_are(out, field7(e_out.pdst, 0), field7(e_out.psrc2, 0), "the group after a later restore of the held group's checkpoint"));
    debug_pair(regs[0], regs[1], field7(e_out.pdst, 0), field7(e_out.psrc2, 0));
    text = $sformatf("held group, %0s, checkpoint %0d (%0s): r%0d and r%0d map to p%0d and p%0d after both restores (E saved p%0d and p%0d, G p%0d and p%0d)",
                     branches == 2 ? "two branches" : "one branch", x, odd ? "odd" : "even", regs[0], regs[1], field7(out.psrc1, 0), field7(out.psrc2, 0),
                     field7(e_out.pdst, 0), field7(e_out.psrc2, 0), field7(g_out.psrc1, 0), field7(g_out.pdst, 0));

    // restore G's other checkpoint
    if (branches == 2) begin
      @(posedge clk);
      cmd_kind = RQ_NAMED;
      cmd_id = x - 7'd1;
      cmd_since = accepted + 1;
      read_pair(regs[0], regs[1], -1, out);
      void'(sources_are(out, field7(g_out.psrc1, 0), field7(g_out.pdst, 0), "the group after a restore of the held group's first checkpoint"));
      text = {text, $sformatf(", checkpoint %0d then gives p%0d and p%0d", x - 7'd1, field7(out.psrc1, 0), field7(out.psrc2, 0))};
    end
    note(text);
    end_case(start_errors, done);
  endtask

  // A flush acts in the cycle after G's rename, and G's checkpoints are saved
  // all the same. Once rename has handed out every other identifier, G3 takes
  // x, and a restore in its rename cycle applies G's save, not E's.
  task automatic flush_after_rename(int branches, bit odd, output bit done);
    int          regs [5];
    int          start_errors;
    int          guard;
    int          unsaved;
    bit          acted;
    longint      number;
    longint      named;
    logic [6:0]  first;
    logic [6:0]  last;
    logic [6:0]  x;
    logic [6:0]  id;
    group_out_t  e_out;
    group_out_t  g_out;
    group_out_t  out;
    start_errors = errors;
    start_case(regs);

    // let E take x, then send rename back to it
    lead_to(branches, odd ^ (branches == 2), first, last);
    x = last + 7'(branches);
    send_group(branch_group(branches, regs[0], regs[1], regs[0], regs[2]), number);
    take_output(number, e_out);
    @(posedge clk);
    cmd_kind = RQ_LIVE;
    cmd_id = last;

    // flush as G renames
    request_at_rename(branch_group(branches, regs[0], regs[1], regs[1], regs[3]), RQ_FLUSH, 0, odd, g_out, acted, unsaved);
    if (field7(g_out.ckpt, 2 * branches - 1) != x) fail($sformatf("bench: G took checkpoint %0d, not %0d", field7(g_out.ckpt, 2 * branches - 1), x));
    if (!acted || unsaved != 0) fail("bench: the flush did not act as G was first offered");
    if (field7(e_out.pdst, 0) == field7(g_out.psrc1, 0) || field7(e_out.psrc2, 0) == field7(g_out.pdst, 0))
      fail("bench: the saves of E and G do not differ in a and b");

    // hand out the other identifiers, retiring on the way
    rt_pct = 100;
    rt_min_age = 1;
    guard = 0;
    while (m_ck_head[6:0] != x && guard < 200) begin
      branch_only((7'(x - m_ck_head[6:0]) >= 7'd2) ? 2 : 1, id);
      guard++;
    end
    rt_pct = 0;
    if (m_ck_head[6:0] != x) fail($sformatf("bench: rename did not come back to checkpoint %0d", x));

    // rename G3 onto x as its restore is requested
    named = n_restores_unsaved;
    request_at_rename(write_then_branches(regs[2], 1), RQ_UNSAVED, x, 1'b1, out, acted, unsaved);
    if (!acted || n_restores_unsaved != named + 1) fail($sformatf("bench: the restore of %0d was not accepted for G3", x));
    read_pair(regs[0], regs[1], regs[4], out);
    void'(sources_are(out, field7(g_out.psrc1, 0), field7(g_out.pdst, 0), "the group after the restore in G3's rename cycle"));
    debug_pair(regs[0], regs[1], field7(g_out.psrc1, 0), field7(g_out.pdst, 0));
    note($sformatf("flush after a rename, %0s, checkpoint %0d (%0s): after %0d groups a restore in G3's rename cycle maps r%0d and r%0d to p%0d and p%0d, G's save (E saved p%0d and p%0d)",
                   branches == 2 ? "two branches" : "one branch", x, odd ? "odd" : "even", guard, regs[0], regs[1], field7(out.psrc1, 0),
                   field7(out.psrc2, 0), field7(e_out.pdst, 0), field7(e_out.psrc2, 0)));
    end_case(start_errors, done);
  endtask

  task automatic run_restore();
    logic [6:0] older;
    logic [6:0] younger;
    logic [6:0] ids [$];
    longint cancelled;
    longint voids;
    longint windows;
    longint telling;
    longint unsaved;
    int passed;
    bit done;
    int guard;
    note("restores in random traffic until the free list has wrapped");
    rf_mode_next = 1;
    traffic(90, 85, SHAPE_RANDOM, 70, 3, 0);
    branch_pct = 30;
    guard = 0;
    while ((m_pushes < 2 * LEN || n_restores < 10) && guard < 2000) begin
      @(posedge clk);
      guard++;
    end
    if (m_pushes < LEN) fail("restore: the free-list tail never wrapped");

    note("restores with transfers at rn_in and rn_out around the request");
    traffic(100, 100, SHAPE_RANDOM, 60, 0, 0);
    for (int k = 0; k < 12; k++) restore_around(k % 3, k[0], k[1]);
    if (n_restore_wrapped == 0) fail("restore: no restore after the free-list tail wrapped");

    note("back-to-back restores, older then younger, under debug reads");
    traffic(100, 100, SHAPE_RANDOM, 30, 0, 0);
    branch_pct = 40;
    voids = n_restores_void;
    for (int k = 0; k < 3; k++) pair_under_reads(k, RQ_VOID);
    if (n_restores_void - voids < 3) fail("restore: the younger restore after an older one was not void");

    note("back-to-back restores, younger then older, under debug reads");
    cancelled = n_restores_cancelled;
    windows = n_axi_window;
    telling = n_axi_window_telling;
    for (int k = 0; k < 6; k++) pair_under_reads(k, RQ_LIVE);
    note($sformatf("debug reads in the cycle after a cancelled restore: %0d, %0d of them where its checkpoint differs",
                   n_axi_window - windows, n_axi_window_telling - telling));
    if (n_restores_cancelled - cancelled < 6) fail("restore: the older restore did not cancel the younger one");
    if (n_axi_window_telling - telling < 6) fail("restore: a debug read missed the cycle after a cancelled restore");

    note("restore of a squashed branch");
    voids = n_restores_void;
    for (int k = 0; k < 3; k++) begin
      rt_pct = 0;
      wait_branches(2, 300);
      be_branches(ids);
      older = ids[0];
      younger = ids[ids.size() - 1];
      cmd_kind = RQ_LIVE;
      cmd_id = older;
      cycles(2 + k);
      cmd_kind = RQ_VOID;
      cmd_id = younger;
      rt_pct = 60;
      cycles(8);
    end
    if (n_restores_void - voids < 3) fail("restore: a restore of a squashed branch was not void");

    note("restores naming a checkpoint in the cycle that rename hands it out");
    unsaved = n_restores_unsaved;
    passed = 0;
    for (int k = 0; k < 6; k++) begin
      unsaved_restore(k < 2 ? 1 : 2, k < 4 ? 0 : 1, k[0], done);
      if (done) passed++;
    end
    for (int k = 0; k < 4; k++) begin
      older_restore(k < 2, k[0], done);
      if (done) passed++;
    end
    for (int k = 0; k < 2; k++) begin
      held_restore(k + 1, !k[0], done);
      if (done) passed++;
      flush_after_rename(2 - k, k[0], done);
      if (done) passed++;
    end
    note($sformatf("restores of an unsaved checkpoint: %0d, %0d of 14 cases as planned", n_restores_unsaved - unsaved, passed));
    if (n_restores_unsaved - unsaved != 14 || passed != 14) fail("restore: not every case of a restore in its checkpoint's rename cycle ran as planned");

    note("restores under back-pressure");
    traffic(90, 50, SHAPE_RANDOM, 60, 6, 0);
    cycles(400);
    drain();
    debug_spot_check(4);
  endtask

  task automatic run_flush();
    longint flushes;
    longint voids;
    longint windows;
    longint telling;
    note("repeated flushes with branches in flight");
    rf_mode_next = 1;
    traffic(90, 85, SHAPE_RANDOM, 60, 0, 0);
    branch_pct = 40;
    for (int k = 0; k < 12; k++) begin
      wait_branches(2, 300);
      cmd_kind = (k % 4 == 3) ? RQ_BOTH : RQ_FLUSH;
      cmd_in = 1;
      cmd_out = k[0];
      cycles(between(4, 12));
    end

    note("flush one cycle after a restore, under debug reads");
    windows = n_axi_window;
    telling = n_axi_window_telling;
    for (int k = 0; k < 3; k++) pair_under_reads(k, RQ_FLUSH);
    note($sformatf("debug reads in the cycle after a cancelled restore: %0d, %0d of them where its checkpoint differs",
                   n_axi_window - windows, n_axi_window_telling - telling));
    if (n_axi_window - windows < 3) fail("flush: a debug read missed the cycle after a restore that the flush cancelled");
    rt_pct = 60;

    note("restore one cycle after a flush");
    voids = n_restores_void;
    for (int k = 0; k < 3; k++) begin
      wait_branches(1, 300);
      cmd_id = pick_branch(2);
      cmd_kind = RQ_FLUSH;
      @(posedge clk);
      cmd_kind = RQ_VOID;
      cycles(10);
    end
    if (n_restores_void - voids < 3) fail("flush: a restore after a flush was not void");

    note("flush and restore in one cycle");
    for (int k = 0; k < 3; k++) begin
      wait_branches(1, 300);
      cmd_kind = RQ_BOTH;
      cycles(10);
    end

    note("flush with a retire in the same cycle");
    flushes = n_flush_retire;
    for (int k = 0; k < 4; k++) begin
      rt_min_age = 1;
      wait_branches(2, 300);
      cmd_kind = RQ_FLUSH;
      cmd_force_retire = 1'b1;
      cycles(10);
    end
    if (n_flush_retire - flushes < 4) fail("flush: no retire in the flush cycle");

    note("flushes in random traffic");
    traffic(90, 70, SHAPE_RANDOM, 70, 3, 2);
    cycles(300);
    drain();
    debug_spot_check(4);
  endtask

  function automatic logic [63:0] read_port(int port);
    return smp_rd_data[64*port +: 64];
  endfunction

  // Core reset in mid-traffic, checked cycle by cycle
  task automatic core_reset_case(int length, bit flush_at_k, bit r0_waits);
    longint start;
    int     rel;
    longint in_discards;
    longint out_delivers;
    string  text;
    text = $sformatf("core reset of %0d cycles", length);
    if (flush_at_k) text = {text, ", flush in its first cycle after"};
    if (r0_waits) text = {text, ", a group waiting in R0 and one entering the skid buffer"};
    note(text);
    in_discards = n_reset_in_discard;
    out_delivers = n_reset_out_deliver;
    // start where a group is on offer at rn_out and rn_in can take one
    for (int guard = 0; guard < 300; guard++) begin
      @(posedge clk);
      if (m_known && !m_in_reset && m_r2.valid && !m_skid.valid && cycle > m_hold_until && !m_rq_valid && (m_r0.valid || !r0_waits))
        break;
    end
    start = cycle;
    while (cycle <= start + length + 6) begin
      rel = int'(cycle - start);
      // transfers at both ends in cycle 0, or at rn_in alone, so that the R0 group waits and the new one goes to the skid buffer
      if (rel == 0) begin
        if (r0_waits && !m_r0.valid) fail("core reset: no group in R0 in cycle 0");
        core_reset_left = length;
        cmd_in = 1;
        cmd_out = !r0_waits;
      end
      // a group, a retire without destination and a restore or flush in cycle k
      if (rel == length) begin
        cmd_in = 1;
        cmd_retire_junk = 1'b1;
        cmd_kind = flush_at_k ? RQ_FLUSH : RQ_VOID;
        cmd_id = 7'(random32());
      end
      if (rel == length + 1) cmd_in = 1;
      @(sampled);

      // read data is zero from cycle 3 to k+2, whatever is presented
      if (rel >= 3 && rel <= length + 2) begin
        for (int n = 0; n < 8; n++)
          if (read_port(n) !== 64'd0) fail($sformatf("core reset: rd%0d_data %h in reset cycle %0d, expected zero", n, read_port(n), rel));
      end
      if (rel >= 1 && rel <= length && (smp_ready !== 1'b0 || smp_valid !== 1'b0 || smp_out !== '0))
        fail($sformatf("core reset: rename outputs not idle in reset cycle %0d", rel));
      if (rel == length + 1 && smp_ready !== 1'b1) fail("core reset: rn_in_ready low in cycle k+1");
      if (rel == length + 1 && !smp_in_fire) fail("core reset: the first group did not transfer in cycle k+1");
      if (flush_at_k && (rel == length + 2 || rel == length + 3) && smp_ready !== 1'b0)
        fail($sformatf("core reset: rn_in_ready high in cycle k+%0d after a flush in cycle k", rel - length));
      if (!flush_at_k && rel == length + 3 && smp_valid !== 1'b1) fail("core reset: the group of cycle k+1 is not offered in cycle k+3");
      @(posedge clk);
    end
    if (n_reset_in_discard == in_discards) fail("core reset: no group transferred at rn_in in cycle 0");
    if (!r0_waits && n_reset_out_deliver == out_delivers) fail("core reset: no group transferred at rn_out in cycle 0");
  endtask

  // Debug read accepted as the core enters reset
  task automatic read_into_reset(int phase, int length, logic [11:0] addr);
    longint answered;
    axi_wait();
    answered = n_axi_reset_slverr;
    @(posedge axi_clk);
    axi_queue.push_back(read_request(addr, 0));
    if (phase != 0) @(posedge clk);
    core_reset_left = length;
    axi_wait();
    if (addr[1:0] == 2'b00 && n_axi_reset_slverr == answered) fail($sformatf("debug read accepted as the core entered reset (phase %0d) was not answered SLVERR", phase));
    cycles(length + 4);
  endtask

  task automatic run_reset_core();
    // every read port and write-back port is busy in every cycle, cycle k included
    rf_mode_next = 2;
    axi_background = 1'b1;
    axi_background_gap = 0;
    axi_background_fast = 1'b1;
    traffic(100, 90, SHAPE_RANDOM, 70, 2, 0);
    cycles(150);
    core_reset_case(1, 1'b0, 1'b0);
    cycles(60);
    core_reset_case(1, 1'b0, 1'b1);
    cycles(60);
    core_reset_case(2, 1'b0, 1'b1);
    cycles(60);
    core_reset_case(4, 1'b1, 1'b0);
    cycles(60);
    traffic(100, 90, SHAPE_RANDOM, 70, 2, 1);
    cycles(40);
    core_reset_case(9, 1'b0, 1'b0);
    traffic(100, 90, SHAPE_RANDOM, 70, 2, 0);
    cycles(100);
    axi_background = 1'b0;
    note("debug reads accepted as the core enters reset");
    read_into_reset(0, 3, 12'h104);
    read_into_reset(1, 2, 12'h080 + 12'(4 * below(32)));
    note($sformatf("debug reads answered SLVERR in core reset: %0d", n_axi_reset_slverr));
    drain();
    debug_spot_check(4);
  endtask

  // A debug reset while the port is in the given state
  task automatic axi_reset_case(int what, int length);
    int guard;
    note($sformatf("debug reset of %0d axi_clk cycles, case %0d", length, what));
    case (what)
      0: axi_queue.push_back(read_request(12'h104, 0));
      1: axi_queue.push_back(read_request(12'h100, 8));
      2: axi_queue.push_back(write_request(12'h000, random32(), 6, 0));
      3: axi_queue.push_back(write_request(12'h104, random32(), 0, 8));
      default: ;
    endcase
    guard = 0;
    @(posedge axi_clk);
    while (guard < 40) begin
      if (what == 0 && ax_state == AX_R) break;
      if (what == 1 && ax_state == AX_R && axi_cycle >= ax_ar_cycle + 3) break;
      if (what == 2 && ax_state == AX_W && ax_w_done && !ax_aw_done) break;
      if (what == 3 && ax_state == AX_W && ax_aw_done && ax_w_done && axi_cycle > ax_both_cycle + 1) break;
      if (what > 3) break;
      @(posedge axi_clk);
      guard++;
    end
    if (guard >= 40) fail($sformatf("reset_axi: case %0d never reached its state", what));
    axi_reset_left = length;
    @(posedge axi_clk);
    // a read waits to go in the first cycle after the reset
    axi_queue.push_back(read_request(12'h108, 0));
    axi_queue.push_back(read_request(12'h100, 0));
    axi_wait();
  endtask

  task automatic run_reset_axi();
    longint firsts;
    rf_mode_next = 1;
    traffic(90, 80, SHAPE_RANDOM, 70, 3, 1);
    cycles(80);
    firsts = n_axi_first_access;
    for (int k = 0; k < 6; k++) begin
      axi_reset_case(k % 5, 1 + k % 3);
      cycles(between(10, 30));
    end
    axi_background = 1'b1;
    axi_background_gap = 1;
    cycles(200);
    axi_background = 1'b0;
    axi_wait();
    if (n_axi_first_access - firsts < 6) fail("reset_axi: an access in the first cycle after a debug reset was not made");
    if (n_axi_dropped == 0) fail("reset_axi: no transfer was in flight at a debug reset");
    drain();
    debug_spot_check(4);
  endtask

  task automatic run_axi();
    logic [11:0] unmapped [$];
    note("every register in a quiet state");
    rf_mode_next = 1;
    traffic(90, 85, SHAPE_RANDOM, 70, 3, 0);
    cycles(150);
    drain();
    debug_full_check();

    note("unaligned and unmapped reads");
    for (int k = 1; k < 4; k++) begin
      axi_read(12'h000 + 12'(k));
      axi_read(12'h084 + 12'(k));
      axi_read(12'h100 + 12'(k));
      axi_read(12'h10c + 12'(k));
      axi_read(12'h200 + 12'(k));
    end
    unmapped = '{12'h118, 12'h114, 12'h180, 12'h1fc, 12'(12'h200 + 4 * LEN), 12'h3fc, 12'h400, 12'h800, 12'hffc};
    foreach (unmapped[i]) axi_read(unmapped[i]);
    // unaligned wins over unmapped
    foreach (unmapped[i]) axi_read(unmapped[i] + 12'(1 + i % 3));
    axi_wait();
    if (n_axi_decerr < 9 || n_axi_slverr < 24) fail("axi: error responses not all seen");

    note("writes, refused and changing nothing");
    for (int k = 0; k < 8; k++) axi_queue.push_back(write_request(k < 4 ? 12'(4 * below(32)) : 12'h100 + 12'(4 * k), random32(), k - 4, k % 3));
    axi_queue.push_back(write_request(12'h800, random32(), 0, -1));
    axi_wait();
    debug_spot_check(6);

    note("reads in mid-traffic");
    traffic(90, 80, SHAPE_RANDOM, 70, 4, 1);
    axi_background = 1'b1;
    axi_background_gap = 0;
    cycles(500);

    note("reads across a core reset");
    axi_background_gap = 0;
    axi_background_fast = 1'b1;
    core_reset_left = 10;
    cycles(60);
    axi_background = 1'b0;
    axi_background_fast = 1'b0;
    read_into_reset(0, 6, 12'h10c);
    read_into_reset(1, 2, 12'h200 + 12'(4 * below(LEN)));
    read_into_reset(0, 4, 12'h1f0);
    read_into_reset(1, 3, 12'hffc);
    drain();
    debug_spot_check(4);
  endtask

  // Identification word

  task automatic ident_check(logic [11:0] addr, logic [1:0] resp, logic [31:0] data, string what);
    if (ax_last_addr !== addr || ax_last_resp !== resp || ax_last_data !== data)
      fail($sformatf("ident: %s: read of %03x gave %0d/%08x, expected %0d/%08x", what, addr, ax_last_resp, ax_last_data, resp, data));
  endtask

  // One read on its own, checked against the stated answer as well as the model
  task automatic ident_read(logic [11:0] addr, logic [1:0] resp, logic [31:0] data, string what);
    axi_wait();
    ax_last_addr = 'x;
    axi_queue.push_back(read_request(addr, chance(60) ? 0 : between(-1, 3)));
    axi_wait();
    ident_check(addr, resp, data, what);
  endtask

  // A debug reset with the port in the given state (as in axi_reset_case, on
  // 0x110); the first read after it is of the word and must go in the first
  // cycle in which the port can take it
  task automatic ident_axi_reset(int what, int length);
    int     guard;
    longint firsts;
    note($sformatf("debug reset of %0d axi_clk cycles, case %0d, then a read of 0x110", length, what));
    axi_wait();
    case (what)
      0: axi_queue.push_back(read_request(IDENT_ADDR, 0));
      1: axi_queue.push_back(read_request(IDENT_ADDR, 8));
      2: axi_queue.push_back(write_request(IDENT_ADDR, ~IDENT_WORD, 6, 0));
      3: axi_queue.push_back(write_request(IDENT_ADDR, random32(), 0, 8));
      default: ;
    endcase
    guard = 0;
    @(posedge axi_clk);
    while (guard < 40) begin
      if (what == 0 && ax_state == AX_R) break;
      if (what == 1 && ax_state == AX_R && axi_cycle >= ax_ar_cycle + 3) break;
      if (what == 2 && ax_state == AX_W && ax_w_done && !ax_aw_done) break;
      if (what == 3 && ax_state == AX_W && ax_aw_done && ax_w_done && axi_cycle > ax_both_cycle + 1) break;
      if (what > 3) break;
      @(posedge axi_clk);
      guard++;
    end
    if (guard >= 40) fail($sformatf("ident: debug reset case %0d never reached its state", what));
    firsts = n_axi_first_access;
    axi_reset_left = length;
    @(posedge axi_clk);
    ax_last_addr = 'x;
    axi_queue.push_back(read_request(IDENT_ADDR, 0));
    axi_wait();
    if (n_axi_first_access == firsts) fail("ident: the read of 0x110 was not made in the first cycle after the debug reset");
    ident_check(IDENT_ADDR, 2'd0, IDENT_WORD, "first read after a debug reset");
    ident_read(IDENT_ADDR, 2'd0, IDENT_WORD, "second read after a debug reset");
  endtask

  // A core reset of length clk cycles with a read of 0x110 waiting at the
  // port while it refuses; with busy, a read of 0x10C is in flight as the
  // core enters reset. The read of the word must go in the first axi_clk
  // cycle that follows an edge with the core out of reset.
  task automatic ident_core_reset(int length, bit busy);
    int     guard;
    longint start;
    string  text;
    text = $sformatf("core reset of %0d cycles", length);
    if (busy) text = {text, " with a debug read in flight"};
    note({text, ", then a read of 0x110"});
    axi_wait();
    if (busy) axi_queue.push_back(read_request(12'h10c, 4));
    @(posedge axi_clk);
    start = axi_cycle;
    core_reset_left = length;
    guard = 0;
    while (!(ax_core_reset_cycle > start) && guard < 40) begin
      @(posedge axi_clk);
      guard++;
    end
    if (guard >= 40) fail("ident: the port never refused in the core reset");
    ax_last_addr = 'x;
    axi_queue.push_back(read_request(IDENT_ADDR, between(-1, 2)));
    axi_wait();
    ident_check(IDENT_ADDR, 2'd0, IDENT_WORD, "first read after a core reset");
    if (ax_start > ax_core_reset_cycle) fail("bench: the read of 0x110 was not waiting while the port refused in the core reset");
    if (ax_ar_cycle != ax_core_reset_cycle + 1)
      fail($sformatf("ident: the read of 0x110 went in axi_clk cycle %0d, not in %0d, the first that follows an edge with the core out of reset",
                     ax_ar_cycle, ax_core_reset_cycle + 1));
    ident_read(IDENT_ADDR, 2'd0, IDENT_WORD, "second read after a core reset");
  endtask

  task automatic run_ident();
    logic [11:0] near [$];
    longint      decerrs;
    longint      okays;
    longint      writes;
    axi_req_t    request;
    note("identification word at 0x110 in a quiet state");
    rf_mode_next = 1;
    traffic(90, 85, SHAPE_RANDOM, 70, 3, 0);
    cycles(100);
    drain();
    for (int k = 0; k < 4; k++) ident_read(IDENT_ADDR, 2'd0, IDENT_WORD, "quiet");

    note("0x111 to 0x113 unaligned, 0x114 unmapped");
    for (int k = 1; k < 4; k++) ident_read(IDENT_ADDR + 12'(k), 2'd2, 32'd0, "unaligned");
    ident_read(12'h114, 2'd3, 32'd0, "unmapped");
    ident_read(IDENT_ADDR, 2'd0, IDENT_WORD, "after the error responses");

    // the mapped words beside it and the addresses one decode bit away, each followed by the word
    note("the word beside its neighbours");
    near = '{12'h100, 12'h104, 12'h108, 12'h10c, 12'h114, 12'h118, 12'h11c, 12'h130, 12'h150, 12'h190, 12'h010, 12'h090, 12'h310,
             12'h510, 12'h910};
    decerrs = n_axi_decerr;
    okays = n_ident_okay;
    foreach (near[i]) begin
      axi_read(near[i]);
      axi_read(IDENT_ADDR);
    end
    axi_wait();
    if (n_axi_decerr - decerrs != 8) fail($sformatf("ident: %0d of the 8 unmapped neighbours answered DECERR", n_axi_decerr - decerrs));
    if (n_ident_okay - okays != longint'(near.size())) fail("ident: a read of 0x110 between its neighbours was not checked");

    note("writes to 0x110, refused and changing nothing");
    writes = n_axi_writes;
    for (int k = 0; k < 6; k++) begin
      axi_wait();
      ax_last_bresp = 'x;
      request = write_request(IDENT_ADDR, k[0] ? ~IDENT_WORD : random32(), k - 3, k % 3);
      if (k == 5) request.strb = 4'hf;
      axi_queue.push_back(request);
      axi_wait();
      if (ax_last_bresp !== 2'd2) fail($sformatf("ident: a write to 0x110 was answered %0d, not SLVERR", ax_last_bresp));
      ident_read(IDENT_ADDR, 2'd0, IDENT_WORD, "after a write to 0x110");
    end
    if (n_axi_writes - writes != 6) fail("ident: the writes to 0x110 were not all made");
    debug_spot_check(3);

    note("0x110 among the reads in mid-traffic");
    okays = n_ident_okay;
    traffic(90, 80, SHAPE_RANDOM, 70, 4, 1);
    axi_ident_mix = 1'b1;
    axi_background = 1'b1;
    axi_background_gap = 0;
    cycles(400);
    axi_background = 1'b0;
    axi_wait();
    if (n_ident_okay - okays < 10) fail($sformatf("ident: only %0d reads of 0x110 in mid-traffic", n_ident_okay - okays));

    note("first read after a debug reset alone, quiet and in mid-traffic");
    drain();
    rf_mode_next = 0;
    ident_axi_reset(4, 1);
    ident_axi_reset(4, 3);
    rf_mode_next = 2;
    traffic(90, 80, SHAPE_RANDOM, 70, 3, 1);
    cycles(40);
    for (int k = 0; k < 4; k++) begin
      ident_axi_reset(k, 1 + k % 3);
      cycles(between(5, 20));
    end

    note("first read after a core reset alone, quiet and in mid-traffic");
    drain();
    rf_mode_next = 0;
    ident_core_reset(6, 1'b0);
    ident_core_reset(11, 1'b0);
    rf_mode_next = 2;
    traffic(100, 90, SHAPE_RANDOM, 70, 2, 0);
    cycles(60);
    ident_core_reset(7, 1'b0);
    cycles(30);
    ident_core_reset(16, 1'b1);
    cycles(30);
    ident_core_reset(18, 1'b1);

    note("reads of 0x110 sampled in core reset");
    axi_background = 1'b1;
    axi_background_gap = 0;
    axi_background_fast = 1'b1;
    cycles(40);
    core_reset_left = 12;
    cycles(60);
    axi_background = 1'b0;
    axi_background_fast = 1'b0;
    axi_ident_mix = 1'b0;
    for (int phase = 0; phase < 2; phase++) begin
      axi_wait();
      ax_last_addr = 'x;
      read_into_reset(phase, 3 - phase, IDENT_ADDR);
      ident_check(IDENT_ADDR, 2'd2, 32'd0, "read accepted as the core entered reset");
    end
    read_into_reset(0, 5, IDENT_ADDR + 12'd2);
    ident_read(IDENT_ADDR, 2'd0, IDENT_WORD, "after the core resets");
    note($sformatf("identification word: %0d reads answered OKAY, %0d answered SLVERR in core reset", n_ident_okay, n_ident_reset_slverr));
    if (n_ident_reset_slverr < 2) fail("ident: too few reads of 0x110 sampled in core reset");
    drain();
    debug_spot_check(4);
  endtask

  task automatic run_random();
    note($sformatf("seeded mix, seed %0d", seed));
    rf_mode_next = 1;
    for (int phase = 0; phase < 12; phase++) begin
      in_pct = between(40, 100);
      out_ready_pct = between(30, 100);
      shape = below(6);
      slot_pct = between(40, 100);
      dst_pct = between(20, 100);
      branch_pct = between(0, 50);
      rt_pct = between(20, 100);
      rt_max = between(1, 4);
      rt_min_age = between(1, 6);
      rt_holes_pct = between(0, 50);
      restore_pct = between(0, 6);
      flush_pct = below(3);
      keep_offer = chance(70);
      axi_background = chance(60);
      axi_background_gap = below(4);
      note($sformatf("phase %0d: in %0d%% out %0d%% shape %0d retire %0d%%/%0d restore %0d%% flush %0d%%", phase, in_pct, out_ready_pct,
                     shape, rt_pct, rt_max, restore_pct, flush_pct));
      cycles(between(150, 300));
      if (chance(25)) begin
        axi_reset_left = between(1, 3);
        cycles(20);
      end
      if (chance(20)) begin
        core_reset_left = between(1, 5);
        cycles(20);
      end
    end
    axi_background = 1'b0;
    axi_wait();
    drain();
    debug_spot_check(6);
  endtask

  // Register-file checker runs
  task automatic run_register_file();
    int limit;
    int mode;
    mode = 3;
    if (test_name == "rf_random") mode = 1;
    if (test_name == "rf_rate") mode = 2;
    void'($value$plusargs("rf_mode=%d", mode));
    limit = 3000;
    void'($value$plusargs("cycles=%d", limit));
    note($sformatf("register file in mode %0d", mode));
    rf_mode_next = mode;
    traffic(70, 80, SHAPE_RANDOM, 60, 2, 0);
    if (mode == 3) begin
      while (!rf_directed_done && limit > 0) begin
        @(posedge clk);
        limit--;
      end
      if (!rf_directed_done) fail("register file: directed cases did not finish");
    end else begin
      cycles(limit);
    end
    rf_mode_next = 0;
    cycles(8);
    drain();
  endtask

  // Summary and verdict

  task automatic finish_bench();
    cycles(10);
    note($sformatf("renamed ops %0d, groups %0d, restores %0d (void %0d, cancelled %0d), flushes %0d", n_renamed_ops, n_groups_out,
                   n_restores, n_restores_void, n_restores_cancelled, n_flushes));
    note($sformatf("waits: free list %0d/%0d/%0d/%0d/%0d+, checkpoints %0d (at 128: %0d), back-pressure %0d", n_wait_free[0],
                   n_wait_free[1], n_wait_free[2], n_wait_free[3], n_wait_free[4], n_wait_ckpt, n_ckpt_full, n_back_pressure));
    note($sformatf("groups with three branches %0d, four %0d, retires without destination %0d, retires with holes %0d", n_three_branch,
                   n_four_branch, n_retire_nodst, n_retire_holes));
    note($sformatf("debug reads %0d (okay %0d, slverr %0d, decerr %0d), writes %0d, dropped by reset %0d", n_axi_reads, n_axi_okay,
                   n_axi_slverr, n_axi_decerr, n_axi_writes, n_axi_dropped));
    note($sformatf("register file: %0d reads checked, %0d write-backs, %0d errors", rf_reads_done, rf_writes_done, rf_errors));
    if (rf_errors != 0) fail($sformatf("the register-file checker counted %0d errors", rf_errors));
    $display("FIGURE cycles %0d", cycle);
    if (errors != 0) $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    else $display("BENCH PASS");
    $finish;
  endtask

  initial begin : main
    // every input and bench variable starts known, since gate-level runs fill the rest at random
    errors = 0;
    seed = 1;
    test_name = "random";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = 64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'hd1b54a32d192ed03);
    if (rng == 0) rng = 1;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    {rn_in_valid, rn_in_slot_valid, rn_in_src1, rn_in_src2, rn_in_dst, rn_in_dst_valid, rn_in_branch} = '0;
    rn_out_ready = 1'b0;
    {rt_valid, rt_dst_valid, rt_dst, rt_pdst, rt_old_pdst, rt_ckpt} = '0;
    {rs_valid, rs_ckpt, rs_flush} = '0;
    {s_axi_awvalid, s_axi_awaddr, s_axi_wvalid, s_axi_wdata, s_axi_wstrb, s_axi_bready} = '0;
    {s_axi_arvalid, s_axi_araddr, s_axi_rready} = '0;
    rf_mode = 0;
    rf_mode_next = 0;
    m_known = 1'b0;
    m_in_reset = 1'b0;
    m_r0.valid = 1'b0;
    m_skid.valid = 1'b0;
    m_r2.valid = 1'b0;
    m_hold_until = -1;
    m_rt_valid = 1'b0;
    m_rq_valid = 1'b0;
    m_apply_valid = 1'b0;
    m_cancel_cycle = -100;
    m_last_request = -100;
    m_groups = 0;
    m_pushes = 0;
    be_seq = 0;
    be_reset();
    n_renamed_ops = 0;
    n_groups_out = 0;
    n_restores = 0;
    n_restores_void = 0;
    n_restores_cancelled = 0;
    n_restores_unsaved = 0;
    n_ckpt_unsaved = 0;
    n_flushes = 0;
    for (int k = 0; k < 5; k++) n_wait_free[k] = 0;
    for (int k = 0; k < 4; k++) n_wait_free_push[k] = 0;
    n_wait_ckpt = 0;
    n_ckpt_full = 0;
    n_three_branch = 0;
    n_four_branch = 0;
    n_retire_nodst = 0;
    n_retire_holes = 0;
    n_back_pressure = 0;
    n_reset_in_discard = 0;
    n_reset_out_deliver = 0;
    n_restore_wrapped = 0;
    n_flush_retire = 0;
    for (int s = 0; s < RING; s++) begin
      snap_cycle[s] = -1;
      snap_known[s] = 1'b0;
    end
    settings_default();
    cmd_kind = RQ_NONE;
    cmd_id = 7'd0;
    cmd_retire_junk = 1'b0;
    cmd_force_retire = 1'b0;
    cmd_in = -1;
    cmd_out = -1;
    cmd_group_valid = 1'b0;
    cmd_since = 0;
    core_reset_left = 8;
    drv_rst_n = 1'b0;
    drv_kind = RQ_NONE;
    offer_valid = 1'b0;
    axi_cycle = 0;
    ax_state = AX_IDLE;
    axi_reset_left = 4;
    ax_pin_reset = 1'b1;
    ax_reg_reset = 1'b1;
    ax_known = 1'b0;
    ax_accept_due = -1;
    axi_background = 1'b0;
    axi_background_gap = 0;
    axi_background_fast = 1'b0;
    n_axi_reads = 0;
    n_axi_writes = 0;
    n_axi_okay = 0;
    n_axi_slverr = 0;
    n_axi_decerr = 0;
    n_axi_reset_slverr = 0;
    n_axi_dropped = 0;
    n_axi_first_access = 0;
    n_axi_window = 0;
    n_axi_window_telling = 0;
    ax_last_bresp = 2'd0;
    ax_core_reset_cycle = -1;
    axi_ident_mix = 1'b0;
    n_ident_okay = 0;
    n_ident_reset_slverr = 0;

    $display("[0] %s: NUM_PREGS %0d, free list %0d, clk %0.3f ns, seed %0d", test_name, NUM_PREGS, LEN, period_ns, seed);
    wait (cycle >= 12);

    case (test_name)
      "workload": run_workload();
      "stalls": run_stalls();
      "restore": run_restore();
      "flush": run_flush();
      "reset_core": run_reset_core();
      "reset_axi": run_reset_axi();
      "axi": begin
        run_axi();
        run_ident();
      end
      "ident": run_ident();
      "random": run_random();
      default: begin
        if (test_name.len() > 3 && test_name.substr(0, 2) == "rf_") run_register_file();
        else fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_bench();
  end

endmodule
