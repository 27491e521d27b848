// Port bounds of evm_top: select latency under contention, reg_ack rise and fall
module port_bounds_tb;

  import evm_pkg::POOL_DEPTH;
  import evm_pkg::SCAN_CHAINS;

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
  wire [SCAN_CHAINS-1:0] scan_out;

  evm_top dut (
    .clk,
    .rst_n,
    .sel_valid,
    .sel_dest,
    .sel_ready,
    .sel_resp_valid,
    .sel_resp_value,
    .sel_resp_slot,
    .fb_valid,
    .fb_dest,
    .fb_slot,
    .fb_kind,
    .fb_ready,
    .reg_clk,
    .reg_rst_n,
    .reg_req,
    .reg_write,
    .reg_addr,
    .reg_wdata,
    .reg_ack,
    .reg_rdata,
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out
  );

  // bounds, from plusargs
  int select_bound = 25;
  int rise_bound = 7;
  int fall_bound = 3;

  // timing in ps
  localparam int CLK_LOW_PS = 455;
  localparam int CLK_HIGH_PS = 454;
  localparam int CLK_PERIOD_PS = CLK_LOW_PS + CLK_HIGH_PS;
  localparam int DRIVE_PS = 227;
  localparam int REG_HALF_PS = 5000;
  localparam int REG_START_PS = 3317;

  // limits
  localparam int FILL_LIMIT = 9000;
  localparam int RESPONSE_LIMIT = 200;
  localparam int ACK_LIMIT = 40;
  localparam int IDLE_ACCESSES = 60;
  localparam int STAGE_MINIMUM = 10;
  localparam int UNCONTENDED = 9;
  localparam int PHASE_BINS = 9;

  // registers
  localparam int ADDR_ID = 'h00;
  localparam int ADDR_STATUS = 'h02;
  localparam int ADDR_SEED = 'h03;
  localparam int ADDR_ECN_THRESHOLD = 'h04;
  localparam int ADDR_SELECT_COUNT = 'h0A;
  localparam int ADDR_FEEDBACK_COUNT = 'h0B;
  localparam int ADDR_RETIRE_COUNT = 'h0C;
  localparam int ADDR_INVALID_COUNT = 'h0D;
  localparam logic [31:0] ID_VALUE = 32'h4556_4D01;
  localparam logic [31:0] SEED_RESET = 32'h9E37_79B9;
  localparam int ECN_RESET = 4;
  localparam int LOSS_RESET = 2;

  int faults = 0;

  function automatic void fault(string message);
    faults++;
    $display("ERROR %s", message);
  endfunction

  task automatic stop(string message);
    fault(message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // $realtime is copied to a real first, since Verilator 5.046 truncates it to whole ns when it
  // is scaled in one expression.
  function automatic longint now_ps();
    real now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // time since the last clk rising edge
  function automatic int phase_of(longint t);
    return int'(((t - CLK_LOW_PS) % CLK_PERIOD_PS + CLK_PERIOD_PS) % CLK_PERIOD_PS);
  endfunction

  // A cast inside a delay expression trips an internal error in Verilator 5.046.
  task automatic wait_ps(longint ps);
    real delay = ps;
    #(delay * 1ps);
  endtask

  // Two xorshift streams, so the register side does not shift the traffic. Verilator 5.046
  // returns 0 from a function with an inout argument called in a timed task, so each stream has
  // its own function.
  int unsigned core_random = 32'h2545_F491;
  int unsigned reg_random = 32'h9E37_79B9;

  function automatic int core_below(int limit);
    core_random ^= core_random << 13;
    core_random ^= core_random >> 17;
    core_random ^= core_random << 5;
    return int'(core_random % limit);
  endfunction

  function automatic int reg_below(int limit);
    reg_random ^= reg_random << 13;
    reg_random ^= reg_random >> 17;
    reg_random ^= reg_random << 5;
    return int'(reg_random % limit);
  endfunction

  // clocks
  initial forever begin
    #(CLK_LOW_PS * 1ps);
    clk = 1'b1;
    #(CLK_HIGH_PS * 1ps);
    clk = 1'b0;
  end

  // Between accesses the low phase of reg_clk is stretched by less than one clk period to set
  // the phase of the next request's first edge. A longer low phase is harmless to the port and
  // lets one run sweep the offset between the clocks.
  longint reg_edges = 0;
  longint reg_rise_ps = 0;
  int reg_stretch_ps = 0;

  initial begin
    #(REG_START_PS * 1ps);
    forever begin
      reg_edges++;
      reg_rise_ps = now_ps();
      reg_clk = 1'b1;
      #(REG_HALF_PS * 1ps);
      reg_clk = 1'b0;
      wait_ps(REG_HALF_PS + reg_stretch_ps);
      reg_stretch_ps = 0;
    end
  end

  initial begin
    #(400us);
    stop("watchdog at 400 us");
  end

  // workloads
  localparam int LONE = 0;
  localparam int SELECTS = 1;
  localparam int ACKS = 2;
  localparam int COUNTS = 3;
  localparam int BURSTS = 4;
  localparam int ONE_DEST = 5;
  localparam int SPARSE = 6;

  string load_name[$];
  int load_mode[$];
  int load_slice[$];
  int load_cycles[$];
  int load_selects[16];
  int load_held[16];
  int load_worst[16];
  int load_acks[16];
  int load_counts[16];

  function automatic void add_load(string name, int mode, int slice, int cycles);
    load_name.push_back($sformatf("%s, slice %0d", name, slice));
    load_mode.push_back(mode);
    load_slice.push_back(slice);
    load_cycles.push_back(cycles);
  endfunction

  // core-side monitor
  longint cycle = 0;
  longint fill_end = -1;
  longint release_cycle = 0;
  bit filled = 1'b0;
  bit traffic_on = 1'b0;
  bit traffic_done = 1'b0;
  int load = 0;

  // sampled mid-cycle, where inputs and registered outputs are stable
  logic sampled_sel_valid = 1'b0;
  logic sampled_sel_ready = 1'b0;
  logic [9:0] sampled_sel_dest = '0;
  logic sampled_fb_valid = 1'b0;
  logic sampled_fb_ready = 1'b0;
  logic [1:0] sampled_fb_kind = '0;
  logic sampled_resp_valid = 1'b0;

  always @(negedge clk) begin
    sampled_sel_valid = sel_valid;
    sampled_sel_ready = sel_ready;
    sampled_sel_dest = sel_dest;
    sampled_fb_valid = fb_valid;
    sampled_fb_ready = fb_ready;
    sampled_fb_kind = fb_kind;
    sampled_resp_valid = sel_resp_valid;
  end

  longint owed_cycle[$];
  int owed_load[$];
  int owed_dest[$];
  longint selects = 0;
  longint feedbacks = 0;
  longint responses = 0;
  int last_latency = 0;
  bit sel_fire = 1'b0;
  bit fb_fire = 1'b0;

  int worst_latency = 0;
  longint worst_cycle = 0;
  int worst_load = 0;
  int worst_dest = 0;
  int late_selects = 0;

  function automatic void respond();
    longint accepted;
    int which;
    int dest;
    int latency;
    if (owed_cycle.size() == 0) begin
      fault($sformatf("sel_resp_valid at C %0d with no select owed", cycle - fill_end));
      return;
    end
    accepted = owed_cycle.pop_front();
    which = owed_load.pop_front();
    dest = owed_dest.pop_front();
    latency = int'(cycle - accepted);
    responses++;
    last_latency = latency;
    if (latency > load_worst[which]) load_worst[which] = latency;
    if (latency > worst_latency) begin
      worst_latency = latency;
      worst_cycle = accepted;
      worst_load = which;
      worst_dest = dest;
    end
    if (latency > select_bound) begin
      late_selects++;
      if (late_selects <= 5)
        $display("late select: accepted at C %0d (dest %0d, slice %0d) in %s, sel_resp_valid at C %0d, %0d cycles",
                 accepted - fill_end, dest, dest % 4, load_name[which], cycle - fill_end, latency);
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n && !filled && sampled_sel_ready && sampled_fb_ready) begin
      filled = 1'b1;
      fill_end = cycle;
    end
    sel_fire = filled && sampled_sel_valid && sampled_sel_ready;
    fb_fire = filled && sampled_fb_valid && sampled_fb_ready;
    if (filled && sampled_resp_valid) respond();
    if (sel_fire) begin
      owed_cycle.push_back(cycle);
      owed_load.push_back(load);
      owed_dest.push_back(int'(sampled_sel_dest));
      selects++;
      load_selects[load]++;
    end
    if (fb_fire) begin
      feedbacks++;
      if (sampled_fb_kind == 0) load_acks[load]++;
      else load_counts[load]++;
    end
    if (filled && sampled_sel_valid && !sampled_sel_ready) load_held[load]++;
    cycle++;
  end

  // core-side drivers
  task automatic tick();
    @(posedge clk);
    #(DRIVE_PS * 1ps);
  endtask

  task automatic drain(string what);
    longint limit;
    sel_valid = 1'b0;
    fb_valid = 1'b0;
    limit = cycle + RESPONSE_LIMIT;
    while (responses < selects && cycle < limit) tick();
    if (responses < selects)
      stop($sformatf("%0d select responses missing %0d cycles after %s", selects - responses, RESPONSE_LIMIT, what));
    repeat (24) tick();
  endtask

  // No record may retire, so no refill enters a slice. At the reset thresholds a record takes
  // up to three ECN and one loss without retiring, and no timeout.
  byte ecn_used[1024 * POOL_DEPTH];
  byte loss_used[1024 * POOL_DEPTH];

  task automatic new_feedback(int mode, int slice, int row);
    int dest = (mode == ONE_DEST ? row : core_below(256)) * 4 + slice;
    int slot = core_below(POOL_DEPTH);
    int record = dest * POOL_DEPTH + slot;
    int kind = 0;
    if (mode == COUNTS || mode == BURSTS)
      case (core_below(3))
        1: if (ecn_used[record] < ECN_RESET - 1) begin
          kind = 1;
          ecn_used[record]++;
        end
        2: if (loss_used[record] < LOSS_RESET - 1) begin
          kind = 2;
          loss_used[record]++;
        end
        default: ;
      endcase
    fb_valid = 1'b1;
    fb_dest = 10'(dest);
    fb_slot = 3'(slot);
    fb_kind = 2'(kind);
  endtask

  task automatic run_load(int which);
    int mode = load_mode[which];
    int slice = load_slice[which];
    int row = core_below(256);
    int burst = 0;
    int gap = 0;
    load = which;
    for (int i = 0; i < load_cycles[which]; i++) begin
      bit select_now = 1'b1;
      bit feedback_now = mode != SELECTS;
      if (mode == BURSTS) begin
        if (burst == 0 && gap == 0) begin
          burst = 1 + core_below(24);
          gap = core_below(13);
        end
        select_now = burst != 0;
        feedback_now = select_now && core_below(2) == 0;
        if (select_now) burst--;
        else gap--;
      end
      if (mode == SPARSE) select_now = core_below(4) == 0;
      sel_valid = select_now;
      sel_dest = 10'((mode == ONE_DEST ? row : core_below(256)) * 4 + slice);

      // a feedback is held until it is taken
      if (!fb_valid || fb_fire) begin
        fb_valid = 1'b0;
        if (feedback_now) new_feedback(mode, slice, row);
      end
      tick();
    end
    sel_valid = 1'b0;
    fb_valid = 1'b0;
  endtask

  // Lone selects must answer in exactly 8 or 9 cycles, or the bench does not count cycles and C
  // the way the interface does.
  task automatic calibrate();
    load = LONE;
    for (int i = 0; i < 8; i++) begin
      int parity = i % 2;
      string parity_name = "even";
      if (parity) parity_name = "odd";
      while ((cycle - fill_end) % 2 != parity) tick();
      sel_valid = 1'b1;
      sel_dest = 10'(core_below(1024));
      tick();
      sel_valid = 1'b0;
      if (!sel_fire) stop("a lone select was not taken");
      drain("a lone select");
      if (last_latency != 8 + parity)
        stop($sformatf("lone select at %s C answered after %0d cycles, expected %0d",
                       parity_name, last_latency, 8 + parity));
    end
  endtask

  task automatic core_sequence();
    while (!filled && cycle < release_cycle + FILL_LIMIT) tick();
    if (!filled) stop($sformatf("readies still low %0d cycles after rst_n rose", FILL_LIMIT));
    calibrate();

    traffic_on = 1'b1;
    for (int which = 1; which < load_name.size(); which++) begin
      run_load(which);
      drain(load_name[which]);
    end
    traffic_on = 1'b0;
    traffic_done = 1'b1;
  endtask

  // register port
  longint ack_rise_edge = 0;
  longint ack_fall_edge = 0;

  always @(posedge reg_ack) begin
    ack_rise_edge = reg_edges;
    if (now_ps() != reg_rise_ps) stop("reg_ack rose away from a reg_clk rising edge");
  end

  always @(negedge reg_ack) begin
    ack_fall_edge = reg_edges;
    if (now_ps() != reg_rise_ps) stop("reg_ack fell away from a reg_clk rising edge");
  end

  // offsets from a clk rising edge to the first edge of a request, with the near-coincident ones
  int phases[18] = '{1, 908, 57, 114, 170, 227, 284, 341, 398, 454, 455, 511, 568, 625, 682, 739, 795, 852};
  int raise_times[6] = '{300, 2500, 4900, 5300, 7500, 9700};
  int gap_edges[5] = '{0, 0, 1, 2, 4};
  int hold_edges[4] = '{0, 0, 1, 3};
  int lower_times[3] = '{300, 5300, 9700};
  string stage_name[3] = '{"fill", "traffic", "idle"};

  int accesses = 0;
  int stage_accesses[3];
  int phase_hits[PHASE_BINS];
  int rise_worst = 0;
  int fall_worst = 0;
  int rise_late = 0;
  int fall_late = 0;
  int rise_seen[ACK_LIMIT + 1];
  int fall_seen[ACK_LIMIT + 1];

  // Every access starts just after a reg_clk rising edge, with reg_ack low, and ends just after
  // the edge that lowered reg_ack.
  task automatic reg_access(bit write, int addr, logic [31:0] wdata, output logic [31:0] rdata);
    int phase = phases[accesses % 18];
    int raise_ps = raise_times[reg_below(6)];
    int gap = gap_edges[reg_below(5)];
    int hold = hold_edges[reg_below(4)];
    int lower_ps = lower_times[reg_below(3)];
    int stage = !filled ? 0 : traffic_on ? 1 : 2;
    string operation = "read";
    string what;
    longint first;
    int rise;
    int fall;
    if (write) operation = "write";
    what = $sformatf("access %0d (%s %02h, %s, phase %0d ps, raised at %0d ps, gap %0d, hold %0d, lowered at %0d ps)",
                     accesses, operation, addr, stage_name[stage], phase, raise_ps, gap, hold, lower_ps);

    // request
    repeat (gap) @(posedge reg_clk);
    reg_stretch_ps = ((phase - phase_of(reg_rise_ps + 2 * REG_HALF_PS)) % CLK_PERIOD_PS + CLK_PERIOD_PS) % CLK_PERIOD_PS;
    wait_ps(reg_rise_ps + raise_ps - now_ps());
    reg_write = write;
    reg_addr = 8'(addr);
    reg_wdata = wdata;
    reg_req = 1'b1;
    first = reg_edges + 1;
    @(posedge reg_clk);
    phase_hits[phase_of(reg_rise_ps) * PHASE_BINS / CLK_PERIOD_PS]++;
    #(1ps);
    while (!reg_ack && reg_edges < first + ACK_LIMIT) begin
      @(posedge reg_clk);
      #(1ps);
    end
    if (!reg_ack) stop($sformatf("no reg_ack %0d reg_clk edges into %s", ACK_LIMIT, what));
    rise = int'(ack_rise_edge - first);
    if (rise < 0) fault($sformatf("reg_ack rose before reg_req was sampled high in %s", what));
    if (rise >= 0) rise_seen[rise]++;
    if (rise > rise_worst) rise_worst = rise;
    if (rise > rise_bound) begin
      rise_late++;
      if (rise_late <= 5) $display("late reg_ack rise: %0d edges in %s", rise, what);
    end

    // release
    repeat (hold) @(posedge reg_clk);
    wait_ps(reg_rise_ps + lower_ps - now_ps());
    rdata = reg_rdata;
    reg_req = 1'b0;
    first = reg_edges + 1;
    do begin
      @(posedge reg_clk);
      #(1ps);
    end while (reg_ack && reg_edges < first + ACK_LIMIT);
    if (reg_ack) stop($sformatf("reg_ack still high %0d reg_clk edges after reg_req fell in %s", ACK_LIMIT, what));
    fall = int'(ack_fall_edge - first);
    if (fall < 0) fault($sformatf("reg_ack fell before reg_req was sampled low in %s", what));
    if (fall >= 0) fall_seen[fall]++;
    if (fall > fall_worst) fall_worst = fall;
    if (fall > fall_bound) begin
      fall_late++;
      if (fall_late <= 5) $display("late reg_ack fall: %0d edges in %s", fall, what);
    end

    accesses++;
    stage_accesses[stage]++;
  endtask

  function automatic void expect_value(int addr, logic [31:0] data, logic [31:0] value, logic [31:0] mask = '1);
    if ((data & mask) !== (value & mask))
      fault($sformatf("register %02h read %08h, expected %08h under mask %08h", addr, data, value, mask));
  endfunction

  // harmless accesses: reads, and writes of the values the registers already hold
  task automatic any_access();
    logic [31:0] data;
    case (reg_below(7))
      0: begin
        reg_access(1'b0, ADDR_ID, 0, data);
        expect_value(ADDR_ID, data, ID_VALUE);
      end
      1: begin
        reg_access(1'b0, ADDR_STATUS, 0, data);
        expect_value(ADDR_STATUS, data, 32'(POOL_DEPTH) << 4, 32'hF0);
      end
      2: begin
        reg_access(1'b0, ADDR_SEED, 0, data);
        expect_value(ADDR_SEED, data, SEED_RESET);
      end
      3: reg_access(1'b1, ADDR_SEED, SEED_RESET, data);
      4: begin
        reg_access(1'b0, ADDR_ECN_THRESHOLD, 0, data);
        expect_value(ADDR_ECN_THRESHOLD, data, ECN_RESET);
      end
      5: reg_access(1'b1, ADDR_ECN_THRESHOLD, ECN_RESET, data);
      default: reg_access(1'b0, ADDR_SELECT_COUNT, 0, data);
    endcase
  endtask

  task automatic reg_sequence();
    logic [31:0] data;
    wait (rst_n);
    repeat (3) @(posedge reg_clk);
    #(1ps);
    while (!traffic_done) any_access();
    repeat (IDLE_ACCESSES) any_access();

    // nothing retired, and the port counts what the bench counted
    reg_access(1'b0, ADDR_RETIRE_COUNT, 0, data);
    if (data != 0) fault($sformatf("RETIRE_COUNT reads %0d, so refills may have entered the slices", data));
    reg_access(1'b0, ADDR_INVALID_COUNT, 0, data);
    expect_value(ADDR_INVALID_COUNT, data, 0);
    reg_access(1'b0, ADDR_SELECT_COUNT, 0, data);
    expect_value(ADDR_SELECT_COUNT, data, 32'(selects));
    reg_access(1'b0, ADDR_FEEDBACK_COUNT, 0, data);
    expect_value(ADDR_FEEDBACK_COUNT, data, 32'(feedbacks));
  endtask

  function automatic string verdict(int late);
    return late == 0 ? "pass" : "FAIL";
  endfunction

  function automatic string spread(int seen[ACK_LIMIT + 1]);
    string text = "";
    foreach (seen[i]) if (seen[i] != 0) text = {text, $sformatf(" %0d (%0d)", i, seen[i])};
    return text;
  endfunction

  function automatic void report();
    int reached = 0;
    $display("select latency: worst %0d cycles over %0d selects, bound %0d: %s (%0d late)",
             worst_latency, selects, select_bound, verdict(late_selects), late_selects);
    $display("  worst: accepted at C %0d, dest %0d, in %s", worst_cycle - fill_end, worst_dest, load_name[worst_load]);
    for (int which = 0; which < load_name.size(); which++)
      $display("  %-30s %4d selects, %4d cycles held up, %3d acks, %3d counts, worst %2d", load_name[which],
               load_selects[which], load_held[which], load_acks[which], load_counts[which], load_worst[which]);
    $display("reg_ack rise: worst %0d edges over %0d accesses, bound %0d: %s (%0d late)",
             rise_worst, accesses, rise_bound, verdict(rise_late), rise_late);
    $display("reg_ack fall: worst %0d edges over %0d accesses, bound %0d: %s (%0d late)",
             fall_worst, accesses, fall_bound, verdict(fall_late), fall_late);
    $display("  edges to the rise, with accesses:%s", spread(rise_seen));
    $display("  edges to the fall, with accesses:%s", spread(fall_seen));
    foreach (phase_hits[i]) if (phase_hits[i] != 0) reached++;
    $display("  accesses: %0d in the fill, %0d under traffic, %0d idle, %0d of %0d phase bins",
             stage_accesses[0], stage_accesses[1], stage_accesses[2], reached, PHASE_BINS);

    // the workloads must have happened as meant
    for (int which = 1; which < load_name.size(); which++) begin
      if (load_held[which] == 0) fault($sformatf("%s: sel_ready never held a select up", load_name[which]));
      if (load_worst[which] <= UNCONTENDED)
        fault($sformatf("%s: no select waited more than %0d cycles", load_name[which], UNCONTENDED));
      if (load_mode[which] != SELECTS && load_acks[which] == 0)
        fault($sformatf("%s: no ack was taken", load_name[which]));
      if ((load_mode[which] == COUNTS || load_mode[which] == BURSTS) && load_counts[which] == 0)
        fault($sformatf("%s: no ECN or loss was taken", load_name[which]));
    end
    foreach (stage_accesses[i])
      if (stage_accesses[i] < STAGE_MINIMUM)
        fault($sformatf("only %0d register accesses in the %s", stage_accesses[i], stage_name[i]));
    if (reached != PHASE_BINS) fault($sformatf("requests reached only %0d of %0d phase bins", reached, PHASE_BINS));

    $display("FIGURE select_latency %0d", worst_latency);
    $display("FIGURE ack_rise %0d", rise_worst);
    $display("FIGURE ack_fall %0d", fall_worst);
    if (faults == 0 && late_selects == 0 && rise_late == 0 && fall_late == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
  endfunction

  initial begin
    void'($value$plusargs("select_bound=%d", select_bound));
    void'($value$plusargs("rise_bound=%d", rise_bound));
    void'($value$plusargs("fall_bound=%d", fall_bound));

    add_load("lone selects", LONE, 0, 0);
    for (int slice = 0; slice < 4; slice++) add_load("selects", SELECTS, slice, 500);
    for (int slice = 0; slice < 4; slice++) add_load("selects and acks", ACKS, slice, 500);
    add_load("selects and counts", COUNTS, 1, 1000);
    add_load("selects and counts", COUNTS, 2, 1000);
    add_load("bursts", BURSTS, 3, 2000);
    add_load("one destination", ONE_DEST, 0, 500);
    add_load("acks, sparse selects", SPARSE, 1, 1000);

    // both resets from time 0, released away from either clock's edges
    #(21300ps);
    reg_rst_n = 1'b1;
    #(9100ps);
    rst_n = 1'b1;
    release_cycle = cycle;
    started = 1'b1;

    wait (core_done && reg_done);
    report();
    $finish;
  end

  // Separate processes instead of a fork: Verilator 5.046 can emit C++ for the fork that does
  // not compile.
  bit started = 1'b0;
  bit core_done = 1'b0;
  bit reg_done = 1'b0;

  initial begin
    wait (started);
    core_sequence();
    core_done = 1'b1;
  end

  initial begin
    wait (started);
    reg_sequence();
    reg_done = 1'b1;
  end

endmodule
