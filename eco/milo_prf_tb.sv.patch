--- a/tb/milo_prf_tb.sv
+++ b/tb/milo_prf_tb.sv
@@ -1137,6 +1137,11 @@
     fail({text, " (seen/expected)"});
   endfunction
 
+  // Identification word at 0x110, from release 1.3 (interface specification,
+  // "Identification word")
+  localparam logic [11:0] IDENT_ADDR = 12'h110;
+  localparam logic [31:0] IDENT_WORD = {16'h4D50, 8'd0, 4'd1, 4'd3};
+
   // Model state by clk cycle, for the debug port
 
   longint     snap_cycle [RING];
@@ -1220,7 +1225,8 @@
         if (k >= fc) care[8*k +: 7] = 7'd0;
         p = list_step(p, 1);
       end
-    end else if (addr >= 12'h200 && int'(addr - 12'h200) < 4 * LEN) data = {25'd0, snap_list[s][int'(addr - 12'h200) / 4]};
+    end else if (addr == IDENT_ADDR) data = IDENT_WORD;
+    else if (addr >= 12'h200 && int'(addr - 12'h200) < 4 * LEN) data = {25'd0, snap_list[s][int'(addr - 12'h200) / 4]};
     else resp = 2'd3;
     if (resp != 2'd0) care = 32'hffffffff;
     return 1'b1;
@@ -1260,6 +1266,11 @@
   logic [11:0] ax_last_addr;
   logic [31:0] ax_last_data;
   logic [1:0]  ax_last_resp;
+  logic [1:0]  ax_last_bresp;
+  longint      ax_core_reset_cycle;
+  bit          axi_ident_mix;
+  longint      n_ident_okay;
+  longint      n_ident_reset_slverr;
   int         axi_reset_left;
   bit         ax_pin_reset;
   bit         ax_reg_reset;
@@ -1339,6 +1350,7 @@
       if (s_axi_bvalid !== 1'b1 && s_axi_bresp !== 2'd0) fail($sformatf("debug port: bresp %0d while bvalid is low", s_axi_bresp));
       s = int'((ax_first_clk - 1) % RING);
       core_was_reset = snap_cycle[s] == ax_first_clk - 1 && snap_known[s] && snap_reset[s];
+      if (core_was_reset) ax_core_reset_cycle = axi_cycle;
       if (core_was_reset && {s_axi_arready, s_axi_awready, s_axi_wready} !== 3'b0)
         fail("debug port: a ready is high in the axi_clk cycle after an edge with the core in reset");
       if (!ax_pin_reset && ax_accept_due == axi_cycle) begin
@@ -1399,6 +1411,8 @@
                 2'd3: n_axi_decerr++;
                 default: ;
               endcase
+              if (ax.addr == IDENT_ADDR && ax_resp == 2'd0) n_ident_okay++;
+              if (ax.addr == IDENT_ADDR && ax_resp == 2'd2) n_ident_reset_slverr++;
             end
           end
           if (ax_expected && (s_axi_rresp !== ax_resp || ((s_axi_rdata ^ ax_data) & ax_care) !== 32'd0))
@@ -1424,7 +1438,10 @@
           if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== 2'd2)
             fail($sformatf("debug port: write response bvalid %b bresp %0d, %0d cycles after the write", s_axi_bvalid, s_axi_bresp,
                            axi_cycle - ax_both_cycle));
-          if (s_axi_bready) ax_state = AX_IDLE;
+          if (s_axi_bready) begin
+            ax_last_bresp = s_axi_bresp;
+            ax_state = AX_IDLE;
+          end
           if (axi_cycle - ax_both_cycle > 40) ax_state = AX_IDLE;
         end else begin
           if (s_axi_bvalid !== 1'b0) fail("debug port: bvalid high before address and data both transferred");
@@ -1487,6 +1504,7 @@
       3: addr = 12'h100 + 12'(4 * below(4));
       default: addr = 12'h200 + 12'(4 * below(LEN));
     endcase
+    if (axi_ident_mix && chance(25)) addr = IDENT_ADDR;
     return read_request(addr, (axi_background_fast || chance(70)) ? 0 : between(-1, 3));
   endfunction
 
@@ -2694,7 +2712,7 @@
       axi_read(12'h10c + 12'(k));
       axi_read(12'h200 + 12'(k));
     end
-    unmapped = '{12'h110, 12'h114, 12'h180, 12'h1fc, 12'(12'h200 + 4 * LEN), 12'h3fc, 12'h400, 12'h800, 12'hffc};
+    unmapped = '{12'h118, 12'h114, 12'h180, 12'h1fc, 12'(12'h200 + 4 * LEN), 12'h3fc, 12'h400, 12'h800, 12'hffc};
     foreach (unmapped[i]) axi_read(unmapped[i]);
     // unaligned wins over unmapped
     foreach (unmapped[i]) axi_read(unmapped[i] + 12'(1 + i % 3));
@@ -2728,6 +2746,202 @@
     debug_spot_check(4);
   endtask
 
+  // Identification word
+
+  task automatic ident_check(logic [11:0] addr, logic [1:0] resp, logic [31:0] data, string what);
+    if (ax_last_addr !== addr || ax_last_resp !== resp || ax_last_data !== data)
+      fail($sformatf("ident: %s: read of %03x gave %0d/%08x, expected %0d/%08x", what, addr, ax_last_resp, ax_last_data, resp, data));
+  endtask
+
+  // One read on its own, checked against the stated answer as well as the model
+  task automatic ident_read(logic [11:0] addr, logic [1:0] resp, logic [31:0] data, string what);
+    axi_wait();
+    ax_last_addr = 'x;
+    axi_queue.push_back(read_request(addr, chance(60) ? 0 : between(-1, 3)));
+    axi_wait();
+    ident_check(addr, resp, data, what);
+  endtask
+
+  // A debug reset with the port in the given state (as in axi_reset_case, on
+  // 0x110); the first read after it is of the word and must go in the first
+  // cycle in which the port can take it
+  task automatic ident_axi_reset(int what, int length);
+    int     guard;
+    longint firsts;
+    note($sformatf("debug reset of %0d axi_clk cycles, case %0d, then a read of 0x110", length, what));
+    axi_wait();
+    case (what)
+      0: axi_queue.push_back(read_request(IDENT_ADDR, 0));
+      1: axi_queue.push_back(read_request(IDENT_ADDR, 8));
+      2: axi_queue.push_back(write_request(IDENT_ADDR, ~IDENT_WORD, 6, 0));
+      3: axi_queue.push_back(write_request(IDENT_ADDR, random32(), 0, 8));
+      default: ;
+    endcase
+    guard = 0;
+    @(posedge axi_clk);
+    while (guard < 40) begin
+      if (what == 0 && ax_state == AX_R) break;
+      if (what == 1 && ax_state == AX_R && axi_cycle >= ax_ar_cycle + 3) break;
+      if (what == 2 && ax_state == AX_W && ax_w_done && !ax_aw_done) break;
+      if (what == 3 && ax_state == AX_W && ax_aw_done && ax_w_done && axi_cycle > ax_both_cycle + 1) break;
+      if (what > 3) break;
+      @(posedge axi_clk);
+      guard++;
+    end
+    if (guard >= 40) fail($sformatf("ident: debug reset case %0d never reached its state", what));
+    firsts = n_axi_first_access;
+    axi_reset_left = length;
+    @(posedge axi_clk);
+    ax_last_addr = 'x;
+    axi_queue.push_back(read_request(IDENT_ADDR, 0));
+    axi_wait();
+    if (n_axi_first_access == firsts) fail("ident: the read of 0x110 was not made in the first cycle after the debug reset");
+    ident_check(IDENT_ADDR, 2'd0, IDENT_WORD, "first read after a debug reset");
+    ident_read(IDENT_ADDR, 2'd0, IDENT_WORD, "second read after a debug reset");
+  endtask
+
+  // A core reset of length clk cycles with a read of 0x110 waiting at the
+  // port while it refuses; with busy, a read of 0x10C is in flight as the
+  // core enters reset. The read of the word must go in the first axi_clk
+  // cycle that follows an edge with the core out of reset.
+  task automatic ident_core_reset(int length, bit busy);
+    int     guard;
+    longint start;
+    string  text;
+    text = $sformatf("core reset of %0d cycles", length);
+    if (busy) text = {text, " with a debug read in flight"};
+    note({text, ", then a read of 0x110"});
+    axi_wait();
+    if (busy) axi_queue.push_back(read_request(12'h10c, 4));
+    @(posedge axi_clk);
+    start = axi_cycle;
+    core_reset_left = length;
+    guard = 0;
+    while (!(ax_core_reset_cycle > start) && guard < 40) begin
+      @(posedge axi_clk);
+      guard++;
+    end
+    if (guard >= 40) fail("ident: the port never refused in the core reset");
+    ax_last_addr = 'x;
+    axi_queue.push_back(read_request(IDENT_ADDR, between(-1, 2)));
+    axi_wait();
+    ident_check(IDENT_ADDR, 2'd0, IDENT_WORD, "first read after a core reset");
+    if (ax_start > ax_core_reset_cycle) fail("bench: the read of 0x110 was not waiting while the port refused in the core reset");
+    if (ax_ar_cycle != ax_core_reset_cycle + 1)
+      fail($sformatf("ident: the read of 0x110 went in axi_clk cycle %0d, not in %0d, the first that follows an edge with the core out of reset",
+                     ax_ar_cycle, ax_core_reset_cycle + 1));
+    ident_read(IDENT_ADDR, 2'd0, IDENT_WORD, "second read after a core reset");
+  endtask
+
+  task automatic run_ident();
+    logic [11:0] near [$];
+    longint      decerrs;
+    longint      okays;
+    longint      writes;
+    axi_req_t    request;
+    note("identification word at 0x110 in a quiet state");
+    rf_mode_next = 1;
+    traffic(90, 85, SHAPE_RANDOM, 70, 3, 0);
+    cycles(100);
+    drain();
+    for (int k = 0; k < 4; k++) ident_read(IDENT_ADDR, 2'd0, IDENT_WORD, "quiet");
+
+    note("0x111 to 0x113 unaligned, 0x114 unmapped");
+    for (int k = 1; k < 4; k++) ident_read(IDENT_ADDR + 12'(k), 2'd2, 32'd0, "unaligned");
+    ident_read(12'h114, 2'd3, 32'd0, "unmapped");
+    ident_read(IDENT_ADDR, 2'd0, IDENT_WORD, "after the error responses");
+
+    // the mapped words beside it and the addresses one decode bit away, each followed by the word
+    note("the word beside its neighbours");
+    near = '{12'h100, 12'h104, 12'h108, 12'h10c, 12'h114, 12'h118, 12'h11c, 12'h130, 12'h150, 12'h190, 12'h010, 12'h090, 12'h310,
+             12'h510, 12'h910};
+    decerrs = n_axi_decerr;
+    okays = n_ident_okay;
+    foreach (near[i]) begin
+      axi_read(near[i]);
+      axi_read(IDENT_ADDR);
+    end
+    axi_wait();
+    if (n_axi_decerr - decerrs != 8) fail($sformatf("ident: %0d of the 8 unmapped neighbours answered DECERR", n_axi_decerr - decerrs));
+    if (n_ident_okay - okays != longint'(near.size())) fail("ident: a read of 0x110 between its neighbours was not checked");
+
+    note("writes to 0x110, refused and changing nothing");
+    writes = n_axi_writes;
+    for (int k = 0; k < 6; k++) begin
+      axi_wait();
+      ax_last_bresp = 'x;
+      request = write_request(IDENT_ADDR, k[0] ? ~IDENT_WORD : random32(), k - 3, k % 3);
+      if (k == 5) request.strb = 4'hf;
+      axi_queue.push_back(request);
+      axi_wait();
+      if (ax_last_bresp !== 2'd2) fail($sformatf("ident: a write to 0x110 was answered %0d, not SLVERR", ax_last_bresp));
+      ident_read(IDENT_ADDR, 2'd0, IDENT_WORD, "after a write to 0x110");
+    end
+    if (n_axi_writes - writes != 6) fail("ident: the writes to 0x110 were not all made");
+    debug_spot_check(3);
+
+    note("0x110 among the reads in mid-traffic");
+    okays = n_ident_okay;
+    traffic(90, 80, SHAPE_RANDOM, 70, 4, 1);
+    axi_ident_mix = 1'b1;
+    axi_background = 1'b1;
+    axi_background_gap = 0;
+    cycles(400);
+    axi_background = 1'b0;
+    axi_wait();
+    if (n_ident_okay - okays < 10) fail($sformatf("ident: only %0d reads of 0x110 in mid-traffic", n_ident_okay - okays));
+
+    note("first read after a debug reset alone, quiet and in mid-traffic");
+    drain();
+    rf_mode_next = 0;
+    ident_axi_reset(4, 1);
+    ident_axi_reset(4, 3);
+    rf_mode_next = 2;
+    traffic(90, 80, SHAPE_RANDOM, 70, 3, 1);
+    cycles(40);
+    for (int k = 0; k < 4; k++) begin
+      ident_axi_reset(k, 1 + k % 3);
+      cycles(between(5, 20));
+    end
+
+    note("first read after a core reset alone, quiet and in mid-traffic");
+    drain();
+    rf_mode_next = 0;
+    ident_core_reset(6, 1'b0);
+    ident_core_reset(11, 1'b0);
+    rf_mode_next = 2;
+    traffic(100, 90, SHAPE_RANDOM, 70, 2, 0);
+    cycles(60);
+    ident_core_reset(7, 1'b0);
+    cycles(30);
+    ident_core_reset(16, 1'b1);
+    cycles(30);
+    ident_core_reset(18, 1'b1);
+
+    note("reads of 0x110 sampled in core reset");
+    axi_background = 1'b1;
+    axi_background_gap = 0;
+    axi_background_fast = 1'b1;
+    cycles(40);
+    core_reset_left = 12;
+    cycles(60);
+    axi_background = 1'b0;
+    axi_background_fast = 1'b0;
+    axi_ident_mix = 1'b0;
+    for (int phase = 0; phase < 2; phase++) begin
+      axi_wait();
+      ax_last_addr = 'x;
+      read_into_reset(phase, 3 - phase, IDENT_ADDR);
+      ident_check(IDENT_ADDR, 2'd2, 32'd0, "read accepted as the core entered reset");
+    end
+    read_into_reset(0, 5, IDENT_ADDR + 12'd2);
+    ident_read(IDENT_ADDR, 2'd0, IDENT_WORD, "after the core resets");
+    note($sformatf("identification word: %0d reads answered OKAY, %0d answered SLVERR in core reset", n_ident_okay, n_ident_reset_slverr));
+    if (n_ident_reset_slverr < 2) fail("ident: too few reads of 0x110 sampled in core reset");
+    drain();
+    debug_spot_check(4);
+  endtask
+
   task automatic run_random();
     note($sformatf("seeded mix, seed %0d", seed));
     rf_mode_next = 1;
@@ -2906,6 +3120,11 @@
     n_axi_first_access = 0;
     n_axi_window = 0;
     n_axi_window_telling = 0;
+    ax_last_bresp = 2'd0;
+    ax_core_reset_cycle = -1;
+    axi_ident_mix = 1'b0;
+    n_ident_okay = 0;
+    n_ident_reset_slverr = 0;
 
     $display("[0] %s: NUM_PREGS %0d, free list %0d, clk %0.3f ns, seed %0d", test_name, NUM_PREGS, LEN, period_ns, seed);
     wait (cycle >= 12);
@@ -2917,7 +3136,11 @@
       "flush": run_flush();
       "reset_core": run_reset_core();
       "reset_axi": run_reset_axi();
-      "axi": run_axi();
+      "axi": begin
+        run_axi();
+        run_ident();
+      end
+      "ident": run_ident();
       "random": run_random();
       default: begin
         if (test_name.len() > 3 && test_name.substr(0, 2) == "rf_") run_register_file();
