// Malchow-EVM reference model for the top-level testbench
package evm_model_pkg;

  import evm_pkg::POOL_DEPTH;

  localparam int DESTS = 1024;
  localparam int RECORDS = DESTS * POOL_DEPTH;
  localparam int BLACKLIST_WORDS = 4096;
  localparam int FILL_COUNT = 1024 * POOL_DEPTH;

  // blacklist window and refill timing
  localparam int BLACKLIST_WINDOW = 40;
  localparam int REFILL_BOUND = 60;
  localparam int REFILL_EXTRA = 16;
  localparam int REFILL_QUIET = 2;

  // feedback kinds
  localparam int KIND_ACK = 0;
  localparam int KIND_ECN = 1;
  localparam int KIND_LOSS = 2;
  localparam int KIND_TIMEOUT = 3;

  // register map
  localparam int ADDR_ID = 'h00;
  localparam int ADDR_CONTROL = 'h01;
  localparam int ADDR_STATUS = 'h02;
  localparam int ADDR_SEED = 'h03;
  localparam int ADDR_ECN_THRESHOLD = 'h04;
  localparam int ADDR_LOSS_THRESHOLD = 'h05;
  localparam int ADDR_TIMEOUT_THRESHOLD = 'h06;
  localparam int ADDR_STAMP_SHIFT = 'h07;
  localparam int ADDR_BIST_CONTROL = 'h08;
  localparam int ADDR_BIST_STATUS = 'h09;
  localparam int ADDR_SELECT_COUNT = 'h0A;
  localparam int ADDR_FEEDBACK_COUNT = 'h0B;
  localparam int ADDR_RETIRE_COUNT = 'h0C;
  localparam int ADDR_INVALID_COUNT = 'h0D;
  localparam int ADDR_HIT_COUNT = 'h0E;
  localparam int ADDR_NOW = 'h0F;

  localparam logic [31:0] ID_RESET = 32'h4556_4D01;
  localparam logic [31:0] SEED_RESET = 32'h9E37_79B9;
  localparam logic [31:0] STATUS_IDLE = 32'(POOL_DEPTH) << 4;
  localparam logic [31:0] BIST_PASS_ALL = 32'h0003_FFFF;

  function automatic logic [31:0] rotate_left(logic [31:0] x, int n);
    return (x << n) | (x >> (32 - n));
  endfunction

  function automatic logic [15:0] entropy_hash(logic [9:0] dest, logic [31:0] seed,
                                               logic source, logic [20:0] count);
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    a = seed ^ {source, count, dest};
    b = a ^ rotate_left(a, 7) ^ rotate_left(a, 19);
    c = b ^ rotate_left(b, 11) ^ rotate_left(b, 26);
    return c[31:16] ^ c[15:0];
  endfunction

  // bank in bit 11, word in bits 10:0
  function automatic int blacklist_index(logic [9:0] dest, logic [15:0] value);
    logic [9:0] word;
    word = value[9:0] ^ {dest[5:2], value[15:10]} ^ {6'b0, dest[9:6]};
    return int'({dest[0], dest[1], word});
  endfunction

  // xorshift64*, so that the stimulus does not depend on the simulator's own seed
  class evm_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      longint unsigned product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return int'(product >> 32);
    endfunction

    function int below(int n);
      return int'(next() % int'(n));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  class evm_blacklist_entry;
    longint t;
    logic [9:0] dest;
    logic [15:0] value;
  endclass

  // refill candidate whose outcome later insertions could still change
  class evm_watch;
    int index;
    logic [9:0] dest;
    logic [15:0] value;
    bit hit;
    longint expiry;
  endclass

  class evm_refill;
    int record;
    longint t_retire;
    longint deadline;
    logic [15:0] value;
    logic [5:0] stamp;
    int lookups;
    bit landed;
    longint seen_landed;
    longint seen_missing;
  endclass

  class evm_option;
    logic [15:0] value;
    logic [2:0] slot;
    int landed;
  endclass

  // one select, its allowed responses and the refills it may or may not see
  class evm_expect;
    longint t;
    int dest;
    logic [20:0] c;
    evm_option options[$];
    int maybe[$];
  endclass

  class evm_model;

    // registers
    logic [31:0] seed;
    logic [2:0] ecn_threshold;
    logic [2:0] loss_threshold;
    logic [2:0] timeout_threshold;
    logic [3:0] stamp_shift;
    logic [31:0] bist_status;

    // counters
    logic [31:0] select_count;
    logic [31:0] feedback_count;
    logic [31:0] retire_count;
    logic [31:0] invalid_count;
    logic [31:0] hit_count;

    // records
    logic [15:0] value[RECORDS];
    logic [2:0] ecn[RECORDS];
    logic [2:0] loss[RECORDS];
    logic [2:0] timeout[RECORDS];
    logic [5:0] stamp[RECORDS];
    bit valid[RECORDS];

    // blacklist history, oldest first, emptied by a fill
    evm_blacklist_entry blacklist[BLACKLIST_WORDS][$];
    evm_watch watches[$];

    logic [20:0] event_count;
    logic [20:0] refill_count;
    evm_refill refills[$];
    int pending[$];

    string stimulus_errors[$];

    function new();
      reset();
      for (int r = 0; r < RECORDS; r++) begin
        value[r] = '0;
        ecn[r] = '0;
        loss[r] = '0;
        timeout[r] = '0;
        stamp[r] = '0;
        valid[r] = 1'b0;
      end
      event_count = '0;
      refill_count = '0;
    endfunction

    // core reset: registers back to defaults, everything in flight dropped
    function void reset();
      seed = SEED_RESET;
      ecn_threshold = 3'd4;
      loss_threshold = 3'd2;
      timeout_threshold = 3'd1;
      stamp_shift = 4'd10;
      bist_status = '0;
      select_count = '0;
      feedback_count = '0;
      retire_count = '0;
      invalid_count = '0;
      hit_count = '0;
      pending.delete();
      watches.delete();
    endfunction

    function logic [5:0] now_of(logic [20:0] c);
      return 6'((c >> stamp_shift) & 21'h3F);
    endfunction

    // a FILL or BIST fill must find every refill landed, since its outcome is otherwise free
    function void fill(longint t, logic [31:0] fill_seed);
      land_due(t);
      if (pending.size() != 0)
        stimulus_errors.push_back($sformatf("fill started at cycle %0d with %0d refills whose landing time is free",
                                            t, pending.size()));
      pending.delete();
      watches.delete();
      for (int d = 0; d < DESTS; d++)
        for (int s = 0; s < POOL_DEPTH; s++) begin
          int r = d * POOL_DEPTH + s;
          value[r] = entropy_hash(10'(d), fill_seed, 1'b0, 21'(1024 * s + d));
          ecn[r] = '0;
          loss[r] = '0;
          timeout[r] = '0;
          stamp[r] = '0;
          valid[r] = 1'b1;
        end
      for (int i = 0; i < BLACKLIST_WORDS; i++) blacklist[i].delete();
      event_count = 21'(FILL_COUNT);
      refill_count = '0;
    endfunction

    // A write counts from its acknowledge. Its order against events in flight is free,
    // so the bench writes only with nothing in flight.
    function void write_register(int addr, logic [31:0] data);
      case (addr)
        ADDR_SEED: seed = data;
        ADDR_ECN_THRESHOLD: ecn_threshold = data[2:0];
        ADDR_LOSS_THRESHOLD: loss_threshold = data[2:0];
        ADDR_TIMEOUT_THRESHOLD: timeout_threshold = data[2:0];
        ADDR_STAMP_SHIFT: stamp_shift = data[3:0];
        default: ;
      endcase
    endfunction

    // every register but STATUS and NOW, which depend on when they are read
    function logic [31:0] register_value(int addr);
      case (addr)
        ADDR_ID: return ID_RESET;
        ADDR_SEED: return seed;
        ADDR_ECN_THRESHOLD: return 32'(ecn_threshold);
        ADDR_LOSS_THRESHOLD: return 32'(loss_threshold);
        ADDR_TIMEOUT_THRESHOLD: return 32'(timeout_threshold);
        ADDR_STAMP_SHIFT: return 32'(stamp_shift);
        ADDR_BIST_STATUS: return bist_status;
        ADDR_SELECT_COUNT: return select_count;
        ADDR_FEEDBACK_COUNT: return feedback_count;
        ADDR_RETIRE_COUNT: return retire_count;
        ADDR_INVALID_COUNT: return invalid_count;
        ADDR_HIT_COUNT: return hit_count;
        default: return '0;
      endcase
    endfunction

    // hits counted by refill lookups that may still be ahead
    function int uncertain_hits();
      int n = 0;
      foreach (pending[i]) n += refills[pending[i]].lookups - 1;
      return n;
    endfunction

    function bit same_pair(evm_blacklist_entry e, logic [9:0] dest, logic [15:0] v);
      return e != null && e.dest == dest && e.value == v;
    endfunction

    // Lookup of one candidate: retirements of events accepted up to t_seen are always seen,
    // those up to t_maybe may or may not be, and any disagreement is an error of the stimulus.
    function bit lookup(logic [9:0] dest, logic [15:0] v, longint t_seen, longint t_maybe, string what);
      int index = blacklist_index(dest, v);
      evm_blacklist_entry base;
      bit hit;
      base = null;
      foreach (blacklist[index][i])
        if (blacklist[index][i].t <= t_seen) base = blacklist[index][i];
      hit = same_pair(base, dest, v);
      foreach (blacklist[index][i])
        if (blacklist[index][i].t > t_seen && blacklist[index][i].t <= t_maybe &&
            same_pair(blacklist[index][i], dest, v) != hit)
          stimulus_errors.push_back($sformatf("%s (dest %0d, value %04h) falls in the undecided blacklist window (retirement at cycle %0d)",
                                              what, dest, v, blacklist[index][i].t));
      return hit;
    endfunction

    function void insert(logic [9:0] dest, logic [15:0] v, longint t);
      int index = blacklist_index(dest, v);
      evm_blacklist_entry e = new;
      foreach (watches[i])
        if (watches[i].index == index && t <= watches[i].expiry &&
            (watches[i].dest == dest && watches[i].value == v) != watches[i].hit)
          stimulus_errors.push_back($sformatf("retirement of (dest %0d, value %04h) at cycle %0d may or may not be seen by a refill lookup",
                                              dest, v, t));
      e.t = t;
      e.dest = dest;
      e.value = v;
      blacklist[index].push_back(e);
      while (blacklist[index].size() > 1 && blacklist[index][1].t <= t - 1000) void'(blacklist[index].pop_front());
    endfunction

    function int pending_refill(int r);
      foreach (pending[i])
        if (refills[pending[i]].record == r) return pending[i];
      return -1;
    endfunction

    function bit refill_pending(int dest, int slot);
      return pending_refill(dest * POOL_DEPTH + slot) >= 0;
    endfunction

    function longint last_deadline();
      longint t = 0;
      foreach (pending[i])
        if (refills[pending[i]].deadline > t) t = refills[pending[i]].deadline;
      return t;
    endfunction

    // The slot stays invalid until the refill lands, which may happen at any time up to the
    // deadline. A select in between may see either state, and a feedback in between is an
    // error of the stimulus, except in the first REFILL_QUIET cycles, before any refill can land.
    // Each lookup beyond the first, and each lookup of a refill queued ahead, adds REFILL_EXTRA.
    function void start_refill(int r, longint t, logic [5:0] now);
      evm_refill f = new;
      int ahead = 0;
      bit hit;
      logic [15:0] candidate;
      logic [9:0] dest = 10'(r / POOL_DEPTH);
      evm_watch chain[$];
      foreach (pending[i]) ahead += refills[pending[i]].lookups;
      f.record = r;
      f.t_retire = t;
      f.stamp = now;
      f.lookups = 0;
      f.landed = 1'b0;
      f.seen_landed = 64'h7FFF_FFFF_FFFF_FFFF;
      f.seen_missing = -1;
      do begin
        evm_watch w = new;
        candidate = entropy_hash(dest, seed, 1'b1, refill_count);
        refill_count = refill_count + 1'b1;
        f.lookups++;
        hit = lookup(dest, candidate, t - BLACKLIST_WINDOW, t, "refill candidate");
        if (hit) hit_count = hit_count + 1'b1;
        w.index = blacklist_index(dest, candidate);
        w.dest = dest;
        w.value = candidate;
        w.hit = hit;
        chain.push_back(w);
      end while (hit && f.lookups < 256);
      f.value = candidate;
      f.deadline = t + REFILL_BOUND + REFILL_EXTRA * (f.lookups - 1 + ahead);
      foreach (chain[i]) begin
        chain[i].expiry = f.deadline;
        watches.push_back(chain[i]);
      end
      refills.push_back(f);
      pending.push_back(refills.size() - 1);
    endfunction

    function void land_due(longint t);
      int keep[$];
      foreach (pending[i]) begin
        evm_refill f = refills[pending[i]];
        if (f.deadline <= t) begin
          value[f.record] = f.value;
          ecn[f.record] = '0;
          loss[f.record] = '0;
          timeout[f.record] = '0;
          stamp[f.record] = f.stamp;
          valid[f.record] = 1'b1;
          f.landed = 1'b1;
        end else keep.push_back(pending[i]);
      end
      pending = keep;
      for (int i = watches.size() - 1; i >= 0; i--)
        if (watches[i].expiry < t) watches.delete(i);
    endfunction

    // oldest valid record, lowest slot on a tie, with the first `landed` of `maybe` taken as landed
    function void pick(int dest, logic [5:0] now, int maybe[$], int landed,
                       output logic [15:0] v, output logic [2:0] slot);
      int best = -1;
      int best_age = -1;
      logic [15:0] best_value = '0;
      for (int pass = 0; pass < 2 && best < 0; pass++)
        for (int s = 0; s < POOL_DEPTH; s++) begin
          int r = dest * POOL_DEPTH + s;
          bit ok = valid[r];
          logic [15:0] rv = value[r];
          logic [5:0] rs = stamp[r];
          int age;
          for (int j = 0; j < landed; j++)
            if (refills[maybe[j]].record == r) begin
              ok = 1'b1;
              rv = refills[maybe[j]].value;
              rs = refills[maybe[j]].stamp;
            end
          age = int'(6'(now - rs));
          if ((ok || pass == 1) && age > best_age) begin
            best = s;
            best_age = age;
            best_value = rv;
          end
        end
      v = best_value;
      slot = 3'(best);
    endfunction

    function evm_expect select(longint t, logic [20:0] c, int dest);
      evm_expect e = new;
      logic [5:0] now = now_of(c);
      land_due(t);
      select_count = select_count + 1'b1;
      e.t = t;
      e.dest = dest;
      e.c = c;
      foreach (pending[i])
        if (refills[pending[i]].record / POOL_DEPTH == dest &&
            t > refills[pending[i]].t_retire + REFILL_QUIET)
          e.maybe.push_back(pending[i]);
      for (int k = 0; k <= e.maybe.size(); k++) begin
        evm_option o = new;
        pick(dest, now, e.maybe, k, o.value, o.slot);
        o.landed = k;
        e.options.push_back(o);
      end
      return e;
    endfunction

    // Returns "" when the response is one the select allows, and learns from it
    // which of the refills it could see had landed.
    function string check_response(evm_expect e, logic [15:0] v, logic [2:0] slot);
      int lowest = 1 << 30;
      int highest = -1;
      string allowed = "";
      foreach (e.options[i]) begin
        allowed = {allowed, $sformatf(" %04h/%0d", e.options[i].value, e.options[i].slot)};
        if (e.options[i].value == v && e.options[i].slot == slot) begin
          if (e.options[i].landed < lowest) lowest = e.options[i].landed;
          if (e.options[i].landed > highest) highest = e.options[i].landed;
        end
      end
      if (highest < 0)
        return $sformatf("select dest %0d accepted at cycle %0d (C %0d): got value %04h slot %0d, expected%s",
                         e.dest, e.t, e.c, v, slot, allowed);
      foreach (e.maybe[j]) begin
        evm_refill f = refills[e.maybe[j]];
        if (lowest > j && e.t < f.seen_landed) f.seen_landed = e.t;
        if (highest <= j && e.t > f.seen_missing) f.seen_missing = e.t;
        if (f.seen_missing > f.seen_landed)
          return $sformatf("refill of dest %0d slot %0d seen by the select at cycle %0d but missed by the later one at cycle %0d",
                           f.record / POOL_DEPTH, f.record % POOL_DEPTH, f.seen_landed, f.seen_missing);
      end
      return "";
    endfunction

    function void feedback(longint t, logic [20:0] c, int dest, int slot, int kind);
      logic [5:0] now = now_of(c);
      logic [15:0] candidate = '0;
      logic [15:0] old;
      bit hit = 1'b0;
      bit retire;
      int r;
      int f;
      land_due(t);
      feedback_count = feedback_count + 1'b1;

      // Every ECN, loss or timeout draws a candidate, whatever the slot holds, and HIT_COUNT
      // counts each candidate found, whether or not its record retires.
      if (kind != KIND_ACK) begin
        candidate = entropy_hash(10'(dest), seed, 1'b0, event_count);
        event_count = event_count + 1'b1;
        hit = lookup(10'(dest), candidate, t - BLACKLIST_WINDOW, t - 1, "feedback candidate");
        if (hit) hit_count = hit_count + 1'b1;
      end

      if (slot >= POOL_DEPTH) begin
        invalid_count = invalid_count + 1'b1;
        return;
      end
      r = dest * POOL_DEPTH + slot;

      // a slot whose refill is pending is certainly invalid only for the first few cycles
      f = pending_refill(r);
      if (f >= 0 && t > refills[f].t_retire + REFILL_QUIET)
        stimulus_errors.push_back($sformatf("feedback to dest %0d slot %0d at cycle %0d while its refill may or may not have landed",
                                            dest, slot, t));
      if (!valid[r]) begin
        invalid_count = invalid_count + 1'b1;
        return;
      end

      if (kind == KIND_ACK) begin
        stamp[r] = now;
        return;
      end
      case (kind)
        KIND_ECN: if (ecn[r] != 3'd7) ecn[r] = ecn[r] + 1'b1;
        KIND_LOSS: if (loss[r] != 3'd7) loss[r] = loss[r] + 1'b1;
        default: if (timeout[r] != 3'd7) timeout[r] = timeout[r] + 1'b1;
      endcase
      retire = (ecn_threshold != 0 && ecn[r] >= ecn_threshold) ||
               (loss_threshold != 0 && loss[r] >= loss_threshold) ||
               (timeout_threshold != 0 && timeout[r] >= timeout_threshold);
      if (!retire) return;

      // the own pair is inserted after the lookup, which the window leaves undecided
      retire_count = retire_count + 1'b1;
      old = value[r];
      if (candidate == old)
        stimulus_errors.push_back($sformatf("candidate of the feedback at cycle %0d equals the pair it retires (dest %0d, value %04h)",
                                            t, dest, old));
      insert(10'(dest), old, t);
      value[r] = candidate;
      ecn[r] = '0;
      loss[r] = '0;
      timeout[r] = '0;
      stamp[r] = now;
      valid[r] = !hit;
      if (hit) start_refill(r, t, now);
    endfunction

  endclass

endpackage
