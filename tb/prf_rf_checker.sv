// Register file driver and checker

module prf_rf_checker
  import milo_prf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  int           mode,
  output logic [7:0]   rd_en,
  output logic [55:0]  rd_addr,
  input  logic [511:0] rd_data,
  output logic [5:0]   wb_valid,
  output logic [41:0]  wb_tag,
  output logic [383:0] wb_data,
  output longint       reads_done,
  output longint       writes_done,
  output int           errors,
  output bit           directed_done
);

  localparam int READ_LATENCY = 3;
  localparam int LATENCY_LIMIT = 4;
  localparam int HISTORY = 8;
  localparam int PLAN_MAX = 1024;
  localparam int STEP_MAX = 160;
  localparam int SHOWN_ERRORS = 40;

  localparam int MODE_IDLE = 0;
  localparam int MODE_RANDOM = 1;
  localparam int MODE_FULL = 2;
  localparam int MODE_DIRECTED = 3;

  localparam int STEP_WRITE = 0;
  localparam int STEP_READ = 1;
  localparam int STEP_HOLD = 2;

  localparam int PLAN_WAIT = 0;
  localparam int PLAN_RUN = 1;
  localparam int PLAN_DRAIN = 2;
  localparam int PLAN_DONE = 3;

  typedef logic [DATA_BITS-1:0] word_t;

  // register file model
  word_t       reg_value      [NUM_PREGS];
  bit          reg_written    [NUM_PREGS];
  bit          reg_ever       [NUM_PREGS];
  longint      reg_cycle      [NUM_PREGS];
  int          reg_port       [NUM_PREGS];
  bit [5:0]    reg_writers    [NUM_PREGS];
  longint      reg_prev_cycle [NUM_PREGS];
  int          reg_prev_port  [NUM_PREGS];

  // reads in flight, by cycle presented
  longint      read_cycle       [HISTORY];
  bit          read_known       [HISTORY];
  bit          read_in_reset    [HISTORY];
  bit [7:0]    read_en          [HISTORY];
  int          read_addr        [HISTORY][RD_PORTS];
  bit          read_defined     [HISTORY][RD_PORTS];
  bit          read_ever        [HISTORY][RD_PORTS];
  word_t       read_value       [HISTORY][RD_PORTS];
  longint      read_write_cycle [HISTORY][RD_PORTS];
  int          read_writer      [HISTORY][RD_PORTS];
  bit [5:0]    read_writer_mask [HISTORY][RD_PORTS];
  bit [5:0]    read_same_cycle  [HISTORY][RD_PORTS];

  // read data seen in the previous cycle
  word_t       seen_data [RD_PORTS];
  longint      seen_cycle;

  // mismatches waiting for a late return
  bit          probe_active [RD_PORTS];
  longint      probe_cycle  [RD_PORTS];
  word_t       probe_value  [RD_PORTS];

  // core reset tracking
  longint      cycle;
  bit          armed;
  bit          in_reset;
  bit          last_high;
  longint      reset_start;

  // traffic state
  bit [63:0]   rng_state;
  int unsigned data_serial;
  int          last_mode;
  int          recent_tag   [4][WB_PORTS];
  int          write_pointer;
  int          phase_end;
  int          read_level;
  int          write_level;
  int          window_base;
  int          window_size;

  // directed plan
  bit [5:0]    plan_wb_valid [PLAN_MAX];
  bit [5:0]    plan_wb_used  [PLAN_MAX];
  int          plan_wb_tag   [PLAN_MAX][WB_PORTS];
  word_t       plan_wb_data  [PLAN_MAX][WB_PORTS];
  bit [7:0]    plan_rd_en    [PLAN_MAX];
  bit [7:0]    plan_rd_used  [PLAN_MAX];
  int          plan_rd_addr  [PLAN_MAX][RD_PORTS];
  int          plan_length;
  int          plan_floor;
  int          plan_cases;
  int          plan_state;
  int          plan_index;
  longint      plan_drain_end;
  int          next_reg;

  int          step_count;
  int          step_kind [STEP_MAX];
  int          step_rel  [STEP_MAX];
  int          step_port [STEP_MAX];
  int          step_tag  [STEP_MAX];

  // coverage of the directed cases
  int          cov_age        [RD_PORTS][WB_PORTS][4];
  int          cov_multi      [RD_PORTS][WB_PORTS];
  int          cov_multi_age  [RD_PORTS][4];
  int          cov_multi_size [WB_PORTS+1];
  int          cov_shared     [RD_PORTS];
  int          cov_hold       [RD_PORTS];
  int          cov_b2b        [WB_PORTS][WB_PORTS];
  int          cov_b2b_read   [RD_PORTS];

  // error reporting
  task automatic report(string text);
    errors++;
    if (errors <= SHOWN_ERRORS)
      $error("rf checker: %s", text);
    else if (errors == SHOWN_ERRORS + 1)
      $error("rf checker: more than %0d errors, the rest are counted only", SHOWN_ERRORS);
  endtask

  // random numbers, the same sequence in every simulator
  function automatic int unsigned draw(int unsigned range);
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32] % range;
  endfunction

  // Make every write-back value unique: the low half is an odd multiple of a
  // serial number, so a stale or misrouted value never matches by chance.
  function automatic word_t fresh_data();
    int unsigned high = draw(32'hFFFF_FFFF);
    data_serial = data_serial + 1;
    return {high ^ rng_state[31:0], data_serial * 32'h9E37_79B1};
  endfunction

  function automatic int popcount6(bit [5:0] mask);
    int count = 0;
    for (int w = 0; w < WB_PORTS; w++)
      count += int'(mask[w]);
    return count;
  endfunction

  function automatic string age_rule(longint age, bit [5:0] writers, bit [5:0] same);
    string text;
    if (age == 1)
      text = "a write-back in s-1 is seen through the bypass";
    else
      text = "a write-back in s-2 or earlier is seen through the register file";
    if (popcount6(writers) > 1)
      text = {text, ", and of several ports with one tag the highest wins"};
    if (same != 0)
      text = {text, ", and a write-back in s itself is not seen"};
    return text;
  endfunction

  // clear the directed coverage
  function automatic void clear_coverage();
    for (int n = 0; n < RD_PORTS; n++) begin
      for (int w = 0; w < WB_PORTS; w++) begin
        for (int a = 0; a < 4; a++)
          cov_age[n][w][a] = 0;
        cov_multi[n][w] = 0;
      end
      for (int a = 0; a < 4; a++)
        cov_multi_age[n][a] = 0;
      cov_shared[n] = 0;
      cov_hold[n] = 0;
      cov_b2b_read[n] = 0;
    end
    for (int a = 0; a < WB_PORTS; a++) begin
      for (int b = 0; b < WB_PORTS; b++)
        cov_b2b[a][b] = 0;
    end
    for (int k = 0; k <= WB_PORTS; k++)
      cov_multi_size[k] = 0;
  endfunction

  // count what a checked read covers, before the cycle's writes apply
  function automatic void cover_read(int n, int addr);
    longint age = cycle - reg_cycle[addr];
    int port = reg_port[addr];
    int writers = popcount6(reg_writers[addr]);

    if (age <= 3)
      cov_age[n][port][int'(age)] += 1;
    for (int w = 0; w < WB_PORTS; w++) begin
      if (wb_valid[w] && int'(wb_tag[7*w +: 7]) == addr)
        cov_age[n][w][0] += 1;
    end

    if (writers > 1) begin
      for (int w = 0; w < WB_PORTS; w++) begin
        if (reg_writers[addr][w])
          cov_multi[n][w] += 1;
      end
      cov_multi_size[writers] += 1;
      if (age <= 3)
        cov_multi_age[n][int'(age)] += 1;
    end

    for (int m = 0; m < RD_PORTS; m++) begin
      if (m != n && rd_en[m] && int'(rd_addr[7*m +: 7]) == addr)
        begin
          cov_shared[n] += 1;
          break;
        end
    end

    if (reg_prev_cycle[addr] == reg_cycle[addr] - 1 && reg_prev_port[addr] != port && age <= 2) begin
      cov_b2b[reg_prev_port[addr]][port] += 1;
      if (age == 1)
        cov_b2b_read[n] += 1;
    end
  endfunction

  // sample the cycle that ends at this edge
  task automatic sample_edge();
    int slot = int'(cycle % HISTORY);
    bit low = (rst_n === 1'b0);
    bit high = (rst_n === 1'b1);

    // follow the core reset
    if (low)
      armed = 1;
    if (low && !in_reset) begin
      in_reset = 1;
      reset_start = cycle;
      $display("rf checker: core reset from cycle %0d", cycle);
    end
    if (high && in_reset) begin
      in_reset = 0;
      $display("rf checker: core reset released, cycle %0d is the first after it (%0d cycles low)",
               cycle, cycle - reset_start);
    end
    if (low && (plan_state == PLAN_RUN || plan_state == PLAN_DRAIN)) begin
      plan_state = PLAN_WAIT;
      $display("rf checker: directed cases restart after the core reset");
    end
    last_high = high;

    // predict the reads from the writes up to the cycle before
    read_cycle[slot] = cycle;
    read_known[slot] = armed && (low || high);
    read_in_reset[slot] = low;
    read_en[slot] = rd_en;
    for (int n = 0; n < RD_PORTS; n++) begin
      int addr = int'(rd_addr[7*n +: 7]);
      bit [5:0] same = '0;
      for (int w = 0; w < WB_PORTS; w++) begin
        if (wb_valid[w] && int'(wb_tag[7*w +: 7]) == addr)
          same[w] = 1'b1;
      end
      read_addr[slot][n] = addr;
      read_same_cycle[slot][n] = same;
      read_ever[slot][n] = addr < NUM_PREGS && reg_ever[addr];
      if (addr < NUM_PREGS && high && reg_written[addr]) begin
        read_defined[slot][n] = 1'b1;
        read_value[slot][n] = reg_value[addr];
        read_write_cycle[slot][n] = reg_cycle[addr];
        read_writer[slot][n] = reg_port[addr];
        read_writer_mask[slot][n] = reg_writers[addr];
        if (rd_en[n])
          cover_read(n, addr);
      end else begin
        read_defined[slot][n] = 1'b0;
        read_value[slot][n] = '0;
        read_write_cycle[slot][n] = -1;
        read_writer[slot][n] = -1;
        read_writer_mask[slot][n] = '0;
      end
    end

    // apply the write-backs, higher ports last so that they win
    for (int w = 0; w < WB_PORTS; w++) begin
      if (wb_valid[w] === 1'b1)
        writes_done++;
    end
    if (high) begin
      for (int w = 0; w < WB_PORTS; w++) begin
        int tag = int'(wb_tag[7*w +: 7]);
        if (wb_valid[w] && tag < NUM_PREGS) begin
          if (reg_written[tag] && reg_cycle[tag] == cycle) begin
            reg_writers[tag][w] = 1'b1;
          end else begin
            reg_prev_cycle[tag] = reg_written[tag] ? reg_cycle[tag] : -8;
            reg_prev_port[tag] = reg_port[tag];
            reg_cycle[tag] = cycle;
            reg_writers[tag] = '0;
            reg_writers[tag][w] = 1'b1;
          end
          reg_value[tag] = wb_data[64*w +: 64];
          reg_port[tag] = w;
          reg_written[tag] = 1'b1;
          reg_ever[tag] = 1'b1;
        end
      end
    end else begin
      // Registers keep their contents through a reset but are undefined until
      // written again, so forget them, and drop the write-backs of this cycle.
      for (int r = 0; r < NUM_PREGS; r++)
        reg_written[r] = 1'b0;
    end

    cycle++;
  endtask

  // check the read data of the current cycle
  task automatic check_returns();
    longint now = cycle;
    longint s = now - READ_LATENCY;
    int slot = int'((s + HISTORY) % HISTORY);
    bit have = s >= 0 && read_known[slot] && read_cycle[slot] == s;
    bit have_seen = seen_cycle == now - 1;

    for (int n = 0; n < RD_PORTS; n++) begin
      word_t data = rd_data[64*n +: 64];

      // report where a mismatched read went
      if (probe_active[n] && now == probe_cycle[n] + LATENCY_LIMIT) begin
        probe_active[n] = 1'b0;
        assert (data === probe_value[n])
          $display("rf checker: cycle %0d: the read of port %0d from cycle %0d returned in cycle %0d, latency %0d",
                   now, n, probe_cycle[n], now, LATENCY_LIMIT);
        else
          report($sformatf("cycle %0d: the read of port %0d from cycle %0d did not return within the limit of %0d cycles",
                           now, n, probe_cycle[n], LATENCY_LIMIT));
      end

      if (have) begin
        if (read_in_reset[slot]) begin
          if (read_en[slot][n])
            reads_done++;
          if (data !== '0)
            report($sformatf("cycle %0d: rd%0d_data is %h, expected 0 because rst_n was low in cycle %0d",
                             now, n, data, s));
        end else if (read_en[slot][n]) begin
          if (read_defined[slot][n]) begin
            reads_done++;
            if (data !== read_value[slot][n]) begin
              report($sformatf("cycle %0d: rd%0d_data is %h, expected %h from the read of register %0d in cycle %0d, written by wb%0d in cycle %0d (%s)",
                               now, n, data, read_value[slot][n], read_addr[slot][n], s,
                               read_writer[slot][n], read_write_cycle[slot][n],
                               age_rule(s - read_write_cycle[slot][n], read_writer_mask[slot][n], read_same_cycle[slot][n])));
              probe_active[n] = 1'b1;
              probe_cycle[n] = s;
              probe_value[n] = read_value[slot][n];
            end
          end
        end else if (have_seen) begin
          if (data !== seen_data[n])
            report($sformatf("cycle %0d: rd%0d_data changed from %h to %h with no read returning (rd%0d_en low in cycle %0d)",
                             now, n, seen_data[n], data, n, s));
          else if (read_defined[slot][n] && read_value[slot][n] !== data)
            cov_hold[n] += 1;
        end
      end

      seen_data[n] = data;
    end

    // Reads of one register in one cycle agree even where its value is
    // undefined after a reset. A register never written since power-on is
    // left out, because each read port reads its own copies of it.
    if (have && !read_in_reset[slot]) begin
      for (int n = 0; n < RD_PORTS; n++) begin
        for (int m = n + 1; m < RD_PORTS; m++) begin
          if (read_en[slot][n] && read_en[slot][m] && read_addr[slot][n] == read_addr[slot][m]
              && !read_defined[slot][n] && read_ever[slot][n]
              && rd_data[64*n +: 64] !== rd_data[64*m +: 64])
            report($sformatf("cycle %0d: register %0d, undefined since the reset, read in cycle %0d gives %h on rd%0d_data and %h on rd%0d_data",
                             now, read_addr[slot][n], s, rd_data[64*n +: 64], n, rd_data[64*m +: 64], m));
        end
      end
    end
    seen_cycle = now;
  endtask

  // recent write-back tags for the traffic modes
  function automatic void shift_recent();
    for (int age = 3; age > 0; age--) begin
      for (int w = 0; w < WB_PORTS; w++)
        recent_tag[age][w] = recent_tag[age-1][w];
    end
  endfunction

  function automatic int random_reg();
    return int'(draw(NUM_PREGS));
  endfunction

  // pick a read address near the write-backs in flight
  function automatic int near_reg(int n, int window);
    int choice = int'(draw(16));
    if (choice < 2)
      return recent_tag[0][draw(WB_PORTS)];
    if (choice < 6)
      return recent_tag[1][draw(WB_PORTS)];
    if (choice < 8)
      return recent_tag[2][draw(WB_PORTS)];
    if (choice < 9)
      return recent_tag[3][draw(WB_PORTS)];
    if (choice < 11 && n > 0)
      return int'(rd_addr[7*draw(n) +: 7]);
    return (window_base + int'(draw(window))) % NUM_PREGS;
  endfunction

  task automatic drive_idle();
    rd_en = '0;
    wb_valid = '0;
  endtask

  // random mix of reads and write-backs
  task automatic drive_random();
    if (cycle >= phase_end) begin
      read_level = 1 + int'(draw(8));
      write_level = 1 + int'(draw(8));
      case (draw(3))
        0: window_size = 4;
        1: window_size = 16;
        default: window_size = NUM_PREGS;
      endcase
      window_base = random_reg();
      phase_end = int'(cycle) + 32 + int'(draw(64));
    end

    shift_recent();
    for (int w = 0; w < WB_PORTS; w++) begin
      int tag = (window_base + int'(draw(window_size))) % NUM_PREGS;
      wb_valid[w] = draw(8) < write_level;
      wb_tag[7*w +: 7] = 7'(tag);
      wb_data[64*w +: 64] = fresh_data();
      recent_tag[0][w] = tag;
    end

    for (int n = 0; n < RD_PORTS; n++) begin
      rd_en[n] = draw(8) < read_level;
      rd_addr[7*n +: 7] = 7'(near_reg(n, draw(2) == 0 ? NUM_PREGS : window_size));
    end
  endtask

  // eight reads and six write-backs in every cycle
  task automatic drive_full();
    shift_recent();
    for (int w = 0; w < WB_PORTS; w++)
      recent_tag[0][w] = (write_pointer + w) % NUM_PREGS;
    write_pointer = (write_pointer + WB_PORTS + int'(draw(3))) % NUM_PREGS;

    // put a shared tag or a rewrite of the last cycle's tag in now and then
    if (draw(8) == 0) begin
      int from = int'(draw(WB_PORTS));
      int to = int'(draw(WB_PORTS));
      recent_tag[0][to] = recent_tag[0][from];
    end
    if (draw(8) == 0) begin
      int from = int'(draw(WB_PORTS));
      int to = int'(draw(WB_PORTS));
      recent_tag[0][to] = recent_tag[1][from];
    end

    for (int w = 0; w < WB_PORTS; w++) begin
      wb_valid[w] = 1'b1;
      wb_tag[7*w +: 7] = 7'(recent_tag[0][w]);
      wb_data[64*w +: 64] = fresh_data();
    end

    for (int n = 0; n < RD_PORTS; n++) begin
      rd_en[n] = 1'b1;
      rd_addr[7*n +: 7] = 7'(draw(2) == 0 ? random_reg() : near_reg(n, NUM_PREGS));
    end
  endtask

  // directed case building
  function automatic void add_step(int kind, int rel, int port, int tag);
    if (step_count >= STEP_MAX)
      $fatal(1, "rf checker: a directed case has more than %0d steps", STEP_MAX);
    step_kind[step_count] = kind;
    step_rel[step_count] = rel;
    step_port[step_count] = port;
    step_tag[step_count] = tag;
    step_count++;
  endfunction

  function automatic bit case_fits(int base);
    for (int i = 0; i < step_count; i++) begin
      int at = base + step_rel[i];
      if (at >= PLAN_MAX)
        return 1'b0;
      if (step_kind[i] == STEP_WRITE) begin
        if (plan_wb_used[at][step_port[i]])
          return 1'b0;
      end else if (plan_rd_used[at][step_port[i]]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // place the case at the earliest cycle where its ports are free
  function automatic void place_case();
    int base = plan_floor;
    while (!case_fits(base)) begin
      base++;
      if (base >= PLAN_MAX)
        $fatal(1, "rf checker: the directed cases need more than %0d cycles", PLAN_MAX);
    end

    for (int i = 0; i < step_count; i++) begin
      int at = base + step_rel[i];
      int port = step_port[i];
      if (step_kind[i] == STEP_WRITE) begin
        plan_wb_used[at][port] = 1'b1;
        plan_wb_valid[at][port] = 1'b1;
        plan_wb_tag[at][port] = step_tag[i];
        plan_wb_data[at][port] = fresh_data();
      end else begin
        plan_rd_used[at][port] = 1'b1;
        plan_rd_en[at][port] = step_kind[i] == STEP_READ;
        plan_rd_addr[at][port] = step_tag[i];
      end
      if (at + 1 > plan_length)
        plan_length = at + 1;
    end
    step_count = 0;
    plan_cases++;
  endfunction

  function automatic int fresh_reg();
    next_reg = (next_reg + 1) % NUM_PREGS;
    return next_reg;
  endfunction

  function automatic void build_plan();
    int index;

    for (int t = 0; t < PLAN_MAX; t++) begin
      plan_wb_valid[t] = '0;
      plan_wb_used[t] = '0;
      plan_rd_en[t] = '0;
      plan_rd_used[t] = '0;
    end
    plan_length = 0;
    plan_floor = 0;
    plan_cases = 0;
    step_count = 0;
    next_reg = random_reg();

    // write every register once
    for (int r = 0; r < NUM_PREGS; r++) begin
      add_step(STEP_WRITE, 0, r % WB_PORTS, r);
      place_case();
    end
    plan_floor = plan_length;

    // read on all ports zero to three cycles after a write-back
    for (int w = 0; w < WB_PORTS; w++) begin
      for (int d = 0; d < 4; d++) begin
        int r = fresh_reg();
        add_step(STEP_WRITE, 0, w, r);
        for (int n = 0; n < RD_PORTS; n++)
          add_step(STEP_READ, d, n, r);
        place_case();
      end
    end
    plan_floor = plan_length;

    // write one tag on two to six ports in one cycle
    index = 0;
    for (int mask = 1; mask < (1 << WB_PORTS); mask++) begin
      if (popcount6(6'(mask)) >= 2) begin
        int r = fresh_reg();
        for (int w = 0; w < WB_PORTS; w++) begin
          if (mask[w])
            add_step(STEP_WRITE, 0, w, r);
        end
        for (int n = 0; n < RD_PORTS; n++)
          add_step(STEP_READ, 1 + (n + index) % 3, n, r);
        place_case();
        index++;
      end
    end
    plan_floor = plan_length;

    // write one register from two ports in consecutive cycles
    index = 0;
    for (int a = 0; a < WB_PORTS; a++) begin
      for (int b = 0; b < WB_PORTS; b++) begin
        if (a != b) begin
          int r = fresh_reg();
          add_step(STEP_WRITE, 0, a, r);
          add_step(STEP_WRITE, 1, b, r);
          for (int d = 1; d <= 4; d++)
            add_step(STEP_READ, d, (index + d) % RD_PORTS, r);
          place_case();
          index++;
        end
      end
    end

    // write one register from a new port in every cycle, read it on all ports
    begin
      int r = fresh_reg();
      for (int t = 0; t < 11; t++)
        add_step(STEP_WRITE, t, t < WB_PORTS ? t : 10 - t, r);
      for (int t = 0; t < 14; t++) begin
        for (int n = 0; n < RD_PORTS; n++)
          add_step(STEP_READ, t, n, r);
      end
      place_case();
    end
    plan_floor = plan_length;

    // Hold rdN_data with rdN_en low while the address points at registers
    // that change, so that a read that should not happen shows.
    for (int n = 0; n < RD_PORTS; n++) begin
      int first = fresh_reg();
      int second = fresh_reg();
      add_step(STEP_WRITE, 0, n % WB_PORTS, first);
      add_step(STEP_WRITE, 0, (n + 1) % WB_PORTS, second);
      add_step(STEP_READ, 2, n, first);
      for (int t = 3; t <= 8; t++)
        add_step(STEP_HOLD, t, n, t % 2 == 1 ? second : first);
      add_step(STEP_WRITE, 4, (n + 2) % WB_PORTS, first);
      add_step(STEP_WRITE, 5, (n + 3) % WB_PORTS, second);
      add_step(STEP_READ, 9, n, second);
      place_case();
    end
    plan_floor = plan_length;
  endfunction

  // play one cycle of the plan, with noise on the free ports
  task automatic drive_plan(int t);
    for (int w = 0; w < WB_PORTS; w++) begin
      wb_valid[w] = plan_wb_valid[t][w];
      if (plan_wb_used[t][w]) begin
        wb_tag[7*w +: 7] = 7'(plan_wb_tag[t][w]);
        wb_data[64*w +: 64] = plan_wb_data[t][w];
      end else begin
        wb_tag[7*w +: 7] = 7'(random_reg());
        wb_data[64*w +: 64] = fresh_data();
      end
    end
    for (int n = 0; n < RD_PORTS; n++) begin
      rd_en[n] = plan_rd_en[t][n];
      rd_addr[7*n +: 7] = 7'(plan_rd_used[t][n] ? plan_rd_addr[t][n] : random_reg());
    end
  endtask

  // judge what the directed cases reached
  task automatic check_coverage();
    int missing;
    int first_n;
    int first_w;
    int first_a;
    int shared_hit = 0;
    int hold_hit = 0;
    int b2b_read_hit = 0;
    int b2b_hit = 0;
    int multi_hit = 0;
    int multi_age_hit = 0;
    int size_hit = 0;
    int age_hit = 0;

    // reads zero to three cycles after a write-back
    missing = 0;
    for (int n = 0; n < RD_PORTS; n++) begin
      for (int w = 0; w < WB_PORTS; w++) begin
        for (int a = 0; a < 4; a++) begin
          if (cov_age[n][w][a] == 0) begin
            if (missing == 0) begin
              first_n = n;
              first_w = w;
              first_a = a;
            end
            missing++;
          end else begin
            age_hit++;
          end
        end
      end
    end
    if (missing != 0)
      report($sformatf("directed cases missed %0d read and write-back distances, the first rd%0d %0d cycles after wb%0d",
                       missing, first_n, first_a, first_w));

    // several ports with one tag
    missing = 0;
    for (int n = 0; n < RD_PORTS; n++) begin
      for (int w = 0; w < WB_PORTS; w++) begin
        if (cov_multi[n][w] == 0)
          missing++;
        else
          multi_hit++;
      end
      for (int a = 1; a < 4; a++) begin
        if (cov_multi_age[n][a] == 0)
          missing++;
        else
          multi_age_hit++;
      end
    end
    for (int k = 2; k <= WB_PORTS; k++) begin
      if (cov_multi_size[k] == 0)
        missing++;
      else
        size_hit++;
    end
    if (missing != 0)
      report($sformatf("directed cases missed %0d cases of several ports writing one tag", missing));

    // back-to-back writes from different ports
    missing = 0;
    for (int a = 0; a < WB_PORTS; a++) begin
      for (int b = 0; b < WB_PORTS; b++) begin
        if (a != b && cov_b2b[a][b] == 0)
          missing++;
        else if (a != b)
          b2b_hit++;
      end
    end
    for (int n = 0; n < RD_PORTS; n++) begin
      if (cov_b2b_read[n] == 0)
        missing++;
      else
        b2b_read_hit++;
    end
    if (missing != 0)
      report($sformatf("directed cases missed %0d cases of back-to-back writes of one register", missing));

    // shared reads and holds
    missing = 0;
    for (int n = 0; n < RD_PORTS; n++) begin
      if (cov_shared[n] == 0)
        missing++;
      else
        shared_hit++;
      if (cov_hold[n] == 0)
        missing++;
      else
        hold_hit++;
    end
    if (missing != 0)
      report($sformatf("directed cases missed %0d cases of shared reads or held read data", missing));

    $display("rf checker: directed coverage: distances %0d/%0d, one tag on several ports %0d/%0d, by age %0d/%0d, by count %0d/%0d",
             age_hit, RD_PORTS * WB_PORTS * 4, multi_hit, RD_PORTS * WB_PORTS,
             multi_age_hit, RD_PORTS * 3, size_hit, WB_PORTS - 1);
    $display("rf checker: directed coverage: back-to-back port pairs %0d/%0d, seen on read ports %0d/%0d, shared reads %0d/%0d, holds %0d/%0d",
             b2b_hit, WB_PORTS * (WB_PORTS - 1), b2b_read_hit, RD_PORTS,
             shared_hit, RD_PORTS, hold_hit, RD_PORTS);
  endtask

  // directed cases, then idle
  task automatic drive_directed();
    if (plan_state == PLAN_WAIT) begin
      if (last_high && armed) begin
        build_plan();
        clear_coverage();
        plan_index = 0;
        plan_state = PLAN_RUN;
        $display("rf checker: directed: %0d cases in %0d cycles from cycle %0d", plan_cases, plan_length, cycle);
      end
    end

    if (plan_state == PLAN_RUN) begin
      drive_plan(plan_index);
      plan_index++;
      if (plan_index == plan_length) begin
        plan_state = PLAN_DRAIN;
        plan_drain_end = cycle + LATENCY_LIMIT + 2;
      end
    end else begin
      drive_idle();
      if (plan_state == PLAN_DRAIN && cycle >= plan_drain_end) begin
        check_coverage();
        plan_state = PLAN_DONE;
        directed_done = 1'b1;
        $display("rf checker: directed: done in cycle %0d, %0d reads checked, %0d errors", cycle, reads_done, errors);
      end
    end
  endtask

  task automatic drive_cycle();
    if (mode != last_mode) begin
      $display("rf checker: mode %0d from cycle %0d", mode, cycle);
      if (plan_state == PLAN_RUN || plan_state == PLAN_DRAIN)
        plan_state = PLAN_WAIT;
      last_mode = mode;
    end

    case (mode)
      MODE_RANDOM: drive_random();
      MODE_FULL: drive_full();
      MODE_DIRECTED: drive_directed();
      default: drive_idle();
    endcase
  endtask

  // start state
  function automatic void init_state();
    int unsigned seed = 1;

    rd_en = '0;
    rd_addr = '0;
    wb_valid = '0;
    wb_tag = '0;
    wb_data = '0;
    reads_done = 0;
    writes_done = 0;
    errors = 0;
    directed_done = 1'b0;

    for (int r = 0; r < NUM_PREGS; r++) begin
      reg_value[r] = '0;
      reg_written[r] = 1'b0;
      reg_ever[r] = 1'b0;
      reg_cycle[r] = -8;
      reg_port[r] = 0;
      reg_writers[r] = '0;
      reg_prev_cycle[r] = -8;
      reg_prev_port[r] = 0;
    end
    for (int h = 0; h < HISTORY; h++) begin
      read_cycle[h] = -1;
      read_known[h] = 1'b0;
      read_in_reset[h] = 1'b0;
      read_en[h] = '0;
    end
    for (int n = 0; n < RD_PORTS; n++) begin
      seen_data[n] = '0;
      probe_active[n] = 1'b0;
      probe_cycle[n] = 0;
      probe_value[n] = '0;
    end
    for (int age = 0; age < 4; age++) begin
      for (int w = 0; w < WB_PORTS; w++)
        recent_tag[age][w] = w;
    end
    seen_cycle = -8;
    cycle = 0;
    armed = 1'b0;
    in_reset = 1'b0;
    last_high = 1'b0;
    reset_start = 0;

    void'($value$plusargs("seed=%d", seed));
    rng_state = {32'h6A09_E667, seed ^ 32'hBB67_AE85};
    data_serial = 0;
    last_mode = MODE_IDLE;
    write_pointer = 0;
    phase_end = 0;
    read_level = 4;
    write_level = 4;
    window_base = 0;
    window_size = NUM_PREGS;
    plan_state = PLAN_WAIT;
    plan_index = 0;
    plan_length = 0;
    plan_cases = 0;
    plan_drain_end = 0;
    next_reg = 0;
    step_count = 0;
    clear_coverage();
  endfunction

  // Drive on the falling edge and sample the read data there, half a cycle
  // before the rising edge. rst_n is taken at the rising edge itself, as the
  // core samples it.
  initial begin
    init_state();
    forever begin
      @(posedge clk);
      sample_edge();
      @(negedge clk);
      check_returns();
      drive_cycle();
    end
  end

endmodule
