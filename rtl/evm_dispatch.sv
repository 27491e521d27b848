// Dispatcher: port registers, the time base, steering to the slices and the select responses.
// A select and a feedback lane event (a port feedback, or a refill or fill write from the
// generator) are steered one cycle after acceptance, straight into a slice's spine register when
// the slice has a credit and nothing queued, and into the slice's queue otherwise. Each event of
// kinds 2 to 5 gets its fresh value on the spine exactly two cycles after the event, from the
// generator's compare when the event left at once and from a per-slice value queue when it
// waited. The readies are registered, so they reserve queue room in every slice for the
// acceptances of the next cycle, whose destinations are not known yet.
module evm_dispatch
  import evm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    pin_rst_n,

  // select port
  input  logic                    sel_valid,
  input  logic [9:0]              sel_dest,
  output logic                    sel_ready,
  output logic                    sel_resp_valid,
  output logic [15:0]             sel_resp_value,
  output logic [2:0]              sel_resp_slot,

  // feedback port
  input  logic                    fb_valid,
  input  logic [9:0]              fb_dest,
  input  logic [2:0]              fb_slot,
  input  logic [1:0]              fb_kind,
  output logic                    fb_ready,

  // time base
  input  logic [3:0]              cfg_stamp_shift,
  output logic [5:0]              now,

  // generator
  input  logic                    sel_open,
  input  logic                    fb_open,
  input  logic                    restart,
  output logic                    room,
  output logic                    fb_ready_held,
  output logic                    idle,
  output logic                    lane_valid,
  output logic [2:0]              lane_kind,
  output logic [9:0]              lane_dest,
  input  logic                    inject_valid,
  input  logic [9:0]              inject_dest,
  input  logic [2:0]              inject_slot,
  input  logic [5:0]              inject_stamp,
  input  logic                    fresh_valid,
  input  logic [1:0]              fresh_slice,
  input  logic [15:0]             fresh_value,
  input  logic                    fresh_clean,

  // slices
  output logic [SLICES-1:0]       ev_valid,
  output logic [SLICES-1:0][2:0]  ev_kind,
  output logic [SLICES-1:0][7:0]  ev_row,
  output logic [SLICES-1:0][2:0]  ev_slot,
  output logic [SLICES-1:0][3:0]  ev_tag,
  output logic [SLICES-1:0][5:0]  ev_stamp,
  output logic [SLICES-1:0]       ev_fresh_valid,
  output logic [SLICES-1:0][15:0] ev_fresh_value,
  output logic [SLICES-1:0]       ev_fresh_clean,
  input  logic [SLICES-1:0]       credit_return,
  input  logic [SLICES-1:0]       resp_valid,
  input  logic [SLICES-1:0][3:0]  resp_tag,
  input  logic [SLICES-1:0][15:0] resp_value,
  input  logic [SLICES-1:0][2:0]  resp_slot,

  // counters
  output logic                    count_select,
  output logic                    count_feedback
);

  localparam int EVENT_BITS = 24;
  localparam logic [2:0] FULL_CREDITS = 3'(SLICE_QUEUE_DEPTH);

  // time base
  logic [20:0] cycle_count;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 21'd1;
    end
  end

  assign now = 6'(cycle_count >> cfg_stamp_shift);

  // port registers
  logic       sel_ready_q;
  logic       fb_ready_q;
  logic       select_valid;
  logic [9:0] select_dest;
  logic [5:0] select_stamp;
  logic       feedback_valid;
  logic [2:0] feedback_kind;
  logic [9:0] feedback_dest;
  logic [2:0] feedback_slot;
  logic [5:0] feedback_stamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      feedback_valid <= 1'b0;
    end else begin
      select_valid <= sel_valid && sel_ready_q;
      feedback_valid <= (fb_valid && fb_ready_q) || inject_valid;
    end
  end

  // The generator injects only in cycles in which fb_ready is low.
  always_ff @(posedge clk) begin
    select_dest <= sel_dest;
    select_stamp <= now;
    feedback_kind <= inject_valid ? KIND_WRITE : 3'(fb_kind) + 3'd1;
    feedback_dest <= inject_valid ? inject_dest : fb_dest;
    feedback_slot <= inject_valid ? inject_slot : fb_slot;
    feedback_stamp <= inject_valid ? inject_stamp : now;
  end

  assign lane_valid = feedback_valid;
  assign lane_kind = feedback_kind;
  assign lane_dest = feedback_dest;

  assign count_select = select_valid;
  assign count_feedback = feedback_valid && feedback_kind != KIND_WRITE;

  // select tags and responses
  logic [3:0] tag;
  logic [4:0] tags_used;
  logic       responses_empty;
  logic       resp_out_valid;

  evm_reorder_buffer u_reorder_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .allocate   (select_valid),
    .tag        (tag),
    .used       (tags_used),
    .resp_valid (resp_valid),
    .resp_tag   (resp_tag),
    .resp_value (resp_value),
    .resp_slot  (resp_slot),
    .out_valid  (resp_out_valid),
    .out_value  (sel_resp_value),
    .out_slot   (sel_resp_slot),
    .empty      (responses_empty)
  );

  // steering
  logic [EVENT_BITS-1:0] select_event;
  logic [EVENT_BITS-1:0] feedback_event;

  assign select_event = {KIND_SELECT, select_dest[9:2], 3'd0, tag, select_stamp};
  assign feedback_event = {feedback_kind, feedback_dest[9:2], feedback_slot, 4'd0, feedback_stamp};

  logic [SLICES-1:0]                 credit_back;
  logic [SLICES-1:0][2:0]            credit;
  logic [SLICES-1:0][2:0]            queue_count;
  logic [SLICES-1:0][EVENT_BITS-1:0] queue_head;
  logic [SLICES-1:0]                 feedback_here;
  logic [SLICES-1:0]                 select_here;
  logic [SLICES-1:0]                 queued;
  logic [SLICES-1:0]                 credit_ok;
  logic [SLICES-1:0]                 launch;
  logic [SLICES-1:0]                 direct;
  logic [SLICES-1:0][EVENT_BITS-1:0] launch_event;
  logic [SLICES-1:0]                 push_first;
  logic [SLICES-1:0][EVENT_BITS-1:0] first_event;
  logic [SLICES-1:0]                 push_second;
  logic [SLICES-1:0]                 pop;
  logic [SLICES-1:0]                 needs_fresh;

  // A feedback goes ahead of a select of the same cycle.
  always_comb begin
    for (int n = 0; n < SLICES; n++) begin
      feedback_here[n] = feedback_valid && feedback_dest[1:0] == 2'(n);
      select_here[n] = select_valid && select_dest[1:0] == 2'(n);
      queued[n] = queue_count[n] != 3'd0;
      credit_ok[n] = credit[n] != 3'd0 || credit_back[n];
      launch[n] = credit_ok[n] && (queued[n] || feedback_here[n] || select_here[n]);
      direct[n] = launch[n] && !queued[n];
      if (queued[n]) begin
        launch_event[n] = queue_head[n];
      end else if (feedback_here[n]) begin
        launch_event[n] = feedback_event;
      end else begin
        launch_event[n] = select_event;
      end
      push_first[n] = direct[n] ? feedback_here[n] && select_here[n] : feedback_here[n] || select_here[n];
      first_event[n] = (feedback_here[n] && !direct[n]) ? feedback_event : select_event;
      push_second[n] = !direct[n] && feedback_here[n] && select_here[n];
      pop[n] = launch[n] && queued[n];
      needs_fresh[n] = launch[n] && launch_event[n][23:21] >= KIND_ECN;
    end
  end

  for (genvar n = 0; n < SLICES; n++) begin : g_slice

    evm_event_queue #(
      .WIDTH (EVENT_BITS),
      .DEPTH (SLICE_QUEUE_DEPTH)
    ) u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .push_first  (push_first[n]),
      .first_data  (first_event[n]),
      .push_second (push_second[n]),
      .second_data (select_event),
      .pop         (pop[n]),
      .head        (queue_head[n]),
      .count       (queue_count[n])
    );

  end

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_back <= '0;
      for (int n = 0; n < SLICES; n++) begin
        credit[n] <= FULL_CREDITS;
      end
    end else begin
      credit_back <= credit_return;
      for (int n = 0; n < SLICES; n++) begin
        credit[n] <= credit[n] + 3'(credit_back[n]) - 3'(launch[n]);
      end
    end
  end

  // event spine registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_valid <= '0;
    end else begin
      ev_valid <= launch;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < SLICES; n++) begin
      if (launch[n]) begin
        {ev_kind[n], ev_row[n], ev_slot[n], ev_tag[n], ev_stamp[n]} <= launch_event[n];
      end
    end
  end

  // fresh values, two cycles behind their events
  logic [SLICES-1:0]       fresh_due_first;
  logic [SLICES-1:0]       fresh_due;
  logic [SLICES-1:0]       fresh_here;
  logic [SLICES-1:0]       waiting_empty;
  logic [SLICES-1:0][16:0] waiting_head;
  logic [SLICES-1:0]       bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_due_first <= '0;
      fresh_due <= '0;
    end else begin
      fresh_due_first <= needs_fresh;
      fresh_due <= fresh_due_first;
    end
  end

  // An event that left at once is compared in the cycle in which its value is due, and then
  // nothing older waits in its slice's value queue.
  always_comb begin
    for (int n = 0; n < SLICES; n++) begin
      fresh_here[n] = fresh_valid && fresh_slice == 2'(n);
      bypass[n] = fresh_due[n] && waiting_empty[n];
    end
  end

  for (genvar n = 0; n < SLICES; n++) begin : g_fresh

    evm_value_queue #(
      .WIDTH (17),
      .DEPTH (SLICE_QUEUE_DEPTH + 2)
    ) u_waiting (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (fresh_here[n] && !bypass[n]),
      .push_data ({fresh_clean, fresh_value}),
      .pop       (fresh_due[n] && !waiting_empty[n]),
      .empty     (waiting_empty[n]),
      .head      (waiting_head[n])
    );

  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_fresh_valid <= '0;
    end else begin
      ev_fresh_valid <= fresh_due;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < SLICES; n++) begin
      if (fresh_due[n]) begin
        {ev_fresh_clean[n], ev_fresh_value[n]} <= bypass[n] ? {fresh_clean, fresh_value} : waiting_head[n];
      end
    end
  end

  // Readies for the next cycle. A select and a feedback accepted then can both go to one slice,
  // and a slice launches one event a cycle while its credits last. Over the three cycles until
  // they reach its queue, the queue therefore stays within four entries when the events held or
  // accepted now for the slice exceed its credits, counted up to three, by at most two.
  logic                   select_take;
  logic                   feedback_take;
  logic [SLICES-1:0]      select_to;
  logic [SLICES-1:0]      feedback_to;
  logic [SLICES-1:0][3:0] held;
  logic [SLICES-1:0][2:0] usable;
  logic [SLICES-1:0][3:0] limit;
  logic [SLICES-1:0][2:0] spare;
  logic [SLICES-1:0]      room_ok;
  logic                   room_next;
  logic                   tags_ok;

  assign select_take = sel_valid && sel_ready_q;
  assign feedback_take = fb_valid && fb_ready_q;

  // Everything from registers is settled first, and the port inputs of this cycle only choose
  // among the spare-room flags at the end, since they arrive late in the cycle.
  always_comb begin
    for (int n = 0; n < SLICES; n++) begin
      held[n] = 4'(queue_count[n]) + 4'(feedback_here[n]) + 4'(select_here[n])
              + 4'(inject_valid && inject_dest[1:0] == 2'(n));
      usable[n] = credit[n] + 3'(credit_back[n]);
      limit[n] = usable[n] == FULL_CREDITS ? 4'(FULL_CREDITS) + 4'd1 : 4'(usable[n]) + 4'd2;
      spare[n][0] = held[n] <= limit[n];
      spare[n][1] = held[n] + 4'd1 <= limit[n];
      spare[n][2] = held[n] + 4'd2 <= limit[n];
      select_to[n] = select_take && sel_dest[1:0] == 2'(n);
      feedback_to[n] = feedback_take && fb_dest[1:0] == 2'(n);
      if (select_to[n] && feedback_to[n]) begin
        room_ok[n] = spare[n][2];
      end else if (select_to[n] || feedback_to[n]) begin
        room_ok[n] = spare[n][1];
      end else begin
        room_ok[n] = spare[n][0];
      end
    end
  end

  assign room_next = &room_ok;
  assign tags_ok = select_take ? tags_used + 5'(select_valid) < 5'(ROB_DEPTH - 1)
                               : tags_used + 5'(select_valid) < 5'(ROB_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_ready_q <= 1'b0;
      fb_ready_q <= 1'b0;
      room <= 1'b0;
    end else begin
      sel_ready_q <= sel_open && room_next && tags_ok;
      fb_ready_q <= fb_open && room_next;
      room <= room_next;
    end
  end

  assign fb_ready_held = fb_ready_q;

  // The readies and the response valid fall with the reset pin, not a clock edge later.
  assign sel_ready = sel_ready_q && pin_rst_n;
  assign fb_ready = fb_ready_q && pin_rst_n;
  assign sel_resp_valid = resp_out_valid && pin_rst_n;

  // nothing in flight on this side
  logic queues_empty;
  logic credits_home;

  always_comb begin
    queues_empty = 1'b1;
    credits_home = 1'b1;
    for (int n = 0; n < SLICES; n++) begin
      queues_empty = queues_empty && !queued[n] && waiting_empty[n];
      credits_home = credits_home && credit[n] == FULL_CREDITS;
    end
  end

  assign idle = !select_valid && !feedback_valid && queues_empty && credits_home && responses_empty
             && fresh_due_first == '0 && fresh_due == '0;

endmodule
