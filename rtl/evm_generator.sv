// Generator: fresh values, the blacklist, refills, and the fill and BIST sequence.
// Every lane event of kinds 2 to 5 is hashed in cycle 1, looked up in its bank and in the insert
// queue in cycle 2 and compared in cycle 3, which hands {value, clean} to the dispatcher. A
// lookup owns its bank in cycle 2, and retired pairs are written in cycles in which their bank
// has no lookup. Refills and fill writes use the feedback lane in cycles in which fb_ready is
// low, and the sequencer drains the block before BIST or a fill and ends every fill with C = 0
// in the slices' write phase.
module evm_generator
  import evm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // register file
  input  logic [31:0]             cfg_seed,
  input  logic                    fill_start,
  input  logic                    bist_start,
  output logic                    status_fill_busy,
  output logic                    status_bist_busy,
  output logic                    status_drain,
  output logic                    bist_done,
  output logic [17:0]             bist_pass,
  output logic [2:0]              count_retire,
  output logic [2:0]              count_invalid,
  output logic                    count_hit,

  // dispatcher
  output logic                    sel_open,
  output logic                    fb_open,
  output logic                    restart,
  input  logic                    room,
  input  logic                    fb_ready_held,
  input  logic                    dispatch_idle,
  input  logic                    lane_valid,
  input  logic [2:0]              lane_kind,
  input  logic [9:0]              lane_dest,
  output logic                    inject_valid,
  output logic [9:0]              inject_dest,
  output logic [2:0]              inject_slot,
  output logic [5:0]              inject_stamp,
  output logic                    fresh_valid,
  output logic [1:0]              fresh_slice,
  output logic [15:0]             fresh_value,
  output logic                    fresh_clean,

  // slice notices and self-test
  input  logic [SLICES-1:0]       ret_valid,
  input  logic [SLICES-1:0]       ret_retired,
  input  logic [SLICES-1:0]       ret_refill,
  input  logic [SLICES-1:0][7:0]  ret_row,
  input  logic [SLICES-1:0][2:0]  ret_slot,
  input  logic [SLICES-1:0][15:0] ret_value,
  input  logic [SLICES-1:0][5:0]  ret_stamp,
  input  logic [SLICES-1:0]       ret_invalid,
  output logic                    slice_bist_start,
  input  logic [SLICES-1:0]       slice_bist_busy,
  input  logic [SLICES-1:0][3:0]  slice_bist_pass,

  // blacklist banks
  output logic [1:0]              bank_ce,
  output logic [1:0]              bank_we,
  output logic [1:0][10:0]        bank_addr,
  output logic [1:0][38:0]        bank_wdata,
  input  logic [1:0][38:0]        bank_rdata,

  // bank march engine
  output logic                    march_start,
  input  logic                    march_busy,
  input  logic [1:0]              march_pass,
  input  logic                    march_ce,
  input  logic                    march_we,
  input  logic [10:0]             march_addr,
  input  logic [38:0]             march_wdata
);

  localparam logic [13:0] FILL_COUNT = 14'(1024 * POOL_DEPTH);
  localparam int QUEUE_COUNT_BITS = $clog2(INSERT_DEPTH + 1);
  localparam logic [5:0] URGENT_LEVEL = 6'(INSERT_DEPTH - 4);
  localparam int REFILL_BITS = 19;

  typedef enum logic [2:0] {
    RUN,
    DRAIN,
    MARCH,
    CLEAR,
    SETTLE
  } state_t;

  // slice spine registers
  logic [SLICES-1:0]       notice_valid;
  logic [SLICES-1:0]       notice_retired;
  logic [SLICES-1:0]       notice_refill;
  logic [SLICES-1:0]       notice_invalid;
  logic [SLICES-1:0][7:0]  notice_row;
  logic [SLICES-1:0][2:0]  notice_slot;
  logic [SLICES-1:0][15:0] notice_value;
  logic [SLICES-1:0][5:0]  notice_stamp;
  logic [SLICES-1:0]       slice_busy;
  logic [SLICES-1:0][3:0]  slice_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_valid <= '0;
      notice_retired <= '0;
      notice_refill <= '0;
      notice_invalid <= '0;
      slice_busy <= '0;
    end else begin
      notice_valid <= ret_valid;
      notice_retired <= ret_retired;
      notice_refill <= ret_refill;
      notice_invalid <= ret_invalid;
      slice_busy <= slice_bist_busy;
    end
  end

  always_ff @(posedge clk) begin
    notice_row <= ret_row;
    notice_slot <= ret_slot;
    notice_value <= ret_value;
    notice_stamp <= ret_stamp;
    slice_pass <= slice_bist_pass;
  end

  // notice counts
  logic [2:0] notices;

  always_comb begin
    notices = '0;
    count_retire = '0;
    count_invalid = '0;
    for (int n = 0; n < SLICES; n++) begin
      notices = notices + 3'(notice_valid[n]);
      count_retire = count_retire + 3'(notice_retired[n]);
      count_invalid = count_invalid + 3'(notice_invalid[n]);
    end
  end

  // sequencer
  state_t      state;
  state_t      state_next;
  logic        bist_requested;
  logic        quiet;
  logic [3:0]  quiet_cycles;
  logic        settled;
  logic        phase_ahead;
  logic        march_kick;
  logic        march_finish;
  logic [13:0] fill_index;
  logic [10:0] clear_index;
  logic        fill_done;
  logic        clearing;
  logic        marching;
  logic        entering_fill;
  logic        own_idle;

  assign fill_done = fill_index == FILL_COUNT;
  assign march_finish = state == MARCH && !march_kick && !march_busy && slice_busy == '0;

  always_comb begin
    state_next = state;
    case (state)
      RUN: begin
        if (fill_start || bist_start) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (settled) begin
          state_next = bist_requested ? MARCH : CLEAR;
        end
      end
      MARCH: begin
        if (march_finish) begin
          state_next = CLEAR;
        end
      end
      CLEAR: begin
        if (fill_done && !clearing) begin
          state_next = SETTLE;
        end
      end
      SETTLE: begin
        if (settled && !phase_ahead) begin
          state_next = RUN;
        end
      end
      default: begin
        state_next = RUN;
      end
    endcase
  end

  assign entering_fill = state_next == CLEAR && state != CLEAR;
  assign restart = state == SETTLE && state_next == RUN;
  assign sel_open = state_next == RUN;

  // The block comes out of reset straight into a fill.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEAR;
      bist_requested <= 1'b0;
      march_kick <= 1'b0;
      marching <= 1'b0;
    end else begin
      state <= state_next;
      if (state == RUN) begin
        bist_requested <= bist_start;
      end
      march_kick <= state == DRAIN && state_next == MARCH;
      marching <= state_next == MARCH;
    end
  end

  assign march_start = march_kick;
  assign slice_bist_start = march_kick;

  // The slices register the reset once and then toggle their phase, so this flop holds the
  // slices' phase of the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_ahead <= 1'b0;
    end else begin
      phase_ahead <= !phase_ahead;
    end
  end

  // Eight quiet cycles after the last credit came home cover the slices' own pipelines.
  assign quiet = dispatch_idle && own_idle;
  assign settled = quiet_cycles[3];

  always_ff @(posedge clk) begin
    if (!rst_n || !quiet || state_next != state) begin
      quiet_cycles <= '0;
    end else if (!settled) begin
      quiet_cycles <= quiet_cycles + 4'd1;
    end
  end

  // status and BIST result
  assign status_drain = state == DRAIN;
  assign status_bist_busy = (state == DRAIN && bist_requested) || state == MARCH;
  assign status_fill_busy = (state == DRAIN && !bist_requested) || state == CLEAR || state == SETTLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_pass <= '0;
    end else if (state == RUN && bist_start) begin
      bist_done <= 1'b0;
      bist_pass <= '0;
    end else if (march_finish) begin
      bist_done <= 1'b1;
      bist_pass <= {march_pass, slice_pass};
    end
  end

  // fill and bank clear
  logic inject_fill;
  logic inject_refill;

  always_ff @(posedge clk) begin
    if (!rst_n || entering_fill) begin
      fill_index <= '0;
      clear_index <= '0;
      clearing <= 1'b1;
    end else begin
      fill_index <= fill_index + 14'(inject_fill);
      if (clearing) begin
        clear_index <= clear_index + 11'd1;
      end
      if (clearing && clear_index == 11'h7FF) begin
        clearing <= 1'b0;
      end
    end
  end

  // The seed is held through a fill, which uses the value of its start.
  logic [31:0] seed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed <= SEED_RESET;
    end else if (state != CLEAR && state != SETTLE) begin
      seed <= cfg_seed;
    end
  end

  // refill queue
  logic [SLICES-1:0][REFILL_BITS-1:0]       refill_push;
  logic [INSERT_DEPTH-1:0][REFILL_BITS-1:0] refill_entry;
  logic [INSERT_DEPTH-1:0]                  refill_occupied;
  logic [QUEUE_COUNT_BITS-1:0]              refill_count;
  logic                                     refill_clean;

  always_comb begin
    for (int n = 0; n < SLICES; n++) begin
      refill_push[n] = {notice_row[n], 2'(n), notice_slot[n], notice_stamp[n]};
    end
  end

  evm_gather_queue #(
    .WIDTH (REFILL_BITS),
    .DEPTH (INSERT_DEPTH),
    .PORTS (SLICES)
  ) u_refill_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .push            (notice_refill),
    .push_data       (refill_push),
    .pop             (refill_clean),
    .occupied        (refill_occupied),
    .entry           (refill_entry),
    .count           (refill_count),
    .next_head_valid (),
    .next_head       ()
  );

  // lane injection: fill writes while filling, and the refill at the queue head in its slot
  logic refill_slot;
  logic lane_fill;
  logic lane_refill;

  assign inject_fill = state == CLEAR && !fill_done && room;
  assign inject_refill = refill_slot && room;
  assign inject_valid = inject_fill || inject_refill;
  assign inject_dest = inject_refill ? refill_entry[0][18:9] : fill_index[9:0];
  assign inject_slot = inject_refill ? refill_entry[0][8:6] : fill_index[12:10];
  assign inject_stamp = inject_refill ? refill_entry[0][5:0] : 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_fill <= 1'b0;
      lane_refill <= 1'b0;
    end else begin
      lane_fill <= inject_fill;
      lane_refill <= inject_refill;
    end
  end

  // cycle 1: candidate hash
  logic [20:0] event_count;
  logic [20:0] candidate_refills;
  logic        candidate_needed;
  logic        reserve;
  logic [20:0] candidate_count;
  logic [15:0] candidate;

  assign candidate_needed = lane_valid && lane_kind >= KIND_ECN;
  assign reserve = candidate_needed && lane_kind != KIND_WRITE;
  assign candidate_count = lane_refill ? candidate_refills : event_count;
  assign candidate = evm_hash(lane_dest, seed, lane_refill, candidate_count);

  always_ff @(posedge clk) begin
    if (!rst_n || entering_fill) begin
      event_count <= '0;
      candidate_refills <= '0;
    end else begin
      event_count <= event_count + 21'(candidate_needed && !lane_refill);
      candidate_refills <= candidate_refills + 21'(lane_refill);
    end
  end

  logic        lookup_valid;
  logic        lookup_read;
  logic        lookup_refill;
  logic [9:0]  lookup_dest;
  logic [15:0] lookup_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_read <= 1'b0;
      lookup_refill <= 1'b0;
    end else begin
      lookup_valid <= candidate_needed;
      lookup_read <= candidate_needed && !lane_fill;
      lookup_refill <= lane_refill;
    end
  end

  always_ff @(posedge clk) begin
    lookup_dest <= lane_dest;
    lookup_value <= candidate;
  end

  // cycle 2: bank read, insert-queue search and inserts
  logic [QUEUE_COUNT_BITS-1:0] insert_count;
  logic [9:0]                  insert_head_dest;
  logic [15:0]                 insert_head_value;
  logic [10:0]                 insert_head_word;
  logic [SLICES-1:0][9:0]      insert_push_dest;
  logic                        insert_pop;
  logic                        insert_next_valid;
  logic                        insert_next_bank;
  logic                        queue_found;
  logic                        queue_hit;
  logic [10:0]                 lookup_word;
  logic [1:0]                  reading;
  logic [1:0]                  reading_next;
  logic [1:0]                  inserting;

  always_comb begin
    for (int n = 0; n < SLICES; n++) begin
      insert_push_dest[n] = {notice_row[n], 2'(n)};
    end
  end

  evm_insert_queue u_insert_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .push            (notice_retired),
    .push_dest       (insert_push_dest),
    .push_value      (notice_value),
    .pop             (insert_pop),
    .head_dest       (insert_head_dest),
    .head_value      (insert_head_value),
    .head_word       (insert_head_word),
    .count           (insert_count),
    .next_head_valid (insert_next_valid),
    .next_head_bank  (insert_next_bank),
    .key_dest        (lookup_dest),
    .key_value       (lookup_value),
    .found           (queue_found),
    .hit             (queue_hit)
  );

  assign lookup_word = evm_blacklist_word(lookup_dest, lookup_value);

  // An insert is decided a cycle ahead from the lane event that will read in cycle 2, so the
  // pop that shifts the whole queue leaves a flop. The queue is empty during a clear or a
  // march, which therefore never meet an insert.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      reading_next[b] = candidate_needed && !lane_fill && lane_dest[0] == 1'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inserting <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        inserting[b] <= insert_next_valid && insert_next_bank == 1'(b) && !reading_next[b];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      reading[b] = lookup_read && lookup_dest[0] == 1'(b);
      if (marching) begin
        bank_ce[b] = march_ce;
        bank_we[b] = march_we;
        bank_addr[b] = march_addr;
        bank_wdata[b] = march_wdata;
      end else if (clearing) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = 1'b1;
        bank_addr[b] = clear_index;
        bank_wdata[b] = '0;
      end else begin
        bank_ce[b] = reading[b] || inserting[b];
        bank_we[b] = inserting[b];
        bank_addr[b] = reading[b] ? lookup_word : insert_head_word;
        bank_wdata[b] = {12'd0, 1'b1, insert_head_dest, insert_head_value};
      end
    end
  end

  assign insert_pop = |inserting;

  logic        compare_valid;
  logic        compare_read;
  logic        compare_refill;
  logic [9:0]  compare_dest;
  logic [15:0] compare_value;
  logic        compare_found;
  logic        compare_queue_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_read <= 1'b0;
      compare_refill <= 1'b0;
    end else begin
      compare_valid <= lookup_valid;
      compare_read <= lookup_read;
      compare_refill <= lookup_refill;
    end
  end

  always_ff @(posedge clk) begin
    compare_dest <= lookup_dest;
    compare_value <= lookup_value;
    compare_found <= queue_found;
    compare_queue_hit <= queue_hit;
  end

  // cycle 3: compare. A word of the candidate's index holds the candidate exactly when its
  // destination row and the top six value bits agree.
  logic [1:0] stored_match;
  logic       hit;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      stored_match[b] = bank_rdata[b][26] && bank_rdata[b][25:18] == compare_dest[9:2]
                     && bank_rdata[b][15:10] == compare_value[15:10];
    end
  end

  assign hit = compare_read && (compare_found ? compare_queue_hit : stored_match[compare_dest[0]]);

  assign fresh_valid = compare_valid;
  assign fresh_slice = compare_dest[1:0];
  assign fresh_value = compare_value;
  assign fresh_clean = !hit;

  // The hit count and the refill outcome are taken a cycle later, which keeps the bank's
  // clock-to-output off the counter and the refill queue.
  logic refill_decided;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_hit <= 1'b0;
      refill_decided <= 1'b0;
      refill_clean <= 1'b0;
    end else begin
      count_hit <= hit;
      refill_decided <= compare_refill;
      refill_clean <= compare_refill && !hit;
    end
  end

  // refill booking, one candidate in flight at a time so that each refill's candidates stay
  // consecutive in the refill count
  logic refill_busy;
  logic refill_next;
  logic idle_slot;
  logic idle_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_busy <= 1'b0;
    end else if (inject_refill) begin
      refill_busy <= 1'b1;
    end else if (refill_decided) begin
      refill_busy <= 1'b0;
    end
  end

  // reservations: every accepted ECN, loss or timeout until its notice
  logic [4:0] reserved;
  logic [5:0] claim;
  logic       insert_ok;
  logic       refill_ok;
  logic       urgent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 5'(reserve) - 5'(notices);
    end
  end

  // The lane event now in cycle 1, one acceptance in this cycle and one in the next.
  assign claim = 6'(reserved) + 6'(reserve) + 6'(fb_ready_held) + 6'd1;
  assign insert_ok = claim + 6'(insert_count) <= 6'(INSERT_DEPTH);
  assign refill_ok = claim + 6'(refill_count) <= 6'(INSERT_DEPTH);

  // With four or fewer entries free, every other lane slot stays empty, so both banks are free
  // for inserts two cycles later.
  assign urgent = 6'(reserved) + 6'(insert_count) >= URGENT_LEVEL;
  assign idle_next = urgent && !idle_slot && !refill_slot;

  // A booked slot is held until the refill goes in. Released on a cycle without room, it can
  // lock against the two-cycle rhythm of a busy slice and never find room again. The lane stays
  // empty while it waits, so the banks are free for inserts meanwhile.
  assign refill_next = refill_occupied[0] && !refill_busy && !inject_refill && !idle_next
                    && (state_next == RUN || state_next == DRAIN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_slot <= 1'b0;
      refill_slot <= 1'b0;
    end else begin
      idle_slot <= idle_next;
      refill_slot <= refill_next;
    end
  end

  assign fb_open = sel_open && insert_ok && refill_ok && !idle_next && !refill_next;

  // nothing in flight on this side
  assign own_idle = !lookup_valid && !compare_valid && reserved == '0 && insert_count == '0
                 && refill_count == '0 && !refill_busy && !refill_slot && notice_valid == '0;

endmodule
