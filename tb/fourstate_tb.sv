// Four-state check of the control outputs

`timescale 1ns/1ps

module fourstate_tb;

  import milo_prf_pkg::*;

  localparam int UNKNOWN_CYCLES = 2;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_FROM = UNKNOWN_CYCLES + 3;
  localparam int REPORT_LIMIT = 5;

  // Run control

  int     cycles;
  longint seed;
  longint cycle;
  int     errors;

  longint unsigned rng;

  function automatic int unsigned random32();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng[31:0] ^ rng[63:32];
  endfunction

  function automatic int below(int n);
    return n <= 1 ? 0 : int'(random32() % n);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  // Clocks: axi_clk rises at every second rising edge of clk

  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  always begin
    #0.555;
    clk = 1'b1;
    axi_clk = ~axi_clk;
    #0.556;
    clk = 1'b0;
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

  logic [RD_PORTS-1:0]  rd_en;
  logic [6:0]           rd_addr [RD_PORTS];
  logic [63:0]          rd_data [RD_PORTS];
  logic [WB_PORTS-1:0]  wb_valid;
  logic [6:0]           wb_tag [WB_PORTS];
  logic [63:0]          wb_data [WB_PORTS];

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

  milo_prf u_dut (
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
    .rd0_addr          (rd_addr[0]),
    .rd0_data          (rd_data[0]),
    .rd1_en            (rd_en[1]),
    .rd1_addr          (rd_addr[1]),
    .rd1_data          (rd_data[1]),
    .rd2_en            (rd_en[2]),
    .rd2_addr          (rd_addr[2]),
    .rd2_data          (rd_data[2]),
    .rd3_en            (rd_en[3]),
    .rd3_addr          (rd_addr[3]),
    .rd3_data          (rd_data[3]),
    .rd4_en            (rd_en[4]),
    .rd4_addr          (rd_addr[4]),
    .rd4_data          (rd_data[4]),
    .rd5_en            (rd_en[5]),
    .rd5_addr          (rd_addr[5]),
    .rd5_data          (rd_data[5]),
    .rd6_en            (rd_en[6]),
    .rd6_addr          (rd_addr[6]),
    .rd6_data          (rd_data[6]),
    .rd7_en            (rd_en[7]),
    .rd7_addr          (rd_addr[7]),
    .rd7_data          (rd_data[7]),
    .wb0_valid         (wb_valid[0]),
    .wb0_tag           (wb_tag[0]),
    .wb0_data          (wb_data[0]),
    .wb1_valid         (wb_valid[1]),
    .wb1_tag           (wb_tag[1]),
    .wb1_data          (wb_data[1]),
    .wb2_valid         (wb_valid[2]),
    .wb2_tag           (wb_tag[2]),
    .wb2_data          (wb_data[2]),
    .wb3_valid         (wb_valid[3]),
    .wb3_tag           (wb_tag[3]),
    .wb3_data          (wb_data[3]),
    .wb4_valid         (wb_valid[4]),
    .wb4_tag           (wb_tag[4]),
    .wb4_data          (wb_data[4]),
    .wb5_valid         (wb_valid[5]),
    .wb5_tag           (wb_tag[5]),
    .wb5_data          (wb_data[5]),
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

  // Control outputs

  localparam int CONTROLS = 10;

  string names [CONTROLS] = '{"rn_in_ready", "rn_out_valid", "rn_out_slot_valid", "rn_out_ckpt_valid", "s_axi_awready",
                              "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid", "scan_out"};
  int unknown [CONTROLS];
  int checked;

  function automatic bit control_unknown(int index);
    case (index)
      0: return $isunknown(rn_in_ready);
      1: return $isunknown(rn_out_valid);
      2: return $isunknown(rn_out_slot_valid);
      3: return $isunknown(rn_out_ckpt_valid);
      4: return $isunknown(s_axi_awready);
      5: return $isunknown(s_axi_wready);
      6: return $isunknown(s_axi_bvalid);
      7: return $isunknown(s_axi_arready);
      8: return $isunknown(s_axi_rvalid);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  task automatic check_controls();
    checked++;
    for (int index = 0; index < CONTROLS; index++) begin
      if (control_unknown(index)) begin
        unknown[index]++;
        if (unknown[index] <= REPORT_LIMIT) begin
          $display("fourstate_tb: cycle %0d: %s is unknown", cycle, names[index]);
        end
      end
    end
  endtask

  // Back end: groups accepted and not yet delivered, and renamed slots not yet retired

  typedef struct packed {
    logic [3:0]  slot_valid;
    logic [3:0]  dst_valid;
    logic [19:0] dst;
  } group_t;

  typedef struct packed {
    logic       dst_valid;
    logic [4:0] dst;
    logic [6:0] pdst;
    logic [6:0] old_pdst;
    logic       ckpt;
  } slot_t;

  group_t accepted [$];
  slot_t  renamed [$];
  longint flush_cycle;
  longint core_reset_at;
  longint axi_reset_at;
  int     groups_in;
  int     groups_out;
  int     slots_retired;
  int     flushes;
  int     reads;
  int     writes;
  int     axi_reads;
  int     axi_writes;
  bit     read_sent;
  bit     address_sent;
  bit     data_sent;

  // Note what transfers at the coming clk edge
  task automatic observe();
    if (rn_in_valid === 1'b1 && rn_in_ready === 1'b1) begin
      accepted.push_back('{rn_in_slot_valid, rn_in_dst_valid, rn_in_dst});
      groups_in++;
    end
    if (rn_out_valid === 1'b1 && rn_out_ready === 1'b1) begin
      group_t group;
      groups_out++;
      if (accepted.size() == 0) begin
        $display("fourstate_tb: cycle %0d: a group is delivered that the bench did not offer", cycle);
        errors++;
      end else begin
        group = accepted.pop_front();
        if (cycle != flush_cycle + 1) begin
          for (int slot = 0; slot < SLOTS; slot++) begin
            if (group.slot_valid[slot]) begin
              renamed.push_back('{group.dst_valid[slot], group.dst[5*slot +: 5], rn_out_pdst[7*slot +: 7],
                                  rn_out_old_pdst[7*slot +: 7], rn_out_ckpt_valid[slot]});
            end
          end
        end
      end
    end

    // Every group not yet delivered by the end of the cycle after a flush is discarded
    if (cycle == flush_cycle + 1 || rst_n !== 1'b1) begin
      accepted.delete();
    end
    if (rst_n !== 1'b1) begin
      renamed.delete();
    end

    // The debug port samples at the coming edge only when axi_clk rises there
    if (axi_clk === 1'b0) begin
      read_sent = s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1;
      address_sent = s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1;
      data_sent = s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1;
      axi_reads += read_sent;
      axi_writes += s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1;
    end
  endtask

  // Drive the core ports for the next cycle
  task automatic drive_core();
    int count;
    rn_in_valid = chance(70);
    rn_in_slot_valid = 'x;
    rn_in_dst_valid = 'x;
    rn_in_branch = 'x;
    rn_in_src1 = 'x;
    rn_in_src2 = 'x;
    rn_in_dst = 'x;
    if (rn_in_valid) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        rn_in_slot_valid[slot] = chance(85);
        if (rn_in_slot_valid[slot]) begin
          rn_in_dst_valid[slot] = chance(70);
          rn_in_branch[slot] = chance(20);
          rn_in_src1[5*slot +: 5] = 5'(below(32));
          rn_in_src2[5*slot +: 5] = 5'(below(32));
          rn_in_dst[5*slot +: 5] = 5'(below(32));
        end
      end
    end
    rn_out_ready = chance(80);

    // Retire the oldest renamed slots, in order
    rt_valid = '0;
    rt_dst_valid = 'x;
    rt_dst = 'x;
    rt_pdst = 'x;
    rt_old_pdst = 'x;
    rt_ckpt = 'x;
    if (rst_n === 1'b1 && cycle != flush_cycle + 1 && chance(60)) begin
      count = below(SLOTS) + 1;
      for (int slot = 0; slot < count && renamed.size() > 0; slot++) begin
        slot_t retiring = renamed.pop_front();
        rt_valid[slot] = 1'b1;
        rt_dst_valid[slot] = retiring.dst_valid;
        rt_dst[5*slot +: 5] = retiring.dst;
        rt_pdst[7*slot +: 7] = retiring.pdst;
        rt_old_pdst[7*slot +: 7] = retiring.old_pdst;
        rt_ckpt[slot] = retiring.ckpt;
        slots_retired++;
      end
    end

    // Flush now and then, and clear what it squashes
    rs_valid = 1'b0;
    rs_ckpt = 'x;
    rs_flush = rst_n === 1'b1 && cycle > flush_cycle + 4 && chance(1);
    if (rs_flush) begin
      flush_cycle = cycle;
      flushes++;
    end
    if (cycle == flush_cycle + 1) begin
      renamed.delete();
    end

    // Register file traffic
    for (int port = 0; port < RD_PORTS; port++) begin
      rd_en[port] = chance(60);
      rd_addr[port] = rd_en[port] ? 7'(below(NUM_PREGS)) : 'x;
      reads += rd_en[port];
    end
    for (int port = 0; port < WB_PORTS; port++) begin
      wb_valid[port] = chance(50);
      wb_tag[port] = wb_valid[port] ? 7'(below(NUM_PREGS)) : 'x;
      wb_data[port] = wb_valid[port] ? {random32(), random32()} : 'x;
      writes += wb_valid[port];
    end
  endtask

  // Drive the debug port after each axi_clk edge, holding each request until it transfers
  task automatic drive_axi();
    if (s_axi_aresetn !== 1'b1) begin
      s_axi_arvalid = 1'b0;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
    end
    if (s_axi_arvalid !== 1'b1 || read_sent) begin
      s_axi_arvalid = s_axi_aresetn === 1'b1 && chance(40);
      s_axi_araddr = s_axi_arvalid ? 12'(chance(80) ? 4 * below(72) : below(4096)) : 'x;
    end
    if (s_axi_awvalid !== 1'b1 || address_sent) begin
      s_axi_awvalid = s_axi_aresetn === 1'b1 && chance(10);
      s_axi_awaddr = s_axi_awvalid ? 12'(below(4096)) : 'x;
    end
    if (s_axi_wvalid !== 1'b1 || data_sent) begin
      s_axi_wvalid = s_axi_aresetn === 1'b1 && chance(10);
      s_axi_wdata = s_axi_wvalid ? random32() : 'x;
      s_axi_wstrb = s_axi_wvalid ? 4'(below(16)) : 'x;
    end
    s_axi_rready = chance(70);
    s_axi_bready = chance(70);
  endtask

  // Clock gate model of the kit, alone

  logic gate_clock = 1'b0;
  logic gate_enable;
  logic gate_scan;
  logic gated;
  int   gate_checks;
  int   gate_wrong;

  ICGx1_ASAP7_75t_R u_gate_model (
    .CLK  (gate_clock),
    .ENA  (gate_enable),
    .SE   (gate_scan),
    .GCLK (gated)
  );

  task automatic gate_expect(logic expected, string phase);
    gate_checks++;
    if (gated !== expected) begin
      gate_wrong++;
      $display("fourstate_tb: clock gate model: ENA %b SE %b %s: GCLK %b, expected %b", gate_enable, gate_scan, phase, gated, expected);
    end
  endtask

  // Open the gate in the low phase, then change the enable in the high phase, where the latch must hold
  initial begin
    gate_checks = 0;
    gate_wrong = 0;
    for (int combination = 0; combination < 8; combination++) begin
      gate_enable = combination[0];
      gate_scan = combination[1];
      #1;
      gate_expect(1'b0, "clock low");
      gate_clock = 1'b1;
      #1;
      gate_expect(combination[0] | combination[1], "clock high");
      gate_enable = combination[2];
      gate_scan = 1'b0;
      #1;
      gate_expect(combination[0] | combination[1], "enable changed while high");
      gate_clock = 1'b0;
      #1;
      gate_expect(1'b0, "clock low again");
    end
    $display("fourstate_tb: clock gate model: %0d checks, %0d wrong", gate_checks, gate_wrong);
  end

  // Run: unknown inputs, both resets, traffic with a flush now and then, each reset alone in mid-traffic

  initial begin
    cycles = 3000;
    seed = 1;
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    rng = 64'h9e37_79b9_7f4a_7c15 ^ longint'(seed);
    cycle = 0;
    errors = 0;
    checked = 0;
    flush_cycle = -10;
    core_reset_at = cycles / 2;
    axi_reset_at = cycles / 2 + 300;
    foreach (unknown[index]) begin
      unknown[index] = 0;
    end
    $display("fourstate_tb: %0d cycles, seed %0d, inputs unknown for %0d cycles, then both resets for %0d", cycles, seed,
             UNKNOWN_CYCLES, RESET_CYCLES);

    while (cycle < cycles) begin
      @(posedge clk);
      cycle++;
      #0.1;

      // Resets and scan
      if (cycle == UNKNOWN_CYCLES) begin
        rst_n = 1'b0;
        s_axi_aresetn = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
      end
      if (cycle == UNKNOWN_CYCLES + RESET_CYCLES) begin
        rst_n = 1'b1;
        s_axi_aresetn = 1'b1;
      end
      if (cycle == core_reset_at) begin
        rst_n = 1'b0;
      end
      if (cycle == core_reset_at + 5) begin
        rst_n = 1'b1;
      end
      if (cycle == axi_reset_at) begin
        s_axi_aresetn = 1'b0;
      end
      if (cycle == axi_reset_at + 6) begin
        s_axi_aresetn = 1'b1;
      end

      // Traffic from the reset on
      if (cycle >= UNKNOWN_CYCLES) begin
        drive_core();
        if (axi_clk === 1'b1) begin
          drive_axi();
        end
      end

      @(negedge clk);
      if (cycle >= CHECK_FROM) begin
        check_controls();
      end
      if (cycle >= UNKNOWN_CYCLES) begin
        observe();
      end
    end

    // Report
    for (int index = 0; index < CONTROLS; index++) begin
      $display("fourstate_tb: %-18s unknown in %0d of %0d cycles", names[index], unknown[index], checked);
    end
    $display("fourstate_tb: traffic: %0d groups in, %0d out, %0d slots retired, %0d flushes, %0d reads, %0d write-backs, %0d debug reads, %0d debug writes",
             groups_in, groups_out, slots_retired, flushes, reads, writes, axi_reads, axi_writes);
    if (groups_out == 0 || slots_retired == 0 || flushes == 0 || axi_reads == 0 || axi_writes == 0) begin
      $display("fourstate_tb: the run left some traffic out");
      errors++;
    end
    if (gate_checks != 32 || gate_wrong != 0) begin
      errors++;
    end
    if (errors == 0 && unknown.sum() == 0) begin
      $display("fourstate_tb: result PASS cycles %0d unknown 0", checked);
    end else begin
      $display("fourstate_tb: result FAIL cycles %0d unknown %0d errors %0d", checked, unknown.sum(), errors);
      $error("fourstate_tb: control outputs unknown or bench errors");
    end
    $finish;
  end

endmodule
