--- a/rtl/evm_dispatch.sv
+++ b/rtl/evm_dispatch.sv
@@ -11,7 +11,6 @@
 (
   input  logic                    clk,
   input  logic                    rst_n,
-  input  logic                    pin_rst_n,
 
   // select port
   input  logic                    sel_valid,
@@ -368,10 +367,13 @@
 
   assign fb_ready_held = fb_ready_q;
 
-  // The readies and the response valid fall with the reset pin, not a clock edge later.
-  assign sel_ready = sel_ready_q && pin_rst_n;
-  assign fb_ready = fb_ready_q && pin_rst_n;
-  assign sel_resp_valid = resp_out_valid && pin_rst_n;
+  // The readies and the response valid fall with the core reset, which the reset pin
+  // clears at once, and not a clock edge later. They are not gated by the pin itself: a
+  // pulse on the pin that ends before the core reset reaches the gate would open them
+  // again while the registers behind them wait for an edge to reset them.
+  assign sel_ready = sel_ready_q && rst_n;
+  assign fb_ready = fb_ready_q && rst_n;
+  assign sel_resp_valid = resp_out_valid && rst_n;
 
   // nothing in flight on this side
   logic queues_empty;
--- a/rtl/evm_top.sv
+++ b/rtl/evm_top.sv
@@ -206,7 +206,6 @@
   evm_dispatch u_dispatch (
     .clk             (clk_top),
     .rst_n           (core_rst_n),
-    .pin_rst_n       (rst_n),
     .sel_valid       (sel_valid),
     .sel_dest        (sel_dest),
     .sel_ready       (sel_ready),
--- a/tb/evm_tb.sv
+++ b/tb/evm_tb.sv
@@ -515,9 +515,7 @@
     counters[4] = model.hit_count;
   endfunction
 
-  task automatic reg_raise(bit write, int addr, logic [31:0] data);
-    @(posedge reg_clk);
-    #(REG_DRIVE_NS * 1ns);
+  function automatic void reg_request(bit write, int addr, logic [31:0] data);
     reg_write = write;
     reg_addr = 8'(addr);
     reg_wdata = data;
@@ -526,6 +524,23 @@
     reg_req_cycle = cyc;
     snapshot(counters_at_req);
     uncertain_at_req = model.uncertain_hits();
+  endfunction
+
+  task automatic reg_raise(bit write, int addr, logic [31:0] data);
+    @(posedge reg_clk);
+    #(REG_DRIVE_NS * 1ns);
+    reg_request(write, addr, data);
+  endtask
+
+  // at the next drive point, which can still be in the current reg_clk cycle
+  task automatic reg_raise_soon(bit write, int addr, logic [31:0] data);
+    realtime since = $realtime - reg_rise_time;
+    if (reg_clk && since < REG_DRIVE_NS * 1ns) #(REG_DRIVE_NS * 1ns - since);
+    else begin
+      @(posedge reg_clk);
+      #(REG_DRIVE_NS * 1ns);
+    end
+    reg_request(write, addr, data);
   endtask
 
   int reg_latency = 0;
@@ -3010,6 +3025,381 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // runt resets
+  // ---------------------------------------------------------------------------
+
+  // pulse widths in clock periods, and where a pulse sits after the rising edge that starts it
+  real runt_widths[4] = '{0.1, 0.25, 0.5, 0.9};
+
+  function automatic string phase_name(int phase);
+    case (phase)
+      0: return "just after an edge";
+      1: return "in mid-cycle";
+      2: return "ending just before an edge";
+      default: return "across an edge";
+    endcase
+  endfunction
+
+  // Every pulse edge stays at least 3% of the period away from a rising clock edge, so the
+  // samples taken 5 ps ahead of each rising edge see what the edge sees.
+  function automatic real runt_fall(int phase, real width, real period);
+    case (phase)
+      0: return 0.033 * period;
+      1: return 0.485 * period - width / 2.0;
+      2: return 0.967 * period - width;
+      default: return period - 0.4 * width;
+    endcase
+  endfunction
+
+  bit runt_checks = 1'b0;
+  bit runt_watch = 1'b0;
+  bit runt_risen = 1'b0;
+  bit runt_write_busy = 1'b0;
+  bit reg_quiet = 1'b0;
+  longint runt_edges = 0;
+  int release_edges = 4;
+
+  // From the fall of rst_n until the ports open after the fill, every clk edge must see no
+  // transfer, no response and both readies low.
+  initial forever begin
+    @(negedge clk);
+    #((clk_low_ns - 0.005) * 1ns);
+    if (runt_watch && !fill_wait) runt_watch = 1'b0;
+    if (runt_watch && !failed) begin
+      runt_edges++;
+      if (sel_valid && sel_ready)
+        fail($sformatf("cycle %0d: select to dest %0d accepted %0.3f ns after rst_n fell, before the fill",
+                       cyc, sel_dest, ($realtime - rst_fall_time) / 1ns));
+      else if (fb_valid && fb_ready)
+        fail($sformatf("cycle %0d: feedback to dest %0d accepted %0.3f ns after rst_n fell, before the fill",
+                       cyc, fb_dest, ($realtime - rst_fall_time) / 1ns));
+      else if (sel_resp_valid)
+        fail($sformatf("cycle %0d: sel_resp_valid at a clk edge %0.3f ns after rst_n fell",
+                       cyc, ($realtime - rst_fall_time) / 1ns));
+      else if (sel_ready || fb_ready)
+        fail($sformatf("cycle %0d: sel_ready %b fb_ready %b at a clk edge after rst_n fell, before the fill",
+                       cyc, sel_ready, fb_ready));
+    end
+  end
+
+  // the core is in reset until the fourth rising clk edge after rst_n rises
+  always @(posedge clk)
+    if (rst_n && release_edges < 4) release_edges++;
+
+  always @(posedge reg_ack)
+    if (runt_checks && reg_judging && !failed) begin
+      if (!rst_n || release_edges < 4)
+        fail($sformatf("reg_ack rose while the core was in reset, %0d clk edges after rst_n rose", release_edges));
+      if (reg_quiet) fail("reg_ack rose after a register port reset with no request raised since");
+    end
+
+  localparam int RUNT_IDLE = 0;
+  localparam int RUNT_TRAFFIC = 1;
+  localparam int RUNT_FILL = 2;
+
+  task automatic runt_pulse(real fall_ns, real width_ns, int condition);
+    @(posedge clk);
+    #(fall_ns * 1ns);
+    if (condition == RUNT_TRAFFIC && expected.size() == 0)
+      fail("stimulus error: no select response outstanding at the pulse");
+    if (condition == RUNT_IDLE && (!sel_ready || !fb_ready || expected.size() != 0))
+      fail("stimulus error: the block is not idle at the pulse");
+    if (condition == RUNT_FILL && !fill_wait) fail("stimulus error: the second pulse came after the fill");
+    runt_watch = 1'b1;
+    release_edges = 0;
+    core_reset_assert();
+    #((width_ns - 0.001) * 1ns);
+    core_reset_release();
+  endtask
+
+  task automatic runt_write(int addr, logic [31:0] data);
+    logic [31:0] unused;
+    runt_write_busy = 1'b1;
+    reg_raise_soon(1'b1, addr, data);
+    reg_wait_ack(REG_TIMEOUT, unused);
+    model.write_register(addr, data);
+    reg_lower();
+    runt_write_busy = 1'b0;
+  endtask
+
+  // selects to slice t mod 4 and feedback to slice (t + 2) mod 4, as in the workload
+  task automatic spread_cycle();
+    int d;
+    int s;
+    sel_valid = 1'b1;
+    sel_dest = 10'(slice_dest(int'(cyc % 4)));
+    for (int tries = 0; tries < 16; tries++) begin
+      d = slice_dest(int'((cyc + 2) % 4));
+      s = rnd.below(POOL_DEPTH);
+      if (!model.refill_pending(d, s)) break;
+    end
+    fb_valid = 1'b1;
+    fb_dest = 10'(d);
+    fb_slot = 3'(s);
+    fb_kind = 2'(random_kind());
+  endtask
+
+  // One pulse idle or in traffic, in half the rounds a second one during the fill behind it,
+  // then the first cycle after the fill and traffic against the model.
+  task automatic runt_round(int round, int baseline[8]);
+    int k = round / 2;
+    bit busy = round % 2 == 1;
+    bit late = round % 2 == k % 2;
+    int late_combo = (5 * k + 3) % 16;
+    int late_at = 600 + 1200 * (k % 4);
+    real width = runt_widths[k / 4] * period_ns;
+    real late_width = runt_widths[late_combo / 4] * period_ns;
+    logic [31:0] ecn_values[6] = '{2, 3, 5, 6, 7, 0};
+    logic [31:0] timeout_value = 32'(2 + k % 6);
+    int fb_first = (4 + rnd.below(250)) * 4 + 2;
+    int rw_regs[5] = '{ADDR_SEED, ADDR_ECN_THRESHOLD, ADDR_LOSS_THRESHOLD, ADDR_TIMEOUT_THRESHOLD, ADDR_STAMP_SHIFT};
+    int rates[8];
+    longint release_cycle;
+    longint limit;
+    logic [31:0] data;
+    string what = $sformatf("rst_n low for %0.2f cycle %s", runt_widths[k / 4], phase_name(k % 4));
+
+    if (busy) what = {what, " in traffic"};
+    else what = {what, " idle"};
+    step = what;
+
+    // register accesses end anywhere in a clk cycle, and the ports are driven only at the drive point
+    tick();
+    disturb_first_written(SEED_RESET);
+    if (busy) begin
+      for (int i = 0; i < 40; i++) begin
+        tick();
+        spread_cycle();
+      end
+    end else drain();
+    check_fill_visible(SEED_RESET, what);
+
+    // pulse, with traffic offered every cycle when busy
+    runt_risen = 1'b0;
+    fork
+      begin
+        runt_pulse(runt_fall(k % 4, width, period_ns), width, busy ? RUNT_TRAFFIC : RUNT_IDLE);
+        runt_risen = 1'b1;
+      end
+    join_none
+    if (busy) begin
+      while (!runt_risen && !failed) begin
+        tick();
+        spread_cycle();
+      end
+    end else begin
+      @(negedge rst_n);
+      wait (fill_wait);
+    end
+
+    // A select and a feedback held for the first cycle after the fill. When idle they are
+    // offered from the fall of rst_n, which is safe off the drive point because nothing is
+    // taken at the edge behind a fall.
+    fb_valid = 1'b1;
+    fb_dest = 10'(fb_first);
+    fb_slot = 3'(rnd.below(POOL_DEPTH));
+    fb_kind = 2'(KIND_TIMEOUT);
+    start_first_selects();
+    wait (runt_risen);
+    release_cycle = cyc;
+
+    // a write raised in the first reg_clk cycle after the pulse
+    fork
+      runt_write(ADDR_ECN_THRESHOLD, ecn_values[k % 6]);
+    join_none
+
+    // second pulse in the fill, with a write outstanding across it
+    if (late) begin
+      while (cyc < release_cycle + late_at && !failed) tick();
+      wait (!runt_write_busy);
+      step = $sformatf("%s, then for %0.2f cycle %s %0d cycles into the fill", what, runt_widths[late_combo / 4],
+                       phase_name(late_combo % 4), late_at);
+      reg_raise(1'b1, ADDR_TIMEOUT_THRESHOLD, timeout_value);
+      repeat (1 + k % 3) @(posedge reg_clk);
+      #(1.1 * 1ns);
+      if (reg_ack) fail("stimulus error: the write was acknowledged before the second pulse");
+      runt_pulse(runt_fall(late_combo % 4, late_width, period_ns), late_width, RUNT_FILL);
+      reg_wait_ack(REG_TIMEOUT, data);
+      model.write_register(ADDR_TIMEOUT_THRESHOLD, timeout_value);
+      reg_lower();
+    end
+
+    // ports open after a full fill
+    limit = cyc + 20000;
+    while (fill_wait && cyc < limit && !failed) tick();
+    if (fill_wait) fail("readies still low 20000 cycles after the pulse");
+    fb_valid = 1'b0;
+    if (last_fb_time != cyc0) fail("feedback held through the fill not taken in its first cycle");
+    check_reset_fill();
+    finish_first_selects(what);
+    expect_latency(cyc0, 8, "select in the first cycle after the fill");
+    wait (!runt_write_busy);
+    foreach (rw_regs[i]) expect_reg(rw_regs[i], model.register_value(rw_regs[i]), what);
+    tick();
+
+    // credits all home after a pulse in traffic
+    if (busy) begin
+      slice_rates(rates);
+      for (int slice = 0; slice < 4; slice++)
+        if (rates[2 * slice] != baseline[2 * slice] || rates[2 * slice + 1] != baseline[2 * slice + 1])
+          fail($sformatf("slice %0d took %0d selects and %0d feedbacks in %0d cycles, %0d and %0d after the first fill",
+                         slice, rates[2 * slice], rates[2 * slice + 1], RATE_CYCLES,
+                         baseline[2 * slice], baseline[2 * slice + 1]));
+    end
+    random_traffic(200);
+    drain();
+    check_counters_exact(what);
+  endtask
+
+  task automatic test_runt_reset();
+    int baseline[8];
+    runt_checks = 1'b1;
+    start_block();
+    step = "slice rates after the first fill";
+    slice_rates(baseline);
+    for (int round = 0; round < 32 && !failed; round++) runt_round(round, baseline);
+    figure("runt_edges_checked", runt_edges);
+    finish_run();
+  endtask
+
+  // register port: a pulse at one stage of an access, then three accesses from the first cycle
+  localparam int STAGE_IDLE = 0;
+  localparam int STAGE_RAISED = 1;
+  localparam int STAGE_EARLY = 2;
+  localparam int STAGE_LATE = 3;
+  localparam int STAGE_ACKED = 4;
+  localparam int STAGE_CLOSING = 5;
+
+  function automatic string stage_name(int stage);
+    case (stage)
+      STAGE_IDLE: return "idle";
+      STAGE_RAISED: return "before any edge saw the request";
+      STAGE_EARLY: return "after one edge saw the request";
+      STAGE_LATE: return "a cycle before reg_ack";
+      STAGE_ACKED: return "with reg_ack and reg_req high";
+      default: return "after reg_req fell";
+    endcase
+  endfunction
+
+  // The requester shares the port's reset, so reg_req falls with reg_rst_n.
+  task automatic reg_runt_pulse(real width_ns);
+    reg_rst_n = 1'b0;
+    reg_rst_fall_time = $realtime;
+    reg_req = 1'b0;
+    reg_quiet = 1'b1;
+    #(0.001 * 1ns);
+    if (reg_ack) fail("reg_ack still high just after reg_rst_n fell");
+    reg_ack_seen = 1'b0;
+    #((width_ns - 0.001) * 1ns);
+    reg_rst_n = 1'b1;
+  endtask
+
+  int cut_writes = 0;
+  int cut_writes_landed = 0;
+
+  task automatic reg_runt_case(int stage, int width_index, int phase, int late);
+    real width = runt_widths[width_index] * REG_PERIOD_NS;
+    logic [31:0] previous = 32'(model.loss_threshold);
+    logic [31:0] value = 32'((previous + 1 + rnd.below(7)) % 8);
+    logic [31:0] next_value = 32'((previous + 1) % 8);
+    logic [31:0] data;
+    realtime raised = 0;
+    realtime base;
+    realtime earliest;
+    realtime fall_at;
+    bit acked;
+    bit seen;
+    string what = $sformatf("reg_rst_n low for %0.2f cycle %s %s", runt_widths[width_index],
+                            phase_name(phase), stage_name(stage));
+    step = what;
+    while (next_value == previous || next_value == value) next_value = (next_value + 1) % 8;
+
+    // place the pulse
+    if (stage == STAGE_IDLE) begin
+      @(posedge reg_clk);
+      base = $realtime;
+      earliest = base;
+    end else begin
+      reg_raise(1'b1, ADDR_LOSS_THRESHOLD, value);
+      raised = $realtime;
+      earliest = raised + 0.3 * 1ns;
+      base = reg_rise_time;
+      if (stage == STAGE_EARLY) begin
+        @(posedge reg_clk);
+        base = $realtime;
+      end else if (stage == STAGE_LATE) begin
+        repeat (late - 1) @(posedge reg_clk);
+        base = $realtime;
+      end else if (stage >= STAGE_ACKED) begin
+        reg_wait_ack(REG_TIMEOUT, data);
+        @(posedge reg_clk);
+        base = $realtime;
+        earliest = base;
+        if (stage == STAGE_CLOSING) begin
+          #(REG_DRIVE_NS * 1ns);
+          reg_req = 1'b0;
+          earliest = $realtime + 0.3 * 1ns;
+        end
+      end
+    end
+    fall_at = base + runt_fall(phase, width, REG_PERIOD_NS) * 1ns;
+    if (fall_at < earliest) fall_at = earliest;
+    #(fall_at - $realtime);
+    acked = stage >= STAGE_ACKED || (stage != STAGE_IDLE && reg_ack);
+    seen = stage != STAGE_IDLE && reg_rise_time > raised;
+    if (stage == STAGE_CLOSING && !reg_ack) fail("stimulus error: reg_ack fell before the pulse after reg_req fell");
+    reg_runt_pulse(width);
+
+    // read in the first reg_clk cycle after the pulse: the write landed once or not at all
+    reg_raise_soon(1'b0, ADDR_LOSS_THRESHOLD, 0);
+    reg_quiet = 1'b0;
+    reg_wait_ack(REG_TIMEOUT, data);
+    reg_lower();
+    if (acked && data != value)
+      fail($sformatf("LOSS_THRESHOLD read %0d after a write acknowledged before the reset, expected %0d", data, value));
+    else if (!seen && stage != STAGE_IDLE && data != previous)
+      fail($sformatf("LOSS_THRESHOLD read %0d after a write that no reg_clk edge saw, expected %0d", data, previous));
+    else if (stage == STAGE_IDLE && data != previous)
+      fail($sformatf("LOSS_THRESHOLD read %0d after an idle register reset, expected %0d", data, previous));
+    else if (data != previous && data != value)
+      fail($sformatf("LOSS_THRESHOLD read %0d after a write cut short, expected %0d or %0d", data, previous, value));
+    if ((stage == STAGE_EARLY || stage == STAGE_LATE) && !acked) begin
+      cut_writes++;
+      if (data == value) cut_writes_landed++;
+    end
+
+    // a cut write must not land over a later one
+    reg_write_value(ADDR_LOSS_THRESHOLD, next_value);
+    expect_reg(ADDR_LOSS_THRESHOLD, next_value, {what, ", then a new write"});
+  endtask
+
+  task automatic test_runt_reg_reset();
+    int late;
+    runt_checks = 1'b1;
+    start_block();
+    set_thresholds(2, 2, 1);
+    write_config(ADDR_STAMP_SHIFT, 0);
+
+    // the traffic sends no loss feedback, so LOSS_THRESHOLD writes leave it alone
+    kind_weight = '{40, 35, 0, 25};
+    start_background();
+    reg_write_value(ADDR_LOSS_THRESHOLD, 3);
+    late = reg_latency;
+    for (int width_index = 0; width_index < 4; width_index++)
+      for (int phase = 0; phase < 4; phase++)
+        for (int stage = STAGE_IDLE; stage <= STAGE_CLOSING && !failed; stage++)
+          reg_runt_case(stage, width_index, phase, late);
+    $display("register resets: %0d of %0d writes cut after an edge saw them landed", cut_writes_landed, cut_writes);
+    step = "core after register resets";
+    check_counters_in_traffic();
+    stop_background();
+    drain();
+    if (fills_done != 1) fail($sformatf("%0d fills ran, a register port reset must not start one", fills_done));
+    check_counters_exact("after register resets");
+    finish_run();
+  endtask
+
+  // ---------------------------------------------------------------------------
 
   initial begin
     int unsigned period_ps;
@@ -3030,12 +3420,14 @@
       "soak": watchdog_ns = 100000.0;
       "bist": watchdog_ns = 240000.0;
       "registers": watchdog_ns = 80000.0;
+      "runt_reset": watchdog_ns = 500000.0;
+      "runt_reg_reset": watchdog_ns = 80000.0;
       default: watchdog_ns = 40000.0;
     endcase
     run_clocks();
     step = test_name;
     if (!(test_name inside {"workload", "latency", "order", "retire", "blacklist", "core_reset", "reg_reset",
-                            "registers", "bist", "stamp_wrap", "shift", "soak"}))
+                            "registers", "bist", "stamp_wrap", "shift", "soak", "runt_reset", "runt_reg_reset"}))
       fail($sformatf("unknown test %s", test_name));
     started = 1'b1;
   end
@@ -3054,5 +3446,7 @@
   initial begin wait (started); if (test_name == "stamp_wrap") test_stamp_wrap(); end
   initial begin wait (started); if (test_name == "shift") test_shift(); end
   initial begin wait (started); if (test_name == "soak") test_soak(); end
+  initial begin wait (started); if (test_name == "runt_reset") test_runt_reset(); end
+  initial begin wait (started); if (test_name == "runt_reg_reset") test_runt_reg_reset(); end
 
 endmodule
