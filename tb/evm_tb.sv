// Malchow-EVM top-level testbench, checked against evm_model_pkg
module evm_tb;

  import evm_pkg::POOL_DEPTH;
  import evm_pkg::SCAN_CHAINS;
  import evm_model_pkg::*;
  import evm_fault_pkg::*;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic sel_valid = 1'b0;
  logic [9:0] sel_dest = '0;
  wire sel_ready;
  wire sel_resp_valid;
  wire [15:0] sel_resp_value;
  wire [2:0] sel_resp_slot;
  logic fb_valid = 1'b0;
  logic [9:0] fb_dest = '0;
  logic [2:0] fb_slot = '0;
  logic [1:0] fb_kind = '0;
  wire fb_ready;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  evm_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .sel_valid(sel_valid),
    .sel_dest(sel_dest),
    .sel_ready(sel_ready),
    .sel_resp_valid(sel_resp_valid),
    .sel_resp_value(sel_resp_value),
    .sel_resp_slot(sel_resp_slot),
    .fb_valid(fb_valid),
    .fb_dest(fb_dest),
    .fb_slot(fb_slot),
    .fb_kind(fb_kind),
    .fb_ready(fb_ready),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  int unsigned run_seed = 1;
  real period_ns = 0.909;
  real clk_high_ns = 0.454;
  real clk_low_ns = 0.455;
  real drive_ns = 0.227;
  real watchdog_ns = 200000.0;
  localparam real REG_PERIOD_NS = 10.0;
  localparam real REG_PHASE_NS = 3.317;
  localparam real REG_DRIVE_NS = 2.5;
  localparam int REG_TIMEOUT = 100;
  localparam int FILL_MIN = 7800;
  localparam int FILL_MAX = 8800;

  evm_model model = new;
  evm_random rnd = new(64'd1);
  bit failed = 1'b0;
  string step = "start";

  function automatic void fail(string message);
    if (failed) return;
    failed = 1'b1;
    $display("BENCH FAIL %s (in %s, at %0d ns)", message, step, longint'($realtime / 1ns));
    $finish;
  endfunction

  function automatic void figure(string name, longint value);
    if (!failed) $display("FIGURE %s %0d", name, value);
  endfunction

  function automatic longint ns_now();
    return longint'($realtime / 1ns);
  endfunction

  // clocks and watchdog
  realtime clk_rise_time = 0;
  realtime reg_rise_time = 0;
  realtime rst_fall_time = -1;
  realtime rst_rise_time = -1;
  realtime reg_rst_fall_time = -1;

  task automatic run_clocks();
    fork
      forever begin
        #(clk_low_ns * 1ns);
        clk = 1'b1;
        clk_rise_time = $realtime;
        #(clk_high_ns * 1ns);
        clk = 1'b0;
      end
      begin
        #(REG_PHASE_NS * 1ns);
        forever begin
          reg_clk = 1'b1;
          reg_rise_time = $realtime;
          #(REG_PERIOD_NS / 2.0 * 1ns);
          reg_clk = 1'b0;
          #(REG_PERIOD_NS / 2.0 * 1ns);
        end
      end
      begin
        #(watchdog_ns * 1ns);
        fail($sformatf("watchdog after %0d ns", ns_now()));
      end
    join_none
  endtask

  // ---------------------------------------------------------------------------
  // core-side monitor
  // ---------------------------------------------------------------------------

  longint cyc = 0;
  longint cyc0 = 0;
  bit judging = 1'b0;
  bit fill_wait = 1'b1;
  bit fill_dropped = 1'b0;
  longint fill_start = 0;
  longint fill_cycles = 0;
  logic [31:0] fill_seed = SEED_RESET;
  int fills_done = 0;

  evm_expect expected[$];
  longint latency_of[longint];
  bit last_sel_fire = 1'b0;
  bit last_fb_fire = 1'b0;
  longint last_sel_time = -1;
  longint last_fb_time = -1;
  int sel_low_run = 0;
  int fb_low_run = 0;

  // steady-state figures
  bit stats_on = 1'b0;
  longint stats_cycles = 0;
  longint stats_selects = 0;
  longint stats_feedbacks = 0;
  longint stats_latency = 0;
  longint stats_window_start = 64'h7FFF_FFFF_FFFF_FFFF;
  longint stats_window_end = 64'h7FFF_FFFF_FFFF_FFFF;

  // samples in the middle of the cycle, where every input and registered output is stable
  logic s_sel_valid = 1'b0;
  logic s_sel_ready = 1'b0;
  logic [9:0] s_sel_dest = '0;
  logic s_fb_valid = 1'b0;
  logic s_fb_ready = 1'b0;
  logic [9:0] s_fb_dest = '0;
  logic [2:0] s_fb_slot = '0;
  logic [1:0] s_fb_kind = '0;
  logic s_resp_valid = 1'b0;
  logic [15:0] s_resp_value = '0;
  logic [2:0] s_resp_slot = '0;
  realtime sample_time = 0;

  function automatic logic [20:0] c_of(longint t);
    return 21'(t - cyc0);
  endfunction

  always @(negedge clk) begin
    s_sel_valid = sel_valid;
    s_sel_ready = sel_ready;
    s_sel_dest = sel_dest;
    s_fb_valid = fb_valid;
    s_fb_ready = fb_ready;
    s_fb_dest = fb_dest;
    s_fb_slot = fb_slot;
    s_fb_kind = fb_kind;
    s_resp_valid = sel_resp_valid;
    s_resp_value = sel_resp_value;
    s_resp_slot = sel_resp_slot;
    sample_time = $realtime;
    if (judging && !failed) begin
      if (!rst_n && $realtime > rst_fall_time && (sel_ready || fb_ready || sel_resp_valid))
        fail($sformatf("cycle %0d: sel_ready %b fb_ready %b sel_resp_valid %b while rst_n is low",
                       cyc, sel_ready, fb_ready, sel_resp_valid));

      // end of a fill: both readies rise together and C starts at 0
      if (fill_wait && rst_n) begin
        if (!sel_ready && !fb_ready) fill_dropped = 1'b1;
        else if (!fill_dropped)
          fail($sformatf("cycle %0d: readies high although a fill was due", cyc));
        else if (!(sel_ready && fb_ready))
          fail($sformatf("cycle %0d: after the fill sel_ready %b and fb_ready %b did not rise together",
                         cyc, sel_ready, fb_ready));
        else begin
          if (expected.size() != 0)
            fail($sformatf("cycle %0d: fill ended with %0d select responses still owed", cyc, expected.size()));
          fill_wait = 1'b0;
          fill_cycles = cyc - fill_start;
          cyc0 = cyc;
          model.fill(cyc, fill_seed);
          fills_done++;
          sel_low_run = 0;
          fb_low_run = 0;
        end
      end

      // outside a fill neither ready stays low for long
      if (!fill_wait) begin
        sel_low_run = sel_ready ? 0 : sel_low_run + 1;
        fb_low_run = fb_ready ? 0 : fb_low_run + 1;
        if (sel_low_run > 600 || fb_low_run > 600)
          fail($sformatf("cycle %0d: sel_ready or fb_ready low for 600 cycles outside a fill", cyc));
      end
    end
  end

  // cycle trace for debugging, with +trace_from=CYCLE +trace_to=CYCLE
  longint trace_from = -1;
  longint trace_to = -1;

  always @(posedge clk) begin
    bit sel_fire;
    bit fb_fire;
    bit cut;
    if (cyc >= trace_from && cyc <= trace_to)
      $display("trace %0d C %0d rst_n %b sel %b/%b %0d fb %b/%b %0d.%0d k%0d resp %b %04h/%0d",
               cyc, c_of(cyc), rst_n, s_sel_valid, s_sel_ready, s_sel_dest, s_fb_valid, s_fb_ready,
               s_fb_dest, s_fb_slot, s_fb_kind, s_resp_valid, s_resp_value, s_resp_slot);
    if (judging && !failed) begin
      // Nothing completes in a cycle in which rst_n fell. A pulse that falls after the sample
      // and rises before this edge still forced every output low in between.
      cut = !rst_n || rst_fall_time > sample_time;
      sel_fire = s_sel_valid && s_sel_ready && !cut;
      fb_fire = s_fb_valid && s_fb_ready && !cut;

      if (s_resp_valid && !cut) begin
        evm_expect e;
        string message;
        if (expected.size() == 0)
          fail($sformatf("cycle %0d: sel_resp_valid with no select owed", cyc));
        else begin
          e = expected.pop_front();
          message = model.check_response(e, s_resp_value, s_resp_slot);
          if (message != "") fail($sformatf("cycle %0d: %s", cyc, message));
          latency_of[e.t] = cyc - e.t;
          if (e.t >= stats_window_start && e.t <= stats_window_end && cyc - e.t > stats_latency)
            stats_latency = cyc - e.t;
        end
      end

      // feedback takes effect before a select of the same cycle
      if (fb_fire) model.feedback(cyc, c_of(cyc), int'(s_fb_dest), int'(s_fb_slot), int'(s_fb_kind));
      if (sel_fire) expected.push_back(model.select(cyc, c_of(cyc), int'(s_sel_dest)));
      if (model.stimulus_errors.size() != 0)
        fail($sformatf("stimulus error: %s", model.stimulus_errors[0]));

      if (stats_on) begin
        stats_cycles++;
        if (sel_fire) stats_selects++;
        if (fb_fire) stats_feedbacks++;
      end
      last_sel_fire = sel_fire;
      last_fb_fire = fb_fire;
      if (sel_fire) last_sel_time = cyc;
      if (fb_fire) last_fb_time = cyc;
    end else begin
      last_sel_fire = 1'b0;
      last_fb_fire = 1'b0;
    end
    cyc++;
  end

  // registered outputs change only on their clock's rising edge or at a reset's assertion
  always @(sel_ready or fb_ready or sel_resp_valid)
    if (judging && !failed && !($realtime == clk_rise_time && clk) && !(!rst_n && $realtime == rst_fall_time)) begin
      if (rst_n && $realtime == rst_rise_time)
        fail($sformatf("cycle %0d: sel_ready %b fb_ready %b sel_resp_valid %b as rst_n rose at %0.3f ns, %0.3f ns after it fell, with no clk edge since",
                       cyc, sel_ready, fb_ready, sel_resp_valid, $realtime / 1ns, ($realtime - rst_fall_time) / 1ns));
      fail($sformatf("sel_ready, fb_ready or sel_resp_valid changed away from a clk edge at %0t", $realtime));
    end

  // ---------------------------------------------------------------------------
  // register-port monitor
  // ---------------------------------------------------------------------------

  bit reg_judging = 1'b0;
  int reg_request_id = 0;
  int reg_acked_id = 0;
  bit reg_ack_seen = 1'b0;

  always @(negedge reg_clk) begin
    if (reg_judging && !failed) begin
      if (!reg_rst_n && reg_ack && $realtime > reg_rst_fall_time) fail("reg_ack high while reg_rst_n is low");
      if (reg_ack && !reg_ack_seen) begin
        if (!reg_req) fail("reg_ack rose with no request");
        if (!rst_n) fail("reg_ack rose while the core is in reset");
        if (reg_acked_id == reg_request_id) fail($sformatf("request %0d acknowledged twice", reg_request_id));
        reg_acked_id = reg_request_id;
      end
      if (!reg_ack && reg_ack_seen && reg_req && reg_rst_n) fail("reg_ack fell while reg_req was still high");
      reg_ack_seen = reg_ack;
    end
  end

  always @(reg_ack)
    if (reg_judging && !failed && !($realtime == reg_rise_time && reg_clk) &&
        !(!reg_rst_n && $realtime == reg_rst_fall_time))
      fail($sformatf("reg_ack changed away from a reg_clk edge at %0t", $realtime));

  // ---------------------------------------------------------------------------
  // core-side drivers
  // ---------------------------------------------------------------------------

  // to the drive point of the next cycle, a quarter period after its rising edge
  task automatic tick();
    @(posedge clk);
    #(drive_ns * 1ns);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) tick();
  endtask

  // random traffic settings
  int select_pct = 80;
  int feedback_pct = 80;
  int kind_weight[4] = '{40, 25, 20, 15};
  int hot_dests[$];
  int avoid_dests[$];

  function automatic int random_kind();
    int total = kind_weight[0] + kind_weight[1] + kind_weight[2] + kind_weight[3];
    int pick = rnd.below(total);
    for (int k = 0; k < 4; k++) begin
      if (pick < kind_weight[k]) return k;
      pick -= kind_weight[k];
    end
    return KIND_ACK;
  endfunction

  function automatic bit avoided(int dest);
    foreach (avoid_dests[i])
      if (avoid_dests[i] == dest) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int random_dest();
    int d;
    for (int tries = 0; tries < 16; tries++) begin
      d = hot_dests.size() != 0 ? hot_dests[rnd.below(hot_dests.size())] : rnd.below(DESTS);
      if (!avoided(d)) return d;
    end
    return d;
  endfunction

  // random destination of one slice, as in the sustained workload
  function automatic int slice_dest(int slice);
    int d;
    for (int tries = 0; tries < 16; tries++) begin
      d = rnd.below(256) * 4 + slice;
      if (!avoided(d)) return d;
    end
    return d;
  endfunction

  // one feedback the model can decide: never to a slot whose refill is pending
  function automatic bit random_feedback(output int dest, output int slot, output int kind);
    for (int tries = 0; tries < 16; tries++) begin
      dest = random_dest();
      slot = rnd.below(POOL_DEPTH);
      kind = random_kind();
      if (!model.refill_pending(dest, slot) && !avoided(dest)) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic drive_random_cycle();
    int d;
    int s;
    int k;
    sel_valid = rnd.chance(select_pct);
    sel_dest = 10'(random_dest());
    if (rnd.chance(feedback_pct) && random_feedback(d, s, k)) begin
      fb_valid = 1'b1;
      fb_dest = 10'(d);
      fb_slot = 3'(s);
      fb_kind = 2'(k);
    end else fb_valid = 1'b0;
  endtask

  task automatic random_traffic(int cycles);
    repeat (cycles) begin
      tick();
      drive_random_cycle();
    end
    tick();
    sel_valid = 1'b0;
    fb_valid = 1'b0;
  endtask

  // stop, collect every response, let notices and refills settle
  task automatic drain_body();
    longint limit;
    tick();
    sel_valid = 1'b0;
    fb_valid = 1'b0;
    limit = cyc + 400;
    while (expected.size() != 0 && cyc < limit) tick();
    if (expected.size() != 0) fail($sformatf("%0d select responses missing 400 cycles after the traffic stopped", expected.size()));
    while (cyc <= model.last_deadline() + 1) tick();
    wait_cycles(64);
    model.land_due(cyc);
  endtask

  // one cycle of directed events, waiting for the readies they need
  task automatic drive_body(bit do_select, int sdest, bit do_feedback, int fdest, int fslot, int fkind,
                            output longint t);
    while ((do_select && !sel_ready) || (do_feedback && !fb_ready)) begin
      sel_valid = 1'b0;
      fb_valid = 1'b0;
      tick();
    end
    sel_valid = do_select;
    sel_dest = 10'(sdest);
    fb_valid = do_feedback;
    fb_dest = 10'(fdest);
    fb_slot = 3'(fslot);
    fb_kind = 2'(fkind);
    t = cyc;
    tick();
    sel_valid = 1'b0;
    fb_valid = 1'b0;
    if ((do_select && last_sel_time != t) || (do_feedback && last_fb_time != t))
      fail($sformatf("cycle %0d: a directed event was not taken although its ready was high", t));
  endtask

  task automatic send_select(int dest, output longint t);
    drive_now(1'b1, dest, 1'b0, 0, 0, 0, t);
  endtask

  task automatic send_feedback(int dest, int slot, int kind, output longint t);
    drive_now(1'b0, 0, 1'b1, dest, slot, kind, t);
  endtask

  task automatic send_both(int sdest, int fdest, int fslot, int fkind, output longint t);
    drive_now(1'b1, sdest, 1'b1, fdest, fslot, fkind, t);
  endtask

  // feedback held until taken, for sequences that run at full feedback load
  task automatic held_body(int dest, int slot, int kind, output longint t);
    fb_dest = 10'(dest);
    fb_slot = 3'(slot);
    fb_kind = 2'(kind);
    fb_valid = 1'b1;
    do tick(); while (!last_fb_fire);
    t = last_fb_time;
    fb_valid = 1'b0;
  endtask

  // what a select would return now, for directed cases that must change it
  function automatic void predict(int dest, output logic [15:0] v, output logic [2:0] slot);
    int none[$];
    model.pick(dest, model.now_of(c_of(cyc)), none, 0, v, slot);
  endfunction

  function automatic int oldest_slot(int dest);
    logic [15:0] v;
    logic [2:0] slot;
    predict(dest, v, slot);
    return int'(slot);
  endfunction

  task automatic wait_response_body(longint t);
    longint limit = cyc + 200;
    while (!latency_of.exists(t) && cyc < limit) tick();
    if (!latency_of.exists(t)) fail($sformatf("no response for the select accepted at cycle %0d", t));
  endtask

  task automatic expect_latency(longint t, int cycles, string what);
    wait_response(t);
    if (latency_of[t] != cycles)
      fail($sformatf("%s: select accepted at cycle %0d (C %0d) answered after %0d cycles, expected %0d",
                     what, t, c_of(t), latency_of[t], cycles));
  endtask

  // ---------------------------------------------------------------------------
  // register port
  // ---------------------------------------------------------------------------

  longint reg_req_cycle = 0;
  longint reg_ack_cycle = 0;
  logic [31:0] counters_at_req[5];
  logic [31:0] counters_at_ack[5];
  int uncertain_at_req = 0;

  function automatic void snapshot(output logic [31:0] counters[5]);
    counters[0] = model.select_count;
    counters[1] = model.feedback_count;
    counters[2] = model.retire_count;
    counters[3] = model.invalid_count;
    counters[4] = model.hit_count;
  endfunction

  task automatic reg_raise(bit write, int addr, logic [31:0] data);
    @(posedge reg_clk);
    #(REG_DRIVE_NS * 1ns);
    reg_write = write;
    reg_addr = 8'(addr);
    reg_wdata = data;
    reg_req = 1'b1;
    reg_request_id++;
    reg_req_cycle = cyc;
    snapshot(counters_at_req);
    uncertain_at_req = model.uncertain_hits();
  endtask

  int reg_latency = 0;

  // reg_latency counts the reg_clk edges from the request to the one that raised reg_ack
  task automatic reg_wait_ack(int timeout, output logic [31:0] rdata);
    int n = 0;
    do begin
      @(negedge reg_clk);
      n++;
    end while (!reg_ack && n < timeout && !failed);
    if (!reg_ack) fail($sformatf("no reg_ack %0d reg_clk cycles after the request to register %02h", n, reg_addr));
    reg_latency = n - 1;
    rdata = reg_rdata;
    reg_ack_cycle = cyc;
    snapshot(counters_at_ack);
  endtask

  task automatic reg_lower();
    int n = 0;
    @(posedge reg_clk);
    #(REG_DRIVE_NS * 1ns);
    reg_req = 1'b0;
    do begin
      @(negedge reg_clk);
      n++;
    end while (reg_ack && n < REG_TIMEOUT && !failed);
    if (reg_ack) fail("reg_ack did not fall after reg_req fell");
  endtask

  // One process carries out the ordinary accesses. Verilator inlines every task call,
  // and a handshake copied into each of the many callers makes the build very slow.
  bit agent_write = 1'b0;
  int agent_addr = 0;
  logic [31:0] agent_wdata = '0;
  logic [31:0] agent_rdata = '0;
  int agent_issued = 0;
  int agent_done = 0;

  initial forever begin
    wait (agent_issued != agent_done);
    reg_raise(agent_write, agent_addr, agent_wdata);
    reg_wait_ack(REG_TIMEOUT, agent_rdata);
    if (agent_write) model.write_register(agent_addr, agent_wdata);
    reg_lower();
    agent_done++;
  end

  task automatic reg_access(bit write, int addr, logic [31:0] data, output logic [31:0] rdata);
    wait (agent_issued == agent_done);
    agent_write = write;
    agent_addr = addr;
    agent_wdata = data;
    agent_issued++;
    wait (agent_done == agent_issued);
    rdata = agent_rdata;
  endtask

  task automatic reg_write_value(int addr, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read_value(int addr, output logic [31:0] data);
    reg_access(1'b0, addr, 0, data);
  endtask

  task automatic expect_reg(int addr, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read_value(addr, data);
    if (data !== value)
      fail($sformatf("%s: register %02h read %08h, expected %08h", what, addr, data, value));
  endtask

  // configuration is changed with no event in flight and given time to reach the slices
  task automatic write_config(int addr, logic [31:0] data);
    wait_cycles(16);
    reg_write_value(addr, data);
    wait_cycles(32);
  endtask

  task automatic set_thresholds(int ecn, int loss, int timeout);
    write_config(ADDR_ECN_THRESHOLD, ecn);
    write_config(ADDR_LOSS_THRESHOLD, loss);
    write_config(ADDR_TIMEOUT_THRESHOLD, timeout);
  endtask

  task automatic check_counters_exact(string what);
    string names[5] = '{"SELECT_COUNT", "FEEDBACK_COUNT", "RETIRE_COUNT", "INVALID_COUNT", "HIT_COUNT"};
    logic [31:0] counts[5];
    snapshot(counts);
    for (int i = 0; i < 5; i++) expect_reg(ADDR_SELECT_COUNT + i, counts[i], {what, " ", names[i]});
  endtask

  // a counter read in traffic lies between the counts before the request and at the acknowledge
  task automatic check_counter_in_traffic(int index);
    logic [31:0] data;
    logic [31:0] low;
    reg_read_value(ADDR_SELECT_COUNT + index, data);
    low = counters_at_req[index];
    if (index == 4) low = low - 32'(uncertain_at_req);
    if (data - low > counters_at_ack[index] - low)
      fail($sformatf("counter %02h read %0d in traffic, expected %0d to %0d",
                     ADDR_SELECT_COUNT + index, data, low, counters_at_ack[index]));
  endtask

  task automatic check_counters_in_traffic();
    for (int i = 0; i < 5; i++) check_counter_in_traffic(i);
  endtask

  // NOW holds the stamp of some cycle between the request and the acknowledge
  task automatic check_now_register();
    logic [31:0] data;
    logic [5:0] first;
    logic [5:0] last;
    longint ticks;
    reg_read_value(ADDR_NOW, data);
    first = model.now_of(c_of(reg_req_cycle));
    last = model.now_of(c_of(reg_ack_cycle));
    ticks = (longint'(c_of(reg_ack_cycle)) >> model.stamp_shift) - (longint'(c_of(reg_req_cycle)) >> model.stamp_shift);
    if (data[31:6] != 0 || (ticks < 63 && 6'(data[5:0] - first) > 6'(last - first)))
      fail($sformatf("NOW read %08h, expected a stamp from %0d to %0d", data, first, last));
  endtask

  task automatic expect_status(logic [31:0] value, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read_value(ADDR_STATUS, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: STATUS read %08h, expected %08h under mask %08h", what, data, value, mask));
  endtask

  // ---------------------------------------------------------------------------
  // resets and fills
  // ---------------------------------------------------------------------------

  task automatic core_reset_assert();
    rst_n = 1'b0;
    rst_fall_time = $realtime;
    model.reset();
    expected.delete();
    fill_wait = 1'b1;
    fill_dropped = 1'b0;
    #(0.001 * 1ns);
    if (judging && (sel_ready || fb_ready || sel_resp_valid))
      fail("sel_ready, fb_ready or sel_resp_valid still high just after rst_n fell");
  endtask

  task automatic core_reset_release();
    rst_rise_time = $realtime;
    rst_n = 1'b1;
    fill_start = cyc;
    fill_seed = model.seed;
  endtask

  // a FILL or BIST write has been acknowledged: the readies are already down
  task automatic fill_armed();
    if (sel_ready || fb_ready) fail("sel_ready or fb_ready still high when the FILL or START write was acknowledged");
    fill_wait = 1'b1;
    fill_dropped = 1'b0;
    fill_start = cyc;
    fill_seed = model.seed;
  endtask

  task automatic wait_fill_body(int limit_cycles);
    longint limit = cyc + limit_cycles;
    while (fill_wait && cyc < limit && !failed) tick();
    if (fill_wait) fail($sformatf("readies still low %0d cycles after the fill began", limit_cycles));
  endtask

  // Core-side agent: the longer timed tasks run in one process, as the register accesses do.
  localparam int CORE_DRIVE = 0;
  localparam int CORE_HELD = 1;
  localparam int CORE_DRAIN = 2;
  localparam int CORE_FILL = 3;
  localparam int CORE_RESPONSE = 4;
  localparam int CORE_FIRST_SELECTS = 5;
  int core_op = 0;
  longint core_args[6] = '{0, 0, 0, 0, 0, 0};
  longint core_result = 0;
  int core_issued = 0;
  int core_done = 0;

  initial forever begin
    wait (core_issued != core_done);
    case (core_op)
      CORE_DRIVE: drive_body(core_args[0] != 0, int'(core_args[1]), core_args[2] != 0, int'(core_args[3]),
                             int'(core_args[4]), int'(core_args[5]), core_result);
      CORE_HELD: held_body(int'(core_args[0]), int'(core_args[1]), int'(core_args[2]), core_result);
      CORE_DRAIN: drain_body();
      CORE_FILL: wait_fill_body(int'(core_args[0]));
      CORE_FIRST_SELECTS: first_selects_body(int'(core_args[0]), core_result);
      default: wait_response_body(core_args[0]);
    endcase
    core_done++;
  end

  task automatic core_call(int op, longint a0, longint a1, longint a2, longint a3, longint a4, longint a5,
                           output longint t);
    wait (core_issued == core_done);
    core_op = op;
    core_args = '{a0, a1, a2, a3, a4, a5};
    core_issued++;
    wait (core_done == core_issued);
    t = core_result;
  endtask

  task automatic drive_now(bit do_select, int sdest, bit do_feedback, int fdest, int fslot, int fkind,
                           output longint t);
    core_call(CORE_DRIVE, do_select, sdest, do_feedback, fdest, fslot, fkind, t);
  endtask

  task automatic feedback_held(int dest, int slot, int kind, output longint t);
    core_call(CORE_HELD, dest, slot, kind, 0, 0, 0, t);
  endtask

  task automatic drain();
    longint unused;
    core_call(CORE_DRAIN, 0, 0, 0, 0, 0, 0, unused);
  endtask

  task automatic wait_fill(int limit_cycles);
    longint unused;
    core_call(CORE_FILL, limit_cycles, 0, 0, 0, 0, 0, unused);
  endtask

  task automatic wait_response(longint t);
    longint unused;
    core_call(CORE_RESPONSE, t, 0, 0, 0, 0, 0, unused);
  endtask

  // a FILL is timed from its acknowledge, which comes a little after the readies drop
  task automatic check_control_fill();
    if (fill_cycles < FILL_MIN - 400 || fill_cycles > FILL_MAX)
      fail($sformatf("FILL took %0d cycles from its acknowledge, expected about %0d", fill_cycles, 1024 * POOL_DEPTH + 16));
  endtask

  task automatic check_reset_fill();
    if (fill_cycles < FILL_MIN || fill_cycles > FILL_MAX)
      fail($sformatf("fill after reset took %0d cycles, expected about %0d", fill_cycles, 1024 * POOL_DEPTH + 16));
  endtask

  // ---------------------------------------------------------------------------
  // first fill writes
  // ---------------------------------------------------------------------------

  // Fill counts 0 to 15 are slot 0 of destinations 0 to 15, four to each slice, and they are
  // written in the first cycles out of reset. Right after a fill every stamp is 0, so a select
  // to one of them returns that write. A variable rather than a parameter, so that Verilator
  // keeps the loops over them as loops.
  int first_written = 16;

  bit selects_held = 1'b0;
  bit first_selects_busy = 1'b0;
  longint first_select_time = -1;
  longint last_first_select = -1;

  function automatic logic [15:0] first_fill_value(int dest, logic [31:0] seed);
    return entropy_hash(10'(dest), seed, 1'b0, 21'(dest));
  endfunction

  // A lost fill write leaves the record as it was, which shows only if it is not the fill value
  function automatic void check_fill_visible(logic [31:0] seed, string what);
    for (int d = 0; d < first_written; d++)
      if (model.valid[d * POOL_DEPTH] && model.value[d * POOL_DEPTH] == first_fill_value(d, seed))
        fail($sformatf("stimulus error: before %s slot 0 of dest %0d already holds its fill value %04h",
                       what, d, first_fill_value(d, seed)));
  endfunction

  // Timeouts retire slot 0 of the first-written destinations, so they hold fresh values. The
  // traffic then leaves them alone until the selects after the next fill have read them.
  task automatic disturb_first_written(logic [31:0] seed);
    longint t;
    for (int d = 0; d < first_written; d++) begin
      int r = d * POOL_DEPTH;
      for (int tries = 0; tries < 8; tries++) begin
        if (!model.valid[r] || model.value[r] != first_fill_value(d, seed) || model.refill_pending(d, 0)) break;
        feedback_held(d, 0, KIND_TIMEOUT, t);
      end
      avoid_dests.push_back(d);
    end
    check_fill_visible(seed, "the fill");
  endtask

  // selects to the first-written destinations, held from inside a fill so the first one is
  // taken in the first cycle with sel_ready high
  task automatic first_selects_body(int count, output longint t_first);
    longint limit = cyc + 40000;
    t_first = -1;
    if (!fill_wait) fail("bench error: the first selects were started outside a fill");
    selects_held = 1'b1;
    for (int i = 0; i < count && !failed; i++) begin
      sel_valid = 1'b1;
      sel_dest = 10'(i);
      do tick(); while (!last_sel_fire && cyc < limit && !failed);
      if (!last_sel_fire) fail($sformatf("select to dest %0d after the fill not taken", i));
      if (i == 0) t_first = last_sel_time;
      last_first_select = last_sel_time;
    end
    sel_valid = 1'b0;
    selects_held = 1'b0;
  endtask

  task automatic start_first_selects();
    first_selects_busy = 1'b1;
    fork
      begin
        longint t;
        core_call(CORE_FIRST_SELECTS, first_written, 0, 0, 0, 0, 0, t);
        first_select_time = t;
        first_selects_busy = 1'b0;
      end
    join_none
  endtask

  task automatic finish_first_selects(string what);
    int keep[$];
    wait (!first_selects_busy);
    if (first_select_time != cyc0)
      fail($sformatf("%s: first select to dest 0 taken in cycle %0d, the readies rose in cycle %0d",
                     what, first_select_time, cyc0));
    wait_response(last_first_select);
    foreach (avoid_dests[i])
      if (avoid_dests[i] >= first_written) keep.push_back(avoid_dests[i]);
    avoid_dests = keep;
  endtask

  // both resets from time 0, released at odd points of their cycles
  task automatic start_block();
    wait_cycles(8);
    judging = 1'b1;
    @(posedge reg_clk);
    @(negedge reg_clk);
    reg_judging = 1'b1;
    #(1.3 * 1ns);
    reg_rst_n = 1'b1;
    wait_cycles(4);
    #(0.1 * 1ns);
    core_reset_release();
    wait_fill(20000);
    check_reset_fill();
    figure("fill_cycles", fill_cycles);
  endtask

  task automatic finish_run();
    drain();
    if (failed) return;
    figure("cycles", cyc);
    $display("BENCH PASS");
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // workload: selects to slice t mod 4 and feedback to slice (t + 2) mod 4 every cycle
  // ---------------------------------------------------------------------------

  task automatic workload_cycles(int cycles, int warmup);
    for (int i = 0; i < cycles; i++) begin
      int d;
      int s;
      int k;
      tick();
      if (i == warmup) begin
        stats_on = 1'b1;
        stats_window_start = cyc;
        figure("steady_start_ns", (ns_now() + 1));
      end
      sel_valid = 1'b1;
      sel_dest = {8'(rnd.below(256)), 2'(cyc % 4)};
      fb_valid = 1'b1;
      for (int tries = 0; tries < 16; tries++) begin
        d = rnd.below(256) * 4 + int'((cyc + 2) % 4);
        s = rnd.below(POOL_DEPTH);
        if (!model.refill_pending(d, s)) break;
      end
      k = random_kind();
      fb_dest = 10'(d);
      fb_slot = 3'(s);
      fb_kind = 2'(k);
    end
    tick();
    stats_on = 1'b0;
    stats_window_end = cyc - 1;
    figure("steady_end_ns", ns_now() - 1);
    sel_valid = 1'b0;
    fb_valid = 1'b0;
  endtask

  task automatic test_workload();
    start_block();
    set_thresholds(2, 1, 1);
    write_config(ADDR_STAMP_SHIFT, 6);
    kind_weight = '{55, 25, 10, 10};
    fork
      workload_cycles(12100, 100);
      begin
        wait_cycles(2000);
        check_counters_in_traffic();
        check_now_register();
        expect_status(STATUS_IDLE, 32'hFFFF_FFFF, "STATUS in traffic");
        wait_cycles(4000);
        check_counters_in_traffic();
      end
    join
    drain();
    check_counters_exact("after the workload");
    figure("select_per_kcycle", stats_selects * 1000 / stats_cycles);
    figure("feedback_per_kcycle", stats_feedbacks * 1000 / stats_cycles);
    figure("select_latency_cycles", stats_latency);
    figure("steady_cycles", stats_cycles);
    figure("retire_per_kfeedback", longint'(model.retire_count) * 1000 / longint'(model.feedback_count));
    if (longint'(model.retire_count) * 3 >= longint'(model.feedback_count))
      fail("stimulus error: one feedback in three or more retired");
    if (stats_selects * 1000 < stats_cycles * 995 || stats_feedbacks * 1000 < stats_cycles * 995)
      fail($sformatf("workload accepted %0d selects and %0d feedbacks in %0d cycles, expected one of each per cycle",
                     stats_selects, stats_feedbacks, stats_cycles));
    if (stats_latency > 10) fail($sformatf("workload select latency reached %0d cycles, expected at most 10", stats_latency));
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // latency without contention
  // ---------------------------------------------------------------------------

  task automatic align_parity(int parity);
    while (int'(c_of(cyc) % 2) != parity || !sel_ready || !fb_ready) tick();
  endtask

  task automatic test_latency();
    longint t;
    longint tf;
    logic [15:0] before_value;
    logic [2:0] before_slot;
    start_block();
    // with now held at 0 every select returns its lowest valid slot
    write_config(ADDR_STAMP_SHIFT, 15);
    tick();

    // lone selects at even and odd C
    step = "lone selects";
    for (int i = 0; i < 48; i++) begin
      align_parity(i % 2);
      send_select(rnd.below(DESTS), t);
      expect_latency(t, (i % 2 == 0) ? 8 : 9, "lone select");
      wait_cycles(4 + rnd.below(8));
    end

    // a select two cycles after a feedback to its slice, the destination's or another
    step = "select after feedback";
    for (int i = 0; i < 32; i++) begin
      int d = rnd.below(DESTS);
      int other = (rnd.below(256) * 4 + d % 4);
      bit same = i % 2 == 0;
      int kind = (i % 4 < 2) ? KIND_TIMEOUT : KIND_ACK;
      align_parity(0);
      tick();
      tick();
      if (same) predict(d, before_value, before_slot);
      send_feedback(same ? d : other, 0, kind, tf);
      tick();
      send_select(d, t);
      if (t != tf + 2) fail("stimulus error: select did not follow its feedback by two cycles");
      if (c_of(t) % 2 != 0) fail("stimulus error: select after feedback not at even C");
      expect_latency(t, 8, same ? "select two cycles after a feedback to its destination"
                               : "select two cycles after a feedback to its slice");
      if (same && kind == KIND_TIMEOUT) begin
        logic [15:0] after_value;
        logic [2:0] after_slot;
        predict(d, after_value, after_slot);
        if (after_value == before_value && after_slot == before_slot)
          fail("stimulus error: the feedback did not change what the select returns");
      end
      wait_cycles(12);
    end

    // odd C after a feedback: no stated latency, value still checked
    step = "select after feedback at odd C";
    for (int i = 0; i < 8; i++) begin
      int d = rnd.below(DESTS);
      align_parity(1);
      tick();
      tick();
      send_feedback(d, 0, KIND_TIMEOUT, tf);
      tick();
      send_select(d, t);
      wait_response(t);
      wait_cycles(12);
    end
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // forwarding and order
  // ---------------------------------------------------------------------------

  typedef struct {
    bit do_select;
    int sdest;
    bit do_feedback;
    int fdest;
    int fslot;
    int fkind;
  } item_t;

  item_t items[$];

  function automatic item_t fb_item(int dest, int slot, int kind);
    item_t it;
    it.do_select = 1'b0;
    it.sdest = 0;
    it.do_feedback = 1'b1;
    it.fdest = dest;
    it.fslot = slot;
    it.fkind = kind;
    return it;
  endfunction

  function automatic item_t sel_item(int dest);
    item_t it;
    it.do_select = 1'b1;
    it.sdest = dest;
    it.do_feedback = 1'b0;
    it.fdest = 0;
    it.fslot = 0;
    it.fkind = 0;
    return it;
  endfunction

  function automatic item_t gap_item();
    item_t it;
    it.do_select = 1'b0;
    it.sdest = 0;
    it.do_feedback = 1'b0;
    it.fdest = 0;
    it.fslot = 0;
    it.fkind = 0;
    return it;
  endfunction

  // items in consecutive cycles; the sequence waits only where a ready it needs is low
  task automatic run_items();
    longint t;
    while (items.size() != 0) begin
      item_t it = items.pop_front();
      if (!it.do_select && !it.do_feedback) begin
        sel_valid = 1'b0;
        fb_valid = 1'b0;
        tick();
      end else begin
        while ((it.do_select && !sel_ready) || (it.do_feedback && !fb_ready)) begin
          sel_valid = 1'b0;
          fb_valid = 1'b0;
          tick();
        end
        sel_valid = it.do_select;
        sel_dest = 10'(it.sdest);
        fb_valid = it.do_feedback;
        fb_dest = 10'(it.fdest);
        fb_slot = 3'(it.fslot);
        fb_kind = 2'(it.fkind);
        tick();
      end
    end
    sel_valid = 1'b0;
    fb_valid = 1'b0;
  endtask

  // expects the select's answer to differ from what it would have been before the feedback
  task automatic changed_pick(int dest, logic [15:0] v, logic [2:0] slot, string what);
    logic [15:0] now_value;
    logic [2:0] now_slot;
    predict(dest, now_value, now_slot);
    if (now_value == v && now_slot == slot) fail({"stimulus error: no visible effect in ", what});
  endtask

  task automatic test_order();
    longint t;
    logic [15:0] v;
    logic [2:0] slot;
    start_block();
    set_thresholds(2, 2, 1);
    write_config(ADDR_STAMP_SHIFT, 0);
    tick();

    step = "directed hazards";
    for (int round = 0; round < 24; round++) begin
      int d = rnd.below(DESTS);
      int p;

      // select and feedback for one destination in one cycle
      p = oldest_slot(d);
      predict(d, v, slot);
      send_both(d, d, p, KIND_TIMEOUT, t);
      changed_pick(d, v, slot, "same-cycle select and feedback");
      wait_cycles(3);

      // ECN, ECN two cycles apart: the second retires; then a select two cycles later
      p = oldest_slot(d);
      predict(d, v, slot);
      items.push_back(fb_item(d, p, KIND_ECN));
      items.push_back(gap_item());
      items.push_back(fb_item(d, p, KIND_ECN));
      items.push_back(gap_item());
      items.push_back(sel_item(d));
      run_items();
      changed_pick(d, v, slot, "two ECN two cycles apart");
      wait_cycles(4);

      // ack then select, one and two cycles apart
      p = oldest_slot(d);
      items.push_back(fb_item(d, p, KIND_ACK));
      items.push_back(sel_item(d));
      run_items();
      wait_cycles(2);
      p = oldest_slot(d);
      items.push_back(fb_item(d, p, KIND_ACK));
      items.push_back(gap_item());
      items.push_back(sel_item(d));
      run_items();
      wait_cycles(3);

      // three feedbacks in a row, then loss, loss and a select in a row
      p = oldest_slot(d);
      items.push_back(fb_item(d, p, KIND_ECN));
      items.push_back(fb_item(d, p, KIND_ECN));
      items.push_back(fb_item(d, p, KIND_ECN));
      run_items();
      p = oldest_slot(d);
      items.push_back(fb_item(d, p, KIND_LOSS));
      items.push_back(fb_item(d, p, KIND_LOSS));
      items.push_back(sel_item(d));
      run_items();
      wait_cycles(3);

      // timeout that retires the select's record, then the select one to four cycles later
      for (int gap = 0; gap < 4; gap++) begin
        p = oldest_slot(d);
        predict(d, v, slot);
        items.push_back(fb_item(d, p, KIND_TIMEOUT));
        repeat (gap) items.push_back(gap_item());
        items.push_back(sel_item(d));
        run_items();
        changed_pick(d, v, slot, "timeout then select");
        wait_cycles(2);
      end

      // selects and feedback to one destination in every cycle
      for (int i = 0; i < 6; i++) begin
        item_t it = fb_item(d, rnd.below(POOL_DEPTH), random_kind());
        it.do_select = 1'b1;
        it.sdest = d;
        items.push_back(it);
      end
      run_items();
      wait_cycles(10);
    end

    // counts stop at 7, and any event checks all three counts against their thresholds
    step = "count saturation";
    set_thresholds(0, 0, 0);
    for (int round = 0; round < 4; round++) begin
      int d = rnd.below(DESTS);
      int p = rnd.below(POOL_DEPTH);
      logic [31:0] retired;
      for (int i = 0; i < 9; i++)
        for (int k = KIND_ECN; k <= KIND_TIMEOUT; k++) send_feedback(d, p, k, t);
      retired = model.retire_count;
      set_thresholds(round == 1 ? 7 : 0, round == 2 ? 7 : 0, round == 3 ? 7 : 0);
      send_feedback(d, p, round == 0 ? KIND_ECN : (round == 1 ? KIND_LOSS : KIND_ECN), t);
      if ((model.retire_count != retired) != (round != 0))
        fail("stimulus error: the saturated record did not retire as planned");
      wait_cycles(4);
      send_select(d, t);
      wait_cycles(12);
      set_thresholds(0, 0, 0);
    end
    set_thresholds(2, 2, 1);

    // storms on one destination, on four of one slice and on sixteen of all slices
    step = "storms";
    for (int storm = 0; storm < 3; storm++) begin
      int base = rnd.below(DESTS);
      int size = storm == 0 ? 1 : (storm == 1 ? 4 : 16);
      hot_dests.delete();
      for (int i = 0; i < size; i++)
        hot_dests.push_back(storm == 1 ? (base + 4 * i) % DESTS : (base + 37 * i) % DESTS);
      kind_weight = '{35, 30, 20, 15};
      select_pct = 90;
      feedback_pct = 90;
      random_traffic(storm == 0 ? 300 : 1200);
      drain();
    end
    hot_dests.delete();
    check_counters_exact("after the order cases");
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // retirement at full rate
  // ---------------------------------------------------------------------------

  // Sixteen ECN, loss and timeout events to one slice at one per cycle, of which every third
  // retires. The slice takes one event in two cycles, so its fresh values pile up in front of it.
  // With now held at 0 a select returns slot 0, which shows whether each record got its own value.
  task automatic slice_burst(int slice, int phase, bit with_selects);
    int dests[$];
    longint t;
    while (dests.size() < 16) begin
      int d = rnd.below(256) * 4 + slice;
      bit fresh = !model.refill_pending(d, 0);
      foreach (dests[i]) if (dests[i] == d) fresh = 1'b0;
      if (fresh) dests.push_back(d);
    end
    foreach (dests[i]) begin
      fb_valid = 1'b1;
      fb_dest = 10'(dests[i]);
      fb_slot = 3'd0;
      fb_kind = 2'(i % 3 == phase ? KIND_TIMEOUT : (i % 2 == 0 ? KIND_LOSS : KIND_ECN));
      sel_valid = with_selects;
      sel_dest = 10'(rnd.below(256) * 4 + slice);
      do tick(); while (!last_fb_fire);
    end
    fb_valid = 1'b0;
    sel_valid = 1'b0;
    wait_cycles(24);
    foreach (dests[i]) send_select(dests[i], t);
    wait_cycles(24);
  endtask

  task automatic test_retire();
    longint t;
    longint fb_times[$];
    int fb_dests[$];
    longint start;
    longint stalls;
    start_block();
    set_thresholds(1, 1, 1);

    // All feedback goes to one bank, where lookups and inserts compete. With now held at 0
    // every select returns slot 0, so each slot 0 retirement is seen by the select behind it.
    step = "one-bank stretches";
    write_config(ADDR_STAMP_SHIFT, 15);
    for (int bank = 0; bank < 2; bank++) begin
      start = cyc;
      stalls = 0;
      fb_times.delete();
      fb_dests.delete();
      tick();
      for (int i = 0; i < 2000; i++) begin
        int d = rnd.below(512) * 2 + bank;
        int s = rnd.chance(75) ? 0 : rnd.below(POOL_DEPTH);
        if (model.refill_pending(d, s)) d = (d + 2) % DESTS;
        if (last_fb_fire) begin
          fb_times.push_back(last_fb_time);
          fb_dests.push_back(int'(s_fb_dest));
        end
        if (!fb_valid || last_fb_fire) begin
          fb_valid = !model.refill_pending(d, s);
          fb_dest = 10'(d);
          fb_slot = 3'(s);
          fb_kind = 2'(1 + rnd.below(3));
        end else stalls++;
        // the select follows the feedback accepted two cycles before
        if (fb_times.size() != 0 && fb_times[0] <= cyc - 2) begin
          sel_valid = 1'b1;
          sel_dest = 10'(fb_dests[0]);
          void'(fb_times.pop_front());
          void'(fb_dests.pop_front());
        end else begin
          sel_valid = 1'b1;
          sel_dest = 10'(rnd.below(DESTS));
        end
        tick();
      end
      sel_valid = 1'b0;
      fb_valid = 1'b0;
      figure($sformatf("bank%0d_feedback_per_kcycle", bank), (2000 - stalls) * 1000 / 2000);
      drain();
    end
    check_counters_exact("after the one-bank stretches");

    // bursts of feedback to one slice
    step = "bursts to one slice";
    set_thresholds(0, 0, 1);
    for (int slice = 0; slice < 4; slice++)
      for (int phase = 0; phase < 3; phase++) slice_burst(slice, phase, phase == 1);
    drain();
    check_counters_exact("after the bursts to one slice");
    set_thresholds(1, 1, 1);

    // every kind but ack at one per cycle, everywhere
    step = "full-rate retirement";
    write_config(ADDR_STAMP_SHIFT, 0);
    kind_weight = '{0, 34, 33, 33};
    select_pct = 100;
    feedback_pct = 100;
    random_traffic(4000);
    drain();
    check_counters_exact("after full-rate retirement");
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // blacklist hits and refills
  // ---------------------------------------------------------------------------

  int kernel[$];
  int refill_kernel[$];

  // The hash is linear, so two candidates of one destination agree exactly when
  // the hash of the xor of their counts (and sources) is 0.
  function automatic void find_kernels();
    kernel.delete();
    refill_kernel.delete();
    for (int x = 0; x < (1 << 21); x++) begin
      if (x != 0 && entropy_hash(10'd0, 32'd0, 1'b0, 21'(x)) == 16'd0) kernel.push_back(x);
      if (entropy_hash(10'd0, 32'd0, 1'b1, 21'(x)) == 16'd0) refill_kernel.push_back(x);
    end
  endfunction

  // first event count at or after `low` whose candidate equals the fill value with fill count f
  function automatic longint offer_count(int f, longint low);
    longint best = -1;
    foreach (kernel[i]) begin
      longint c = longint'(f ^ kernel[i]);
      if (c >= low && (best < 0 || c < best)) best = c;
    end
    return best;
  endfunction

  // fill count whose value the n-th refill candidate of `dest` repeats, or -1
  function automatic int refill_match(int dest, int n);
    foreach (refill_kernel[i]) begin
      int f = n ^ refill_kernel[i];
      if (f < FILL_COUNT && f % 1024 == dest) return f;
    end
    return -1;
  endfunction

  function automatic logic [15:0] fill_value(int dest, int slot);
    return entropy_hash(10'(dest), fill_seed, 1'b0, 21'(1024 * slot + dest));
  endfunction

  // select side runs on its own: random (-1), paused (-2), or one destination every cycle
  bit select_run = 1'b0;
  int select_target = -1;

  task automatic select_driver();
    while (select_run) begin
      tick();
      sel_valid = select_target != -2;
      sel_dest = 10'(select_target >= 0 ? select_target : slice_dest(int'(cyc % 4)));
    end
    sel_valid = 1'b0;
  endtask

  // feedback at full load that fills the gap up to a planned event count
  task automatic filler_to(longint count);
    longint t;
    if (model.event_count > count) fail($sformatf("stimulus error: event count %0d already past %0d", model.event_count, count));
    while (longint'(model.event_count) < count && !failed) begin
      int d = slice_dest(int'((cyc + 2) % 4));
      feedback_held(d, rnd.below(POOL_DEPTH), rnd.chance(50) ? KIND_LOSS : KIND_TIMEOUT, t);
    end
  endtask

  task automatic filler_cycles(int cycles);
    longint t;
    longint stop = cyc + cycles;
    while (cyc < stop && !failed) feedback_held(slice_dest(int'((cyc + 2) % 4)), rnd.below(POOL_DEPTH), KIND_LOSS, t);
  endtask

  // Offers a blacklisted value to `slot` of `dest` at its planned count with an ECN that retires.
  // Afterwards the other slots are acknowledged, so a select sees the slot as soon as it is valid.
  task automatic offer(int dest, int slot, longint count, bit expect_hit, output longint t);
    logic [31:0] hits = model.hit_count;
    filler_to(count - 10);

    // the slice queues drain before the offer, so the probe behind it is taken at once
    select_target = -2;
    filler_to(count);
    feedback_held(dest, slot, KIND_ECN, t);
    $display("offer to dest %0d slot %0d at count %0d accepted in cycle %0d", dest, slot, count, t);
    if ((model.hit_count != hits) != expect_hit)
      fail($sformatf("stimulus error: offer to dest %0d at count %0d hit %0d, planned %0d",
                     dest, count, model.hit_count != hits, expect_hit));
  endtask

  localparam int OBSERVE_CYCLES = 100;
  localparam int OFFER_GAP = 300;

  task automatic observe(int dest, int slot, bit probe, longint t_offer);
    longint t;
    int id = model.refills.size() - 1;
    if (probe) begin
      // a feedback right behind the retirement finds the slot invalid
      logic [31:0] invalid = model.invalid_count;
      feedback_held(dest, slot, KIND_ECN, t);
      if (t > t_offer + REFILL_QUIET) fail("stimulus error: the probe feedback came too late");
      if (model.invalid_count == invalid) fail("stimulus error: the probe did not find an invalid slot");
    end else filler_cycles(1);
    select_target = -1;
    for (int s = 0; s < POOL_DEPTH; s++)
      if (s != slot) feedback_held(dest, s, KIND_ACK, t);

    // with STAMP_SHIFT 1 the slot stays the oldest for 128 cycles
    select_target = dest;
    filler_cycles(int'(t_offer + OBSERVE_CYCLES - cyc));
    select_target = -1;
    filler_cycles(12);
    if (probe) begin
      if (model.refills[id].seen_landed > model.refills[id].deadline)
        fail($sformatf("refill of dest %0d slot %0d not seen by any select before its deadline", dest, slot));
      figure($sformatf("refill%0d_seen_after_cycles", id), model.refills[id].seen_landed - t_offer);
      figure($sformatf("refill%0d_candidates", id), model.refills[id].lookups);

      // a feedback after the landing counts against the refilled record
      begin
        logic [31:0] retired = model.retire_count;
        feedback_held(dest, slot, KIND_ECN, t);
        if (model.retire_count == retired) fail("stimulus error: feedback after the refill did not retire");
      end
    end
  endtask

  // Several refills at once, and pairs still waiting in the insert queue. Every count of the
  // first kernel window draws the value of one fill record again, so a feedback of that count
  // to the record's destination hits once the record has been retired.

  typedef struct {
    int dest;
    int slot;
    int kind;
    bit hit;
  } planned_t;

  localparam int GROUP_SIZE = 20;

  // fill record (1024 x slot + dest) whose value event count n draws again, or -1
  function automatic int fill_of_count(longint n);
    foreach (kernel[i])
      if ((n ^ longint'(kernel[i])) < FILL_COUNT) return int'(n ^ longint'(kernel[i]));
    return -1;
  endfunction

  function automatic bit plannable(int f);
    int r;
    if (f < 0 || avoided(f % DESTS)) return 1'b0;
    r = (f % DESTS) * POOL_DEPTH + f / DESTS;
    return model.valid[r] && model.value[r] == fill_value(f % DESTS, f / DESTS);
  endfunction

  // the pair is the last one inserted at its index
  function automatic bit listed(int dest, logic [15:0] value);
    int index = blacklist_index(10'(dest), value);
    int n = model.blacklist[index].size();
    return n != 0 && model.blacklist[index][n - 1].dest == 10'(dest) && model.blacklist[index][n - 1].value == value;
  endfunction

  function automatic planned_t planned(int dest, int slot, int kind, bit hit);
    planned_t p;
    p.dest = dest;
    p.slot = slot;
    p.kind = kind;
    p.hit = hit;
    return p;
  endfunction

  // Back to back, or paced at even C, each checked against its planned outcome. Paced events
  // each have a processing cycle of their own, so their slots are written invalid in the order
  // of acceptance and their refills draw candidates in that order.
  task automatic send_planned(planned_t plan[$], bit paced, output longint t_first);
    longint t;
    foreach (plan[i]) begin
      logic [31:0] hits = model.hit_count;
      if (paced) begin
        while (c_of(cyc) % 2 != 0 || !fb_ready) tick();
        send_feedback(plan[i].dest, plan[i].slot, plan[i].kind, t);
      end else feedback_held(plan[i].dest, plan[i].slot, plan[i].kind, t);
      if (i == 0) t_first = t;
      if ((model.hit_count != hits) != plan[i].hit)
        fail($sformatf("stimulus error: feedback to dest %0d at count %0d hit %0d, planned %0d",
                       plan[i].dest, model.event_count - 1, model.hit_count != hits, plan[i].hit));
    end
  endtask

  // non-retiring feedback at full load, all of it looked up in one bank
  task automatic bank_filler_to(int bank, longint count);
    longint t;
    while (longint'(model.event_count) < count && !failed) begin
      int d;
      do d = rnd.below(256) * 4 + 2 * int'(cyc % 2) + bank; while (avoided(d));
      feedback_held(d, rnd.below(POOL_DEPTH), rnd.chance(50) ? KIND_LOSS : KIND_TIMEOUT, t);
    end
  endtask

  // Every other slot of the destinations is acknowledged 64 cycles or more before the offers.
  // At STAMP_SHIFT 3 those slots are the oldest at first, and their ages wrap at least 64 cycles
  // before those of the refilled slots, which are then the oldest. Selects in both spans see
  // the stamp, slot and value of every refill.
  task automatic ack_others(int dests[$], int slots[$]);
    longint t;
    foreach (dests[i])
      for (int s = 0; s < POOL_DEPTH; s++)
        if (s != slots[i]) feedback_held(dests[i], s, KIND_ACK, t);
    wait_cycles(64);
  endtask

  task automatic observe_refills(int dests[$], int slots[$], int first_refill, longint t_offer);
    longint t;
    longint last = 0;
    if (model.refills.size() - first_refill != dests.size())
      fail("stimulus error: the planned refills did not all start");
    for (int id = first_refill; id < model.refills.size(); id++)
      if (model.refills[id].deadline > last) last = model.refills[id].deadline;
    if (last > t_offer + 440)
      fail($sformatf("stimulus error: refill deadlines up to cycle %0d do not fit the observation from cycle %0d",
                     last, t_offer));
    while (cyc < t_offer + 500 && !failed)
      foreach (dests[i]) send_select(dests[i], t);
    wait_response(t);
  endtask

  // Refill count n draws the fill value of record n ^ 32 again, so a refill of that record's
  // destination at count n takes two candidates once the record has retired.
  localparam int CHAIN_MAX = 16;
  localparam int TAIL_MAX = 32;

  // fill record whose value refill count n draws again, or -1
  function automatic int refill_record(int n);
    foreach (refill_kernel[i])
      if ((n ^ refill_kernel[i]) < FILL_COUNT) return n ^ refill_kernel[i];
    return -1;
  endfunction

  // Planned hits and fillers (dest -1) in count order. Events accepted at odd C and at the even
  // C after it share a slice cycle, so each hit gets such a pair of its own, on a slice that no
  // earlier event can hold up. A cycle with fb_ready low books every slice, since it may carry a
  // refill lookup to any of them. The slots of the hits then go invalid in acceptance order.
  task automatic send_counts(planned_t plan[$]);
    longint free_pair[4] = '{0, 0, 0, 0};
    longint lookup_pair = -1;
    longint hit_pair = -1;
    foreach (plan[i]) begin
      bit sent = 1'b0;
      while (!sent && !failed) begin
        logic [31:0] hits = model.hit_count;
        longint pair = (longint'(c_of(cyc)) + 1) / 2;
        bit go = 1'b0;
        if (lookup_pair >= 0 && lookup_pair < pair) begin
          foreach (free_pair[x]) free_pair[x] = (free_pair[x] > lookup_pair ? free_pair[x] : lookup_pair) + 1;
          lookup_pair = -1;
        end
        if (!fb_ready) lookup_pair = pair;
        else if (plan[i].dest >= 0) begin
          go = hit_pair < pair && free_pair[plan[i].dest % 4] <= pair && !(c_of(cyc) % 2 == 0 && lookup_pair == pair);
          fb_dest = 10'(plan[i].dest);
          fb_slot = 3'(plan[i].slot);
          fb_kind = 2'(plan[i].kind);
        end else begin
          int d;
          int s;
          int x = rnd.below(4);
          for (int k = 0; k < 4 && !go; k++)
            if (free_pair[(x + k) % 4] <= pair) begin
              do begin
                d = slice_dest((x + k) % 4);
                s = rnd.below(POOL_DEPTH);
              end while (avoided(d) || model.refill_pending(d, s));
              go = 1'b1;
            end
          fb_dest = 10'(d);
          fb_slot = 3'(s);
          fb_kind = 2'(KIND_LOSS);
        end
        fb_valid = go;
        tick();
        if (go) begin
          if (last_fb_time != cyc - 1) fail("a planned feedback was not taken although fb_ready was high");
          if (plan[i].dest >= 0) begin
            if ((model.hit_count != hits) != plan[i].hit)
              fail($sformatf("stimulus error: feedback to dest %0d at count %0d hit %0d, planned %0d",
                             plan[i].dest, model.event_count - 1, model.hit_count != hits, plan[i].hit));
            hit_pair = pair;
          end
          free_pair[int'(fb_dest) % 4] = pair + 1;
          sent = 1'b1;
        end
      end
    end
    fb_valid = 1'b0;
  endtask

  // Slot 0 of `dest` is written invalid by a hit at `count`. The other slots are acknowledged
  // just before and STAMP_SHIFT 15 holds now still, so slot 0 is the pick whenever it is valid.
  // The two feedbacks to the invalid slot each come behind a select of the same slice, so that
  // they find the record as stored, while the select beside the retirement sees it forwarded.
  task automatic invalid_slot_case(int dest, longint count);
    longint t;
    longint t_retire;
    logic [31:0] hits;
    logic [31:0] invalid;
    int id;
    filler_to(count);

    // now must not move before the refill is seen
    while (c_of(cyc) % 32768 > 32000) tick();
    for (int s = 1; s < POOL_DEPTH; s++) feedback_held(dest, s, KIND_ACK, t);
    wait_cycles(16);
    if (oldest_slot(dest) != 0) fail("stimulus error: slot 0 is not the pick before its retirement");

    // retirement with a hit, then feedback to the invalid slot
    hits = model.hit_count;
    invalid = model.invalid_count;
    send_both(dest, dest, 0, KIND_ECN, t_retire);
    if (model.hit_count != hits + 1 || model.valid[dest * POOL_DEPTH])
      fail($sformatf("stimulus error: feedback to dest %0d slot 0 at count %0d was planned to hit", dest, count));
    id = model.refills.size() - 1;
    if (oldest_slot(dest) == 0) fail("stimulus error: the invalid slot is still the pick");
    send_both(dest ^ 4, dest, 0, KIND_ECN, t);
    send_both(dest, dest, 0, KIND_ACK, t);
    if (model.invalid_count != invalid + 2) fail("stimulus error: the feedbacks did not find slot 0 invalid");
    $display("invalid slot 0 of dest %0d from cycle %0d, refill due by cycle %0d", dest, t_retire,
             model.refills[id].deadline);

    // selects until the refill has landed
    while (cyc <= model.refills[id].deadline + 2 && !failed) send_select(dest, t);
    wait_response(t);
    if (model.refills[id].seen_landed > model.refills[id].deadline)
      fail($sformatf("refill of dest %0d slot 0 not seen by any select before its deadline", dest));
    figure($sformatf("invalid_slot%0d_refill_seen_after_cycles", dest % 4), model.refills[id].seen_landed - t_retire);
  endtask

  task automatic test_blacklist();
    longint t;
    longint low;
    int d_double;
    int d_single;
    int d_loss;
    int s_loss;
    int d_window;
    int s_window;
    longint count_window;
    longint t_window;
    int pair[4];
    longint pair_count[2];
    longint count_double;
    longint count_single;
    longint count_loss;
    longint best;
    longint offers[FILL_COUNT];
    int buckets[BLACKLIST_WORDS][$];
    start_block();
    set_thresholds(1, 0, 0);
    write_config(ADDR_STAMP_SHIFT, 1);
    find_kernels();
    figure("hash_kernel_size", kernel.size());

    // refill 0 repeats a fill value of its own destination: retire that record early, so the
    // first refill candidate hits and the second lands
    d_double = -1;
    for (int d = 0; d < DESTS && d_double < 0; d++)
      if (refill_match(d, 0) >= 0 && refill_match(d, 0) / 1024 == 0) d_double = d;
    if (d_double < 0) fail("stimulus error: no destination whose first refill candidate repeats a fill value");
    count_double = offer_count(d_double, FILL_COUNT + 2000);

    // a plain hit whose first refill candidate is clean
    d_single = -1;
    for (int d = 0; d < DESTS && d_single < 0; d++)
      if (d != d_double && offer_count(d, count_double + OFFER_GAP) < count_double + 2 * OFFER_GAP &&
          refill_match(d, 2) < 0)
        d_single = d;
    if (d_single < 0) fail("stimulus error: no destination for the single hit");
    count_single = offer_count(d_single, count_double + OFFER_GAP);

    // two fill records of one blacklist index, both offered again: the first retired is replaced
    low = count_single + OFFER_GAP;
    for (int f = 0; f < FILL_COUNT; f++) begin
      int d = f % DESTS;
      offers[f] = offer_count(f, low);
      if (offers[f] >= 0 && d != d_double && d != d_single)
        buckets[blacklist_index(10'(d), fill_value(d, f / DESTS))].push_back(f);
    end
    best = -1;
    foreach (buckets[i])
      foreach (buckets[i][j])
        for (int k = j + 1; k < buckets[i].size(); k++) begin
          int f1 = buckets[i][j];
          int f2 = buckets[i][k];
          longint later = offers[f1] > offers[f2] ? offers[f1] : offers[f2];
          if (f1 % DESTS == f2 % DESTS) continue;
          if (offers[f2] - offers[f1] < OFFER_GAP && offers[f1] - offers[f2] < OFFER_GAP) continue;
          if (best < 0 || later < best) begin
            best = later;
            pair = '{f1 % DESTS, f1 / DESTS, f2 % DESTS, f2 / DESTS};
            pair_count = '{offers[f1], offers[f2]};
          end
        end
    if (best < 0) fail("stimulus error: no two fill records of one blacklist index in reach");

    // a hit by a feedback that does not retire
    d_loss = -1;
    for (int f = 0; f < FILL_COUNT && d_loss < 0; f++) begin
      int d = f % DESTS;
      if (d != d_double && d != d_single && d != pair[0] && d != pair[2] && f / DESTS != 2 &&
          offer_count(f, best + OFFER_GAP) < best + 2 * OFFER_GAP) begin
        d_loss = d;
        s_loss = f / DESTS;
        count_loss = offer_count(f, best + OFFER_GAP);
      end
    end
    if (d_loss < 0) fail("stimulus error: no destination for the hit without retirement");

    // a pair retired exactly 40 cycles before its offer is always seen
    d_window = -1;
    for (int f = 0; f < FILL_COUNT && d_window < 0; f++) begin
      int d = f % DESTS;
      if (d != d_double && d != d_single && d != pair[0] && d != pair[2] && d != d_loss && f / DESTS != 6 &&
          offer_count(f, count_loss + OFFER_GAP) < count_loss + 2 * OFFER_GAP) begin
        d_window = d;
        s_window = f / DESTS;
        count_window = offer_count(f, count_loss + OFFER_GAP);
      end
    end
    if (d_window < 0) fail("stimulus error: no destination for the window case");
    $display("plan: double hit dest %0d at count %0d, single hit dest %0d at %0d, pair %0d/%0d at %0d and %0d/%0d at %0d, loss hit dest %0d at %0d",
             d_double, count_double, d_single, count_single, pair[0], pair[1], pair_count[0],
             pair[2], pair[3], pair_count[1], d_loss, count_loss);

    avoid_dests = '{d_double, d_single, pair[0], pair[2], d_loss, d_window};
    select_run = 1'b1;
    fork
      select_driver();
    join_none
    tick();

    // the pairs to be offered again go in first, the survivor of the shared index after the other
    feedback_held(d_double, 0, KIND_ECN, t);
    feedback_held(d_single, 0, KIND_ECN, t);
    feedback_held(pair[0], pair[1], KIND_ECN, t);
    feedback_held(pair[2], pair[3], KIND_ECN, t);
    feedback_held(d_loss, s_loss, KIND_ECN, t);

    // first refill: its first candidate hits, the next is clean
    step = "refill whose first candidate hits";
    offer(d_double, 5, count_double, 1'b1, t);
    if (model.refills[model.refills.size() - 1].lookups != 2)
      fail("stimulus error: the first refill was planned to take two candidates");
    observe(d_double, 5, 1'b1, t);

    // second refill: first candidate clean, lands within the bound
    step = "refill with a clean first candidate";
    offer(d_single, 3, count_single, 1'b1, t);
    if (model.refills[model.refills.size() - 1].lookups != 1)
      fail("stimulus error: the second refill was planned to take one candidate");
    observe(d_single, 3, 1'b1, t);

    // the replaced pair is clean again, the survivor hits
    step = "two pairs of one index";
    if (pair_count[0] < pair_count[1]) begin
      offer(pair[0], 6, pair_count[0], 1'b0, t);
      observe(pair[0], 6, 1'b0, t);
      offer(pair[2], 6, pair_count[1], 1'b1, t);
      observe(pair[2], 6, 1'b1, t);
    end else begin
      offer(pair[2], 6, pair_count[1], 1'b1, t);
      observe(pair[2], 6, 1'b1, t);
      offer(pair[0], 6, pair_count[0], 1'b0, t);
      observe(pair[0], 6, 1'b0, t);
    end

    select_run = 1'b0;
    drain();
    check_counters_exact("after blacklist hits and refills");

    // HIT_COUNT counts every candidate found, also one whose record does not retire
    step = "hit without retirement";
    select_run = 1'b1;
    fork
      select_driver();
    join_none
    tick();
    begin
      logic [31:0] hits = model.hit_count;
      logic [31:0] retired = model.retire_count;
      filler_to(count_loss);
      feedback_held(d_loss, 2, KIND_LOSS, t);
      if (model.hit_count != hits + 1 || model.retire_count != retired)
        fail("stimulus error: the loss feedback was planned to hit without retiring");
    end
    filler_cycles(50);
    select_run = 1'b0;
    drain();
    expect_reg(ADDR_HIT_COUNT, model.hit_count, "HIT_COUNT after a hit by a feedback that did not retire");

    step = "pair retired 40 cycles before its offer";
    select_target = -2;
    select_run = 1'b1;
    fork
      select_driver();
    join_none
    tick();
    filler_to(count_window - 40);
    feedback_held(d_window, s_window, KIND_ECN, t_window);
    filler_to(count_window);
    begin
      logic [31:0] hits = model.hit_count;
      feedback_held(d_window, 6, KIND_ECN, t);
      figure("window_case_cycles", t - t_window);
      if (t - t_window < BLACKLIST_WINDOW || model.hit_count != hits + 1)
        fail("stimulus error: the window case was planned to hit 40 cycles after its retirement");
    end
    observe(d_window, 6, 1'b1, t);
    select_run = 1'b0;
    drain();
    check_counters_exact("after the window case");

    // plan: pairs left waiting for insertion in each bank, bursts of hits to each slice, and
    // twenty hits over all slices, once with dest[9] set and once clear
    step = "plan of queued pairs and refills";
    write_config(ADDR_STAMP_SHIFT, 3);
    begin
      longint cursor = longint'(model.event_count) + 160;
      longint limit = longint'(model.event_count) + 3000;
      longint queued_count[2];
      longint burst_base[4];
      longint group_base[2];
      planned_t retire_first[$];

      // one pair per bank, with word bit 7 set
      for (int bank = 0; bank < 2; bank++) begin
        int f = fill_of_count(cursor);
        while (cursor < limit && !(plannable(f) && f % 2 == bank &&
                                   blacklist_index(10'(f % DESTS), fill_value(f % DESTS, f / DESTS)) & (1 << 7))) begin
          cursor++;
          f = fill_of_count(cursor);
        end
        if (cursor >= limit) fail("stimulus error: no record for a queued pair");
        queued_count[bank] = cursor;
        avoid_dests.push_back(f % DESTS);
        cursor += 60;
      end

      // counts base + 4 j fall on one slice
      for (int slice = 0; slice < 4; slice++) begin
        bit ok = 1'b0;
        while (!ok && cursor < limit) begin
          ok = cursor % 4 == (slice ^ 1);
          for (int j = 0; j < 4 && ok; j++) ok = plannable(fill_of_count(cursor + 4 * j)) &&
                                                 fill_of_count(cursor + 4 * j) % 4 == slice;
          if (!ok) cursor++;
        end
        if (!ok) fail("stimulus error: no records for a burst of hits");
        burst_base[slice] = cursor;
        for (int j = 0; j < 4; j++) begin
          int f = fill_of_count(cursor + 4 * j);
          avoid_dests.push_back(f % DESTS);
          retire_first.push_back(planned(f % DESTS, f / DESTS, KIND_ECN, 1'b0));
        end
        cursor += 20;
      end

      cursor += GROUP_SIZE + 10;
      for (int group = 0; group < 2; group++) begin
        bit ok = 1'b0;
        while (!ok && cursor < limit) begin
          ok = 1'b1;
          for (int j = 0; j < GROUP_SIZE && ok; j++) ok = plannable(fill_of_count(cursor + j)) &&
                                                 (fill_of_count(cursor + j) % DESTS >= 512) == (group == 0);
          if (!ok) cursor++;
        end
        if (!ok) fail("stimulus error: no records for a group of hits");
        group_base[group] = cursor;
        for (int j = 0; j < GROUP_SIZE; j++) avoid_dests.push_back(fill_of_count(cursor + j) % DESTS);
        cursor += 2 * GROUP_SIZE + 20;
      end
      $display("plan: queued pairs at counts %0d and %0d, bursts at %0d %0d %0d %0d, groups at %0d and %0d",
               queued_count[0], queued_count[1], burst_base[0], burst_base[1], burst_base[2], burst_base[3],
               group_base[0], group_base[1]);

      // the pairs of the bursts and groups go into the blacklist well ahead
      begin
        longint t;
        send_planned(retire_first, 1'b0, t);
      end

      // Every count between a pair's retirement and its offer 50 cycles later is looked up in the
      // pair's bank, which keeps the insert queue from writing that bank. The offer must still hit.
      step = "pairs waiting in the insert queue";
      for (int bank = 0; bank < 2; bank++) begin
        int f = fill_of_count(queued_count[bank]);
        int d = f % DESTS;
        int first = model.refills.size();
        longint t_retire;
        longint t;
        planned_t plan[$];
        filler_to(queued_count[bank] - 50);
        ack_others('{d}, '{1});
        plan.push_back(planned(d, f / DESTS, KIND_ECN, 1'b0));
        send_planned(plan, 1'b0, t_retire);
        bank_filler_to(bank, queued_count[bank]);
        plan.delete();
        plan.push_back(planned(d, 1, KIND_ECN, 1'b1));
        send_planned(plan, 1'b0, t);
        figure($sformatf("queued_pair%0d_cycles", bank), t - t_retire);
        if (t - t_retire < BLACKLIST_WINDOW) fail("stimulus error: the queued pair was offered too early");
        observe_refills('{d}, '{1}, first, t);
      end

      // four hits among sixteen feedbacks to one slice, one per cycle
      step = "bursts of hits to one slice";
      for (int slice = 0; slice < 4; slice++) begin
        int dests[$];
        int slots[$];
        int first = model.refills.size();
        longint t;
        planned_t plan[$];
        filler_to(burst_base[slice]);
        for (int k = 0; k < 16; k++)
          if (k % 4 == 0) begin
            int d = fill_of_count(burst_base[slice] + k) % DESTS;
            plan.push_back(planned(d, 3, KIND_ECN, 1'b1));
            dests.push_back(d);
            slots.push_back(3);
          end else plan.push_back(planned(slice_dest(slice), rnd.below(POOL_DEPTH), KIND_LOSS, 1'b0));
        ack_others(dests, slots);
        send_planned(plan, 1'b0, t);
        observe_refills(dests, slots, first, t);
      end

      // Twenty hits two cycles apart, five in each slice, keep the refill queue deep. A pair
      // that a later retirement has pushed out of its index is offered all the same, as a miss.
      step = "twenty refills at once";
      for (int group = 0; group < 2; group++) begin
        int dests[$];
        int slots[$];
        int all[$];
        int first;
        int slot = group == 0 ? 5 : 2;
        longint t;
        planned_t plan[$];
        filler_to(group_base[group] - GROUP_SIZE - 10);
        for (int j = 0; j < GROUP_SIZE; j++) begin
          int f = fill_of_count(group_base[group] + j);
          plan.push_back(planned(f % DESTS, f / DESTS, KIND_ECN, 1'b0));
          all.push_back(f % DESTS);
          slots.push_back(slot);
        end
        send_planned(plan, 1'b0, t);
        ack_others(all, slots);
        filler_to(group_base[group]);
        plan.delete();
        slots.delete();
        for (int j = 0; j < GROUP_SIZE; j++) begin
          int f = fill_of_count(group_base[group] + j);
          bit hit = listed(f % DESTS, fill_value(f % DESTS, f / DESTS));
          plan.push_back(planned(f % DESTS, slot, KIND_ECN, hit));
          if (hit) begin
            dests.push_back(f % DESTS);
            slots.push_back(slot);
          end
        end
        if (dests.size() < GROUP_SIZE - 2) fail("stimulus error: too many pairs of the group were pushed out");
        first = model.refills.size();
        send_planned(plan, 1'b1, t);
        observe_refills(dests, slots, first, t);
      end
    end
    drain();

    // plan: a chain of two-lookup refills, then plain hits right behind it
    step = "plan of a full refill queue";
    write_config(ADDR_STAMP_SHIFT, 6);
    begin
      int target = 3;
      int n = int'(model.refill_count);
      int chain = 0;
      longint low = longint'(model.event_count) + 300;
      longint hit_counts[$];
      int hit_dests[$];
      planned_t retire_first[$];
      planned_t plan[$];
      longint t;
      int first;

      while (chain < CHAIN_MAX) begin
        int f = refill_record(n);
        int d = f % DESTS;
        int offered = -1;
        longint best = -1;
        if (f < 0 || f / DESTS == target || !plannable(f) || !model.valid[d * POOL_DEPTH + target] ||
            listed(d, entropy_hash(10'(d), model.seed, 1'b1, 21'(n + 1))))
          break;
        for (int s = 0; s < POOL_DEPTH; s++) begin
          longint c = offer_count(s * DESTS + d, low);
          if (s != target && s != f / DESTS && plannable(s * DESTS + d) && c >= 0 && (best < 0 || c < best)) begin
            best = c;
            offered = s;
          end
        end
        if (best < 0 || (chain > 0 && best > low + 200)) break;
        retire_first.push_back(planned(d, f / DESTS, KIND_ECN, 1'b0));
        retire_first.push_back(planned(d, offered, KIND_ECN, 1'b0));
        avoid_dests.push_back(d);
        hit_counts.push_back(best);
        hit_dests.push_back(d);
        low = best + 1;
        n += 2;
        chain++;
      end
      if (chain < 8) fail($sformatf("stimulus error: a chain of %0d two-lookup refills is too short", chain));

      for (longint c = low; c < low + 2 * TAIL_MAX && hit_dests.size() < chain + TAIL_MAX; c++) begin
        int f = fill_of_count(c);
        if (plannable(f) && f / DESTS != target && model.valid[(f % DESTS) * POOL_DEPTH + target]) begin
          retire_first.push_back(planned(f % DESTS, f / DESTS, KIND_ECN, 1'b0));
          avoid_dests.push_back(f % DESTS);
          hit_counts.push_back(c);
          hit_dests.push_back(f % DESTS);
        end
      end
      $display("plan: %0d two-lookup refills from refill count %0d and %0d plain hits, at counts %0d to %0d",
               chain, model.refill_count, hit_dests.size() - chain, hit_counts[0], hit_counts[$]);
      send_planned(retire_first, 1'b0, t);
      foreach (retire_first[i])
        if (!listed(retire_first[i].dest, fill_value(retire_first[i].dest, retire_first[i].slot)))
          fail("stimulus error: a retired fill value of the full refill queue was pushed out");

      // hits fill the refill queue while the chain drains it at half rate
      step = "full refill queue";
      filler_to(hit_counts[0]);
      for (longint c = hit_counts[0], k = 0; c <= hit_counts[$]; c++)
        if (c == hit_counts[k]) begin
          plan.push_back(planned(hit_dests[k], target, KIND_ECN, 1'b1));
          k++;
        end else plan.push_back(planned(-1, 0, KIND_LOSS, 1'b0));
      first = model.refills.size();
      send_counts(plan);
      if (model.refills.size() - first != hit_dests.size())
        fail("stimulus error: the planned refills did not all start");
      for (int id = first; id < first + chain; id++)
        if (model.refills[id].lookups != 2) fail("stimulus error: a refill of the chain did not take two candidates");
      figure("full_queue_refills", hit_dests.size());

      // after the last landing the other slots are acknowledged, so a select sees the refill
      while (cyc <= model.last_deadline() + 1) tick();
      foreach (hit_dests[i])
        for (int s = 0; s < POOL_DEPTH; s++)
          if (s != target) feedback_held(hit_dests[i], s, KIND_ACK, t);
      foreach (hit_dests[i]) begin
        if (oldest_slot(hit_dests[i]) != target) fail("stimulus error: a refilled slot is not the oldest");
        send_select(hit_dests[i], t);
      end
      wait_response(t);
    end
    drain();

    // plan: slot 0 of one destination per slice, whose candidate repeats a fill value retired before
    step = "plan of invalid slots";
    write_config(ADDR_STAMP_SHIFT, 15);
    begin
      longint low = longint'(model.event_count) + 100;
      int dests[4];
      longint counts[4];
      planned_t retire_first[$];
      longint t;
      for (int slice = 0; slice < 4; slice++) begin
        int chosen = -1;
        longint best = -1;
        for (int f = slice; f < FILL_COUNT; f += 4) begin
          longint c;
          if (f / DESTS == 0 || !plannable(f)) continue;
          c = offer_count(f, low);
          if (c >= 0 && (best < 0 || c < best)) begin
            best = c;
            chosen = f;
          end
        end
        if (chosen < 0) fail("stimulus error: no record for an invalid slot");
        dests[slice] = chosen % DESTS;
        counts[slice] = best;
        avoid_dests.push_back(chosen % DESTS);
        retire_first.push_back(planned(chosen % DESTS, chosen / DESTS, KIND_ECN, 1'b0));
        low = best + 8;
      end
      $display("plan: invalid slot 0 of dests %0d %0d %0d %0d at counts %0d %0d %0d %0d",
               dests[0], dests[1], dests[2], dests[3], counts[0], counts[1], counts[2], counts[3]);
      send_planned(retire_first, 1'b0, t);

      step = "feedback and selects to an invalid slot";
      foreach (dests[i]) invalid_slot_case(dests[i], counts[i]);
    end
    drain();
    check_counters_exact("at the end");
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // core reset
  // ---------------------------------------------------------------------------

  // random traffic in the background until stopped
  bit background = 1'b0;

  task automatic background_traffic();
    while (background) begin
      tick();
      if (background) begin
        logic held_valid = sel_valid;
        logic [9:0] held_dest = sel_dest;
        drive_random_cycle();
        if (selects_held) begin
          sel_valid = held_valid;
          sel_dest = held_dest;
        end
      end
    end
  endtask

  task automatic start_background();
    background = 1'b1;
    fork
      background_traffic();
    join_none
  endtask

  task automatic stop_background();
    background = 1'b0;
    tick();
    tick();
    sel_valid = 1'b0;
    fb_valid = 1'b0;
  endtask

  // after a fill, a check of the fill values and of the traffic
  task automatic traffic_check(int cycles);
    write_config(ADDR_STAMP_SHIFT, 0);
    random_traffic(cycles);
    drain();
    check_counters_exact("after traffic");
  endtask

  // Selects and feedback to one slice in every cycle, each held until taken, from an empty
  // block at even C. Rows 4 and up, and one ack or ECN per record, so nothing retires and the
  // counts repeat exactly after every fill.
  localparam int RATE_CYCLES = 100;

  task automatic slice_rate(int slice, output int selects, output int feedbacks);
    selects = 0;
    feedbacks = 0;
    align_parity(0);
    for (int n = 0; n <= RATE_CYCLES; n++) begin
      if (n > 0) begin
        if (last_sel_fire) selects++;
        if (last_fb_fire) feedbacks++;
      end
      if (n == RATE_CYCLES) break;
      sel_valid = 1'b1;
      sel_dest = 10'((4 + (5 * selects) % 252) * 4 + slice);
      fb_valid = 1'b1;
      fb_dest = 10'((4 + feedbacks) * 4 + slice);
      fb_slot = 3'(feedbacks % POOL_DEPTH);
      fb_kind = 2'(feedbacks % 2 == 0 ? KIND_ACK : KIND_ECN);
      tick();
    end
    sel_valid = 1'b0;
    fb_valid = 1'b0;
    drain();
  endtask

  task automatic slice_rates(output int rates[8]);
    for (int slice = 0; slice < 4; slice++) slice_rate(slice, rates[2 * slice], rates[2 * slice + 1]);
  endtask

  // rst_n falls `fall_ns` after a rising edge of clk and stays low for `width_ns`
  task automatic reset_pulse(real fall_ns, real width_ns);
    @(posedge clk);
    #(fall_ns * 1ns);
    if (expected.size() == 0) fail("stimulus error: no select response outstanding at the short reset");
    core_reset_assert();
    #((width_ns - 0.001) * 1ns);
    core_reset_release();
  endtask

  // Spread traffic as in the workload, with non-ack feedback only, and the pulse in its 60th cycle
  task automatic short_reset_round(real fall_ns, real width_ns, int baseline[8]);
    int rates[8];
    string what = $sformatf("core reset of %0.3f ns from %0.3f ns after an edge", width_ns, fall_ns);
    step = {what, " in mid-traffic"};
    disturb_first_written(SEED_RESET);
    for (int i = 0; i < 80; i++) begin
      int d;
      int s;
      tick();
      if (i == 60) begin
        check_fill_visible(SEED_RESET, "the short reset");
        fork
          reset_pulse(fall_ns, width_ns);
        join_none
      end
      sel_valid = 1'b1;
      sel_dest = 10'(slice_dest(int'(cyc % 4)));
      fb_valid = 1'b1;
      for (int tries = 0; tries < 16; tries++) begin
        d = slice_dest(int'((cyc + 2) % 4));
        s = rnd.below(POOL_DEPTH);
        if (!model.refill_pending(d, s)) break;
      end
      fb_dest = 10'(d);
      fb_slot = 3'(s);
      fb_kind = 2'(1 + rnd.below(3));
    end
    tick();
    sel_valid = 1'b0;
    fb_valid = 1'b0;
    if (!fill_wait) fail("bench error: the short reset did not start a fill");
    start_first_selects();
    finish_first_selects(what);
    check_reset_fill();

    // credits: every slice takes as many events as it did before any short reset
    slice_rates(rates);
    for (int slice = 0; slice < 4; slice++)
      if (rates[2 * slice] != baseline[2 * slice] || rates[2 * slice + 1] != baseline[2 * slice + 1])
        fail($sformatf("after the %s slice %0d took %0d selects and %0d feedbacks in %0d cycles, %0d and %0d before",
                       what, slice, rates[2 * slice], rates[2 * slice + 1], RATE_CYCLES,
                       baseline[2 * slice], baseline[2 * slice + 1]));
    check_counters_exact({"after the ", what});
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    longint t;
    longint t_rise;
    int d_sel;
    int d_fb;
    int baseline[8];
    real pulse_fall[3] = '{0.3, 0.85, 0.3};
    real pulse_width[3];
    start_block();

    // slice rates with the registers at their defaults, as after every reset
    step = "slice rates after the first fill";
    slice_rates(baseline);
    for (int slice = 0; slice < 4; slice++)
      figure($sformatf("slice%0d_events_per_%0d_cycles", slice, RATE_CYCLES), baseline[2 * slice] + baseline[2 * slice + 1]);
    write_config(ADDR_STAMP_SHIFT, 0);
    set_thresholds(2, 2, 1);

    // reset in mid-traffic, with a write raised in the first reg_clk cycle after rst_n rises
    step = "reset in mid-traffic";
    start_background();
    wait_cycles(400);
    background = 1'b0;
    tick();
    drive_random_cycle();
    sel_valid = 1'b1;
    fb_valid = 1'b1;
    core_reset_assert();
    wait_cycles(10);
    #(0.13 * 1ns);
    core_reset_release();
    fork
      reg_write_value(ADDR_ECN_THRESHOLD, 3);
    join_none

    // every port is used in the first cycle after the fill: select and feedback wait for it
    step = "first cycle after the fill";
    d_sel = rnd.below(DESTS);
    d_fb = (d_sel + 1) % DESTS;
    tick();
    sel_valid = 1'b1;
    sel_dest = 10'(d_sel);
    fb_valid = 1'b1;
    fb_dest = 10'(d_fb);
    fb_slot = 3'd0;
    fb_kind = 2'(KIND_TIMEOUT);
    wait_fill(20000);
    check_reset_fill();
    t_rise = cyc0;
    sel_valid = 1'b0;
    fb_valid = 1'b0;
    if (last_sel_time != t_rise || last_fb_time != t_rise) fail("select or feedback not taken in the first cycle after the fill");
    fork
      begin
        reg_read_value(ADDR_ECN_THRESHOLD, data);
        if (data != 3) fail($sformatf("ECN_THRESHOLD read %0d after the write raised right after rst_n rose, expected 3", data));
      end
    join_none
    expect_latency(t_rise, 8, "select in the first cycle after the fill");
    send_select(d_fb, t);
    wait_response(t);
    wait_cycles(200);
    expect_reg(ADDR_SEED, SEED_RESET, "SEED after reset");
    expect_reg(ADDR_LOSS_THRESHOLD, 2, "LOSS_THRESHOLD after reset");
    expect_reg(ADDR_STAMP_SHIFT, 10, "STAMP_SHIFT after reset");
    traffic_check(600);

    // reset before a SEED write reaches the core, falling late in a clk cycle under traffic:
    // the write lands after the fill started, so the fill keeps the default seed
    step = "reset before a write reaches the core";
    disturb_first_written(SEED_RESET);
    start_background();
    wait_cycles(300);
    check_fill_visible(SEED_RESET, "the long reset");
    reg_raise(1'b1, ADDR_SEED, 32'h1234_5678);
    @(posedge clk);
    #(0.7 * 1ns);
    core_reset_assert();
    background = 1'b0;
    wait_cycles(40);
    sel_valid = 1'b0;
    fb_valid = 1'b0;
    #(0.31 * 1ns);
    core_reset_release();
    start_first_selects();
    reg_wait_ack(REG_TIMEOUT, data);
    model.write_register(ADDR_SEED, 32'h1234_5678);
    reg_lower();
    wait_fill(20000);
    check_reset_fill();
    finish_first_selects("long reset");
    if (fill_seed != SEED_RESET) fail("bench error: fill seed");
    expect_reg(ADDR_SEED, 32'h1234_5678, "SEED written across a core reset");
    traffic_check(600);

    // reset after reg_ack rose: not repeated, reg_ack held until reg_req falls
    step = "reset after reg_ack rose";
    reg_raise(1'b1, ADDR_LOSS_THRESHOLD, 6);
    reg_wait_ack(REG_TIMEOUT, data);
    repeat (2) @(posedge reg_clk);
    #(1.1 * 1ns);
    core_reset_assert();
    wait_cycles(30);
    core_reset_release();
    repeat (6) @(posedge reg_clk);
    if (!reg_ack) fail("reg_ack fell during a core reset while reg_req was high");
    reg_lower();
    repeat (20) @(negedge reg_clk);
    if (reg_ack) fail("reg_ack rose again after a core reset");
    wait_fill(20000);
    check_reset_fill();
    expect_reg(ADDR_LOSS_THRESHOLD, 2, "LOSS_THRESHOLD after a reset that followed its write's acknowledge");
    traffic_check(300);

    // reset after reg_req fell while reg_ack is still high: reg_ack falls, nothing is repeated
    step = "reset after reg_req fell";
    reg_raise(1'b1, ADDR_ECN_THRESHOLD, 6);
    reg_wait_ack(REG_TIMEOUT, data);
    @(posedge reg_clk);
    #(REG_DRIVE_NS * 1ns);
    reg_req = 1'b0;
    #(0.3 * 1ns);
    core_reset_assert();
    wait_cycles(30);
    core_reset_release();
    repeat (12) @(negedge reg_clk);
    if (reg_ack) fail("reg_ack still high 12 reg_clk cycles after reg_req fell across a core reset");
    wait_fill(20000);
    check_reset_fill();
    expect_reg(ADDR_ECN_THRESHOLD, 4, "ECN_THRESHOLD after a reset in the last phase of its write");

    // reset during the second of two writes, early and two reg_clk cycles before its acknowledge
    step = "reset during the second write";
    for (int round = 0; round < 2; round++) begin
      int phase;
      reg_write_value(ADDR_TIMEOUT_THRESHOLD, 3);
      phase = round == 0 ? 1 : (reg_latency > 3 ? reg_latency - 2 : 1);
      reg_raise(1'b1, ADDR_STAMP_SHIFT, 5);
      repeat (phase) @(posedge reg_clk);
      #(0.9 * 1ns);
      if (reg_ack) fail("bench error: the second write was acknowledged before the reset");
      core_reset_assert();
      wait_cycles(25);
      core_reset_release();
      reg_wait_ack(REG_TIMEOUT, data);
      model.write_register(ADDR_STAMP_SHIFT, 5);
      reg_lower();
      wait_fill(20000);
      check_reset_fill();
      expect_reg(ADDR_STAMP_SHIFT, 5, "STAMP_SHIFT written during a core reset");
      expect_reg(ADDR_TIMEOUT_THRESHOLD, 1, "TIMEOUT_THRESHOLD written before a core reset");
    end

    // Short resets in mid-traffic: one period early in the cycle and just before an edge, and
    // two periods. rst_n has a minimum width of one period.
    pulse_width = '{period_ns, period_ns, 2.0 * period_ns};
    foreach (pulse_fall[i]) short_reset_round(pulse_fall[i], pulse_width[i], baseline);
    random_traffic(400);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // register port reset
  // ---------------------------------------------------------------------------

  task automatic reg_reset_pulse(int cycles);
    #(1.7 * 1ns);
    reg_rst_n = 1'b0;
    reg_rst_fall_time = $realtime;
    #(0.001 * 1ns);
    if (reg_ack) fail("reg_ack still high just after reg_rst_n fell");
    repeat (2) @(posedge reg_clk);
    #(REG_DRIVE_NS * 1ns);
    reg_req = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    #(4.1 * 1ns);
    reg_rst_n = 1'b1;
  endtask

  task automatic test_reg_reset();
    logic [31:0] data;
    longint t;
    int late;
    start_block();
    set_thresholds(2, 2, 1);
    write_config(ADDR_STAMP_SHIFT, 0);

    // no loss feedback in the traffic, so LOSS_THRESHOLD writes leave it alone
    kind_weight = '{40, 35, 0, 25};
    disturb_first_written(model.seed);
    start_background();
    reg_write_value(ADDR_LOSS_THRESHOLD, 4);
    late = reg_latency;
    figure("reg_access_cycles", reg_latency);

    // One reg_clk cycle before its acknowledge the write has reached the core and must land.
    // The acknowledge can come a cycle early as the clocks drift, which makes that round void.
    step = "register reset late in a write";
    for (int i = 0; i < 4; i++) begin
      logic [31:0] value = 32'(5 + i % 3);
      reg_raise(1'b1, ADDR_LOSS_THRESHOLD, value);
      repeat (late - 1) @(posedge reg_clk);
      #(7.7 * 1ns);
      if (reg_ack) begin
        model.write_register(ADDR_LOSS_THRESHOLD, value);
        reg_lower();
        continue;
      end
      reg_reset_pulse(6);
      model.write_register(ADDR_LOSS_THRESHOLD, value);
      expect_reg(ADDR_LOSS_THRESHOLD, value, "write interrupted late by a register reset");
    end

    // before any reg_clk edge saw it, a request is gone; one edge later it may or may not land
    step = "register reset early in a write";
    for (int i = 0; i < 4; i++) begin
      logic [31:0] previous = 32'(model.loss_threshold);
      logic [31:0] value = 32'(1 + i);
      reg_raise(1'b1, ADDR_LOSS_THRESHOLD, value);
      if (i % 2 == 1) @(posedge reg_clk);
      #(0.4 * 1ns);
      reg_reset_pulse(8);
      reg_read_value(ADDR_LOSS_THRESHOLD, data);
      if (i % 2 == 0 && data != previous)
        fail($sformatf("LOSS_THRESHOLD read %0d after a write that no reg_clk edge saw, expected %0d", data, previous));
      if (data != previous && data != value)
        fail($sformatf("LOSS_THRESHOLD read %0d after a write cut short, expected %0d or %0d", data, previous, value));
      model.write_register(ADDR_LOSS_THRESHOLD, data);
    end

    // a register reset while reg_ack is high drops it at once
    step = "register reset with reg_ack high";
    reg_raise(1'b0, ADDR_SEED, 0);
    reg_wait_ack(REG_TIMEOUT, data);
    reg_reset_pulse(4);
    expect_reg(ADDR_SEED, model.seed, "SEED read right after a register reset");

    // a read cut short, then a request in the first reg_clk cycle after the reset
    step = "register reset during a read";
    reg_raise(1'b0, ADDR_ID, 0);
    repeat (2) @(posedge reg_clk);
    reg_reset_pulse(3);
    expect_reg(ADDR_ID, ID_RESET, "ID read right after a register reset");
    check_counters_in_traffic();
    stop_background();
    drain();

    // no fill: the disturbed records still answer
    step = "records after register resets";
    check_fill_visible(model.seed, "the selects after the register resets");
    for (int d = 0; d < first_written; d++) send_select(d, t);
    wait_response(t);
    avoid_dests.delete();
    check_counters_exact("after register resets");
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // registers
  // ---------------------------------------------------------------------------

  task automatic rw_check(int addr, logic [31:0] mask);
    logic [31:0] patterns[4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    logic [31:0] original = model.register_value(addr);
    foreach (patterns[i]) begin
      reg_write_value(addr, patterns[i]);
      expect_reg(addr, patterns[i] & mask, $sformatf("read back of register %02h", addr));
    end
    reg_write_value(addr, original);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] new_seed;
    int readonly[$] = '{ADDR_ID, ADDR_STATUS, ADDR_BIST_STATUS, ADDR_SELECT_COUNT, ADDR_FEEDBACK_COUNT,
                        ADDR_RETIRE_COUNT, ADDR_INVALID_COUNT, ADDR_HIT_COUNT, ADDR_NOW};
    int unlisted[$] = '{'h10, 'h11, 'h13, 'h14, 'h17, 'h1F, 'h20, 'h23, 'h40, 'h43, 'h7F, 'h80, 'h81,
                        'h83, 'h87, 'hC3, 'hF0, 'hFF};

    // in the fill after reset: busy, and FILL or START writes are ignored
    step = "writes during the fill";
    wait_cycles(8);
    judging = 1'b1;
    @(posedge reg_clk);
    @(negedge reg_clk);
    reg_judging = 1'b1;
    #(1.3 * 1ns);
    reg_rst_n = 1'b1;
    wait_cycles(4);
    core_reset_release();
    wait_cycles(1000);
    expect_status(STATUS_IDLE | 32'h1, 32'hFFFF_FFFB, "STATUS during the fill");
    reg_write_value(ADDR_CONTROL, 1);
    reg_write_value(ADDR_BIST_CONTROL, 1);
    expect_reg(ADDR_BIST_STATUS, 0, "BIST_STATUS after a START during the fill");
    wait_fill(20000);
    check_reset_fill();
    wait_cycles(1000);
    if (fill_wait || fills_done != 1) fail("a FILL or START written during the fill was not ignored");

    // reset values
    step = "reset values";
    expect_reg(ADDR_ID, ID_RESET, "ID");
    expect_reg(ADDR_CONTROL, 0, "CONTROL");
    expect_status(STATUS_IDLE, 32'hFFFF_FFFF, "STATUS idle");
    expect_reg(ADDR_SEED, SEED_RESET, "SEED reset value");
    expect_reg(ADDR_ECN_THRESHOLD, 4, "ECN_THRESHOLD reset value");
    expect_reg(ADDR_LOSS_THRESHOLD, 2, "LOSS_THRESHOLD reset value");
    expect_reg(ADDR_TIMEOUT_THRESHOLD, 1, "TIMEOUT_THRESHOLD reset value");
    expect_reg(ADDR_STAMP_SHIFT, 10, "STAMP_SHIFT reset value");
    expect_reg(ADDR_BIST_CONTROL, 0, "BIST_CONTROL");
    expect_reg(ADDR_BIST_STATUS, 0, "BIST_STATUS reset value");
    check_counters_exact("reset value");
    check_now_register();

    // read and write
    step = "read and write";
    rw_check(ADDR_SEED, 32'hFFFF_FFFF);
    rw_check(ADDR_ECN_THRESHOLD, 32'h7);
    rw_check(ADDR_LOSS_THRESHOLD, 32'h7);
    rw_check(ADDR_TIMEOUT_THRESHOLD, 32'h7);
    rw_check(ADDR_STAMP_SHIFT, 32'hF);
    reg_write_value(ADDR_CONTROL, 32'hFFFF_FFFE);
    reg_write_value(ADDR_BIST_CONTROL, 32'hFFFF_FFFE);
    expect_reg(ADDR_CONTROL, 0, "CONTROL after a write without FILL");
    expect_reg(ADDR_BIST_CONTROL, 0, "BIST_CONTROL after a write without START");
    wait_cycles(200);
    if (fill_wait || !sel_ready || !fb_ready) fail("a write without FILL or START dropped the readies");

    // traffic, counters and NOW at a few stamp shifts, thresholds of 0 included
    step = "counters in traffic";
    for (int round = 0; round < 4; round++) begin
      write_config(ADDR_STAMP_SHIFT, round * 2);
      if (round == 2) set_thresholds(0, 0, 0);
      else set_thresholds(1 + rnd.below(7), 1 + rnd.below(7), rnd.below(4));
      fork
        random_traffic(1500);
        begin
          wait_cycles(300);
          check_counters_in_traffic();
          check_now_register();
        end
      join
      drain();
      check_counters_exact($sformatf("round %0d", round));
      check_now_register();
    end

    // NOW follows every STAMP_SHIFT value
    step = "NOW at every shift";
    for (int shift = 0; shift < 16; shift++) begin
      write_config(ADDR_STAMP_SHIFT, shift);
      check_now_register();
    end

    // read-only registers ignore writes
    step = "read-only registers";
    foreach (readonly[i]) begin
      logic [31:0] previous;
      reg_read_value(readonly[i], previous);
      reg_write_value(readonly[i], ~previous);
      if (readonly[i] == ADDR_NOW) check_now_register();
      else if (readonly[i] == ADDR_STATUS) expect_status(STATUS_IDLE, 32'hFFFF_FFFF, "STATUS after a write");
      else expect_reg(readonly[i], previous, "read-only register after a write");
    end

    // unlisted addresses read 0 and leave every register alone
    step = "unlisted addresses";
    foreach (unlisted[i]) begin
      reg_write_value(unlisted[i], 32'hFFFF_FFFF);
      expect_reg(unlisted[i], 0, "unlisted address");
    end
    for (int a = 0; a < 16; a++)
      if (a != ADDR_STATUS && a != ADDR_NOW) expect_reg(a, model.register_value(a), "register after unlisted writes");
    wait_cycles(100);
    if (fill_wait || !sel_ready || !fb_ready) fail("a write to an unlisted address dropped the readies");

    // FILL with a new seed
    step = "FILL with a new seed";
    new_seed = rnd.next();
    write_config(ADDR_SEED, new_seed);
    check_fill_visible(new_seed, "the FILL");
    reg_write_value(ADDR_CONTROL, 1);
    fill_armed();
    start_first_selects();
    wait_cycles(500);
    expect_status(STATUS_IDLE | 32'h1, 32'hFFFF_FFFB, "STATUS during a FILL");
    wait_fill(20000);
    figure("control_fill_cycles", fill_cycles);
    check_control_fill();
    finish_first_selects("FILL");
    expect_reg(ADDR_CONTROL, 0, "CONTROL after FILL");
    check_counters_exact("after FILL");
    set_thresholds(2, 2, 1);
    traffic_check(1500);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // BIST
  // ---------------------------------------------------------------------------

  task automatic test_bist();
    logic [31:0] data;
    longint bist_start;
    longint done_cycle;
    start_block();
    set_thresholds(2, 2, 1);
    write_config(ADDR_STAMP_SHIFT, 0);

    // START under traffic: accepted events finish, the readies stay down through BIST and fill
    step = "BIST under traffic";
    disturb_first_written(model.seed);
    start_background();
    wait_cycles(500);
    check_fill_visible(model.seed, "BIST");
    bist_start = cyc;
    reg_write_value(ADDR_BIST_CONTROL, 1);
    fill_armed();
    start_first_selects();
    model.bist_status = 0;
    expect_status(STATUS_IDLE | 32'h2, 32'hFFFF_FFFB, "STATUS during BIST");
    expect_reg(ADDR_BIST_STATUS, 32'h4000_0000, "BIST_STATUS during BIST");
    reg_write_value(ADDR_CONTROL, 1);
    reg_write_value(ADDR_BIST_CONTROL, 1);
    expect_reg(ADDR_BIST_CONTROL, 0, "BIST_CONTROL during BIST");
    done_cycle = -1;
    while (fill_wait && !failed) begin
      reg_read_value(ADDR_BIST_STATUS, data);
      if (data == (32'h8000_0000 | BIST_PASS_ALL)) begin
        if (done_cycle < 0) begin
          done_cycle = reg_ack_cycle;
          if (fill_wait) expect_status(STATUS_IDLE | 32'h1, 32'hFFFF_FFFF, "STATUS in the fill after BIST");
        end
      end else if (data != 32'h4000_0000 || done_cycle >= 0)
        fail($sformatf("BIST_STATUS read %08h, expected busy %08h or done %08h", data, 32'h4000_0000,
                       32'h8000_0000 | BIST_PASS_ALL));
      wait_cycles(1500);
    end
    if (done_cycle < 0) fail("BIST never read as done before the readies rose");
    model.bist_status = 32'h8000_0000 | BIST_PASS_ALL;
    figure("bist_cycles", done_cycle - bist_start);
    if (done_cycle - bist_start < 18000 || cyc0 - bist_start > 40000)
      fail($sformatf("BIST done %0d cycles after START and the fill over after %0d, expected about 23000 plus the fill",
                     done_cycle - bist_start, cyc0 - bist_start));
    figure("bist_and_fill_cycles", cyc0 - bist_start);
    finish_first_selects("BIST");
    wait_cycles(800);
    stop_background();
    drain();
    if (fills_done != 2) fail("a FILL written during BIST was not ignored");
    expect_reg(ADDR_BIST_STATUS, 32'h8000_0000 | BIST_PASS_ALL, "BIST_STATUS after BIST");
    expect_status(STATUS_IDLE, 32'hFFFF_FFFF, "STATUS after BIST");
    check_counters_exact("after BIST");

    // FILL with a new seed under traffic
    step = "FILL under traffic";
    write_config(ADDR_SEED, rnd.next());
    start_background();
    wait_cycles(400);
    reg_write_value(ADDR_CONTROL, 1);
    fill_armed();
    wait_fill(20000);
    figure("control_fill_cycles", fill_cycles);
    check_control_fill();
    wait_cycles(1500);
    stop_background();
    drain();
    check_counters_exact("after FILL under traffic");
    expect_reg(ADDR_BIST_STATUS, 32'h8000_0000 | BIST_PASS_ALL, "BIST_STATUS after FILL");

    // one faulty SRAM per run, which must clear its own pass bit and no other
    step = "BIST with a faulty SRAM";
    if (models_present != '1)
      fail($sformatf("SRAM models with cell faults found for pass bits %05h only", models_present));
    faulty_bist(6, FAULT_STUCK, 'hA7, 41, 1'b0, 0, 0, "stuck-at-0 cell in slice 1 SRAM 2");
    faulty_bist(9, FAULT_FLIP_ON_ONE, 'h3B, 50, 1'b0, 'hC4, 9,
                "slice 2 SRAM 1 cell inverted by every write of 1 to a cell of a higher word");
    faulty_bist(3, FAULT_SET_ON_RISE, 'h2E, 17, 1'b0, 'h91, 17,
                "slice 0 SRAM 3 cell set by a rising write to a cell of a higher word");
    faulty_bist(16, FAULT_STUCK, 'h5D3, 26, 1'b1, 0, 0, "stuck-at-1 cell in bank 0");
    faulty_bist(17, FAULT_CLEAR_ON_FALL, 'h6A0, 3, 1'b0, 'h19F, 30,
                "bank 1 cell cleared by a falling write to a cell of a lower word");

    // the fills after those runs went through the faulty cells, so the records are written again
    step = "FILL after the faulty SRAMs";
    reg_write_value(ADDR_CONTROL, 1);
    fill_armed();
    wait_fill(20000);
    check_control_fill();
    traffic_check(600);
    expect_reg(ADDR_BIST_STATUS, model.bist_status, "BIST_STATUS after the faulty runs and a FILL");
    finish_run();
  endtask

  // Two of the coupled pairs sit where a slightly different march passes them. A cell set by a
  // rising write to a higher word is read as 1 only in the descending read-0 element, and a
  // cell inverted by every write of 1 goes back to its value if each read also writes.
  task automatic faulty_bist(int sram, int kind, int word, int bit_index, bit value, int from_word,
                             int from_bit, string what);
    logic [31:0] data;
    logic [31:0] expected = 32'h8000_0000 | (BIST_PASS_ALL & ~(32'd1 << sram));
    bit done = 1'b0;
    fault_kind = kind;
    cell_word = word;
    cell_bit = bit_index;
    stuck_value = value;
    aggressor_word = from_word;
    aggressor_bit = from_bit;
    fault_sram = sram;
    reg_write_value(ADDR_BIST_CONTROL, 1);
    fill_armed();
    model.bist_status = 0;
    while (fill_wait && !failed) begin
      wait_cycles(2000);
      reg_read_value(ADDR_BIST_STATUS, data);
      if (data[31]) begin
        done = 1'b1;
        if (data != expected)
          fail($sformatf("%s: BIST_STATUS read %08h, expected %08h", what, data, expected));
      end else if (data != 32'h4000_0000 || done)
        fail($sformatf("%s: BIST_STATUS read %08h during the run, expected %08h", what, data, 32'h4000_0000));
    end
    if (!done) fail($sformatf("%s: BIST never read as done before the readies rose", what));
    fault_sram = -1;
    model.bist_status = expected;
    expect_reg(ADDR_BIST_STATUS, expected, {what, ", after the fill"});
  endtask

  // ---------------------------------------------------------------------------
  // stamp wrap
  // ---------------------------------------------------------------------------

  // waits for the drive point of the first cycle of stamp `tick_value` (STAMP_SHIFT = 2)
  task automatic wait_stamp(logic [5:0] tick_value);
    while (model.now_of(c_of(cyc)) != tick_value || c_of(cyc) % 4 != 0) tick();
  endtask

  task automatic test_stamp_wrap();
    longint t;
    logic [5:0] t0;
    longint first_cycle;
    int dests[4];
    start_block();
    write_config(ADDR_STAMP_SHIFT, 2);
    tick();

    // acknowledged 70 ticks ago has age 6 and loses to one acknowledged 10 ticks ago
    step = "wrapped ages";
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 4; i++) dests[i] = rnd.below(256) * 4 + i;
      t0 = model.now_of(c_of(cyc)) + 2;
      wait_stamp(t0);
      first_cycle = cyc;
      foreach (dests[i]) send_feedback(dests[i], 5, KIND_ACK, t);
      wait_stamp(6'(t0 + 60));
      foreach (dests[i]) send_feedback(dests[i], 2, KIND_ACK, t);
      for (int s = 0; s < POOL_DEPTH; s++)
        foreach (dests[i])
          if (s != 5 && s != 2) send_feedback(dests[i], s, KIND_ACK, t);
      if (cyc >= first_cycle + 70 * 4) fail("stimulus error: the wrapped stamp case ran late");
      wait_stamp(6'(t0 + 70));
      foreach (dests[i]) begin
        if (oldest_slot(dests[i]) != 2) fail("stimulus error: the wrapped stamp case does not pick slot 2");
        send_select(dests[i], t);
      end
      check_now_register();
    end
    drain();

    // random traffic at small shifts, where ages wrap all the time
    step = "traffic at small shifts";
    set_thresholds(3, 2, 2);
    for (int shift = 0; shift < 3; shift++) begin
      write_config(ADDR_STAMP_SHIFT, shift);
      kind_weight = '{60, 20, 10, 10};
      random_traffic(1500);
      drain();
    end
    check_counters_exact("after stamp wrap");
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // random soak: thresholds, shifts, rates and destination mixes change between phases
  // ---------------------------------------------------------------------------

  task automatic test_soak();
    start_block();
    for (int phase = 0; phase < 12; phase++) begin
      int mix = rnd.below(4);
      step = $sformatf("soak phase %0d", phase);
      set_thresholds(rnd.below(8), rnd.below(8), rnd.below(8));
      write_config(ADDR_STAMP_SHIFT, rnd.below(7));
      foreach (kind_weight[k]) kind_weight[k] = rnd.below(40);
      kind_weight[KIND_ACK] += 1;
      select_pct = 40 + rnd.below(61);
      feedback_pct = 40 + rnd.below(61);

      // everywhere, 32 or 128 destinations, or one slice
      hot_dests.delete();
      if (mix == 1 || mix == 2)
        repeat (mix == 1 ? 32 : 128) hot_dests.push_back(rnd.below(DESTS));
      else if (mix == 3)
        for (int d = rnd.below(4); d < DESTS; d += 4) hot_dests.push_back(d);

      fork
        random_traffic(2000);
        begin
          wait_cycles(700);
          check_counters_in_traffic();
          check_now_register();
        end
      join
      drain();
      check_counters_exact($sformatf("after soak phase %0d", phase));
    end
    hot_dests.delete();
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // scan shift, then back to functional operation
  // ---------------------------------------------------------------------------

  // 0, 1023 and a spread of destinations in between
  function automatic int sweep_dest(int j);
    return j == 199 ? 1023 : j * 5;
  endfunction

  // A four-phase access timed by clk alone, since in test mode the port takes clk
  task automatic test_mode_access(bit write, int addr, logic [31:0] data, output logic [31:0] rdata);
    int n = 0;
    reg_write = write;
    reg_addr = 8'(addr);
    reg_wdata = data;
    reg_req = 1'b1;
    do begin
      tick();
      n++;
    end while (!reg_ack && n < 400);
    if (!reg_ack) fail($sformatf("no reg_ack in test mode 400 clk cycles after the request to register %02h", addr));
    rdata = reg_rdata;
    reg_req = 1'b0;
    n = 0;
    do begin
      tick();
      n++;
    end while (reg_ack && n < 400);
    if (reg_ack) fail("reg_ack did not fall in test mode after reg_req fell");
  endtask

  task automatic test_shift();
    logic [31:0] data;
    wait_cycles(10);
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    figure("shift_start_ns", ns_now());

    // Reads of ID run through the shift, and only their timing is checked, because on a netlist
    // with scan chains the port's flops carry chain data instead.
    step = "register port in shift";
    begin
      logic ack_before = reg_ack;
      logic [31:0] rdata_before = reg_rdata;
      int acks = 0;
      reg_write = 1'b0;
      reg_addr = 8'(ADDR_ID);
      for (int shift_edge = 1; shift_edge <= 3000; shift_edge++) begin
        tick();
        if ((reg_ack != ack_before || reg_rdata != rdata_before) && (shift_edge - 1) % 5 != 0)
          fail($sformatf("reg_ack or reg_rdata changed on clk edge %0d of the shift, not one of every fifth from the first", shift_edge));
        if (reg_ack && !ack_before) acks++;
        ack_before = reg_ack;
        rdata_before = reg_rdata;
        reg_req = !reg_ack;
        for (int i = 0; i < SCAN_CHAINS; i++) scan_in[i] = rnd.chance(50);
      end
      reg_req = 1'b0;
      figure("shift_register_acks", acks);
    end
    figure("shift_end_ns", ns_now());
    scan_in = '0;
    scan_en = 1'b0;

    // capture mode: both resets act directly, and the register port answers on clk
    step = "register access in test mode";
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_cycles(16);
    test_mode_access(1'b0, ADDR_ID, 0, data);
    if (data != ID_RESET) fail($sformatf("ID read %08h in test mode, expected %08h", data, ID_RESET));
    test_mode_access(1'b1, ADDR_SEED, 32'h0F1E_2D3C, data);
    test_mode_access(1'b0, ADDR_SEED, 0, data);
    if (data != 32'h0F1E_2D3C) fail($sformatf("SEED read %08h in test mode after a write of 0F1E2D3C", data));
    test_mode = 1'b0;
    wait_cycles(4);

    reg_rst_n = 1'b0;
    reg_rst_fall_time = $realtime;
    core_reset_assert();
    wait_cycles(8);
    judging = 1'b1;
    @(posedge reg_clk);
    @(negedge reg_clk);
    reg_judging = 1'b1;
    #(1.3 * 1ns);
    reg_rst_n = 1'b1;
    wait_cycles(4);
    core_reset_release();
    wait_fill(20000);
    check_reset_fill();
    expect_reg(ADDR_ID, ID_RESET, "ID after shift");
    expect_reg(ADDR_SEED, SEED_RESET, "SEED after shift");
    expect_reg(ADDR_BIST_STATUS, 0, "BIST_STATUS after shift");
    check_counters_exact("after shift");

    // Every slot of 200 destinations, read while now is 1 and the fill stamps are 0:
    // a select returns the lowest slot not yet acknowledged.
    step = "fill sweep";
    write_config(ADDR_STAMP_SHIFT, 11);
    while (c_of(cyc) < 2048) tick();
    for (int slot = 0; slot < POOL_DEPTH; slot++)
      for (int j = 0; j <= 200; j++) begin
        int expect_slot;
        if (j < 200 && oldest_slot(sweep_dest(j)) != slot)
          fail("stimulus error: the fill sweep does not see the planned slot");
        while (!sel_ready || !fb_ready) begin
          sel_valid = 1'b0;
          fb_valid = 1'b0;
          tick();
        end
        sel_valid = j < 200;
        sel_dest = 10'(sweep_dest(j));
        fb_valid = j > 0;
        fb_dest = 10'(sweep_dest(j - 1));
        fb_slot = 3'(slot);
        fb_kind = 2'(KIND_ACK);
        tick();
      end
    sel_valid = 1'b0;
    fb_valid = 1'b0;
    if (c_of(cyc) >= 4096) fail("stimulus error: the fill sweep ran past its stamp window");
    drain();
    traffic_check(1000);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------

  initial begin
    int unsigned period_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", run_seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    period_ps = int'(period_ns * 1000.0 + 0.5);
    clk_high_ns = real'(period_ps / 2) / 1000.0;
    clk_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    drive_ns = real'(period_ps / 4) / 1000.0;
    rnd = new(64'(run_seed) * 64'd1_000_003 + 64'(test_name.len()));
    case (test_name)
      "workload": watchdog_ns = 40000.0;
      "blacklist": watchdog_ns = 120000.0;
      "core_reset": watchdog_ns = 140000.0;
      "soak": watchdog_ns = 100000.0;
      "bist": watchdog_ns = 240000.0;
      "registers": watchdog_ns = 80000.0;
      default: watchdog_ns = 40000.0;
    endcase
    run_clocks();
    step = test_name;
    if (!(test_name inside {"workload", "latency", "order", "retire", "blacklist", "core_reset", "reg_reset",
                            "registers", "bist", "stamp_wrap", "shift", "soak"}))
      fail($sformatf("unknown test %s", test_name));
    started = 1'b1;
  end

  // one process per test keeps each one a separate function for the C++ compiler
  bit started = 1'b0;
  initial begin wait (started); if (test_name == "workload") test_workload(); end
  initial begin wait (started); if (test_name == "latency") test_latency(); end
  initial begin wait (started); if (test_name == "order") test_order(); end
  initial begin wait (started); if (test_name == "retire") test_retire(); end
  initial begin wait (started); if (test_name == "blacklist") test_blacklist(); end
  initial begin wait (started); if (test_name == "core_reset") test_core_reset(); end
  initial begin wait (started); if (test_name == "reg_reset") test_reg_reset(); end
  initial begin wait (started); if (test_name == "registers") test_registers(); end
  initial begin wait (started); if (test_name == "bist") test_bist(); end
  initial begin wait (started); if (test_name == "stamp_wrap") test_stamp_wrap(); end
  initial begin wait (started); if (test_name == "shift") test_shift(); end
  initial begin wait (started); if (test_name == "soak") test_soak(); end

endmodule
