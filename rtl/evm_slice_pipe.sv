// Read, forward, update and write-back of one destination row.
// The slice alternates between read cycles (phase 1), in which the queue head is popped and all
// four SRAMs are read, and write cycles (phase 0), in which the previous update is written back.
// An event reads in one read cycle, takes its row in the write cycle after, and is updated in
// the next read cycle. In the write cycle that follows an update, the write-back register feeds
// the SRAM write and is forwarded into the row register when the next event reads the same row.
module evm_slice_pipe
  import evm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // event and fresh-value ports
  input  logic         ev_valid,
  input  logic [2:0]   ev_kind,
  input  logic [7:0]   ev_row,
  input  logic [2:0]   ev_slot,
  input  logic [3:0]   ev_tag,
  input  logic [5:0]   ev_stamp,
  input  logic         ev_fresh_valid,
  input  logic [15:0]  ev_fresh_value,
  input  logic         ev_fresh_clean,
  output logic         credit_return,

  // select response
  output logic         resp_valid,
  output logic [3:0]   resp_tag,
  output logic [15:0]  resp_value,
  output logic [2:0]   resp_slot,

  // retirement notice
  output logic         ret_valid,
  output logic         ret_retired,
  output logic         ret_refill,
  output logic [7:0]   ret_row,
  output logic [2:0]   ret_slot,
  output logic [15:0]  ret_value,
  output logic [5:0]   ret_stamp,
  output logic         ret_invalid,

  // thresholds
  input  logic [2:0]   cfg_ecn_threshold,
  input  logic [2:0]   cfg_loss_threshold,
  input  logic [2:0]   cfg_timeout_threshold,

  // SRAM port, one chip enable per SRAM
  output logic [3:0]   sram_ce,
  output logic         sram_we,
  output logic [7:0]   sram_addr,
  output logic [255:0] sram_wdata,
  input  logic [255:0] sram_rdata,

  // pick over the row register
  output logic [255:0] row,
  output logic [47:0]  row_age,
  input  logic [2:0]   pick_slot,
  input  logic [15:0]  pick_value
);

  localparam int EVENT_BITS = 24;
  localparam int FRESH_BITS = 17;

  // read phase
  logic phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // thresholds
  logic [2:0] ecn_threshold;
  logic [2:0] loss_threshold;
  logic [2:0] timeout_threshold;

  always_ff @(posedge clk) begin
    ecn_threshold <= cfg_ecn_threshold;
    loss_threshold <= cfg_loss_threshold;
    timeout_threshold <= cfg_timeout_threshold;
  end

  // input queues
  logic                  queue_valid;
  logic [EVENT_BITS-1:0] queue_head;
  logic                  pop;
  logic                  fresh_take;
  logic [FRESH_BITS-1:0] fresh_head;

  assign pop = phase && queue_valid;

  evm_slice_queue #(
    .WIDTH (EVENT_BITS),
    .DEPTH (SLICE_QUEUE_DEPTH)
  ) u_event_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (ev_valid),
    .push_data  ({ev_kind, ev_row, ev_slot, ev_tag, ev_stamp}),
    .pop        (pop),
    .head_valid (queue_valid),
    .head_data  (queue_head)
  );

  // A fresh value is never needed before it has landed here, and at most one per queued or
  // updating event is held, so the same depth as the event queue is enough.
  evm_slice_queue #(
    .WIDTH (FRESH_BITS),
    .DEPTH (SLICE_QUEUE_DEPTH)
  ) u_fresh_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (ev_fresh_valid),
    .push_data  ({ev_fresh_clean, ev_fresh_value}),
    .pop        (fresh_take),
    .head_valid (),
    .head_data  (fresh_head)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= pop;
    end
  end

  // Events leave the queue every other cycle at most, so one event register serves both the row
  // stage (phase 0) and the update stage (phase 1).
  logic       event_valid;
  logic       is_select;
  logic       is_ack;
  logic       is_ecn;
  logic       is_loss;
  logic       is_timeout;
  logic       is_count;
  logic       is_write;
  logic [7:0] event_row;
  logic [2:0] event_slot;
  logic [7:0] event_slot_select;
  logic [3:0] event_tag;
  logic [5:0] event_stamp;
  logic       forward;
  logic       update;
  logic       writes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else if (phase) begin
      event_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      {event_row, event_slot, event_tag, event_stamp} <= queue_head[20:0];
      event_slot_select <= 8'd1 << queue_head[12:10];
      is_select <= queue_head[23:21] == KIND_SELECT;
      is_ack <= queue_head[23:21] == KIND_ACK;
      is_ecn <= queue_head[23:21] == KIND_ECN;
      is_loss <= queue_head[23:21] == KIND_LOSS;
      is_timeout <= queue_head[23:21] == KIND_TIMEOUT;
      is_count <= queue_head[23:21] == KIND_ECN || queue_head[23:21] == KIND_LOSS || queue_head[23:21] == KIND_TIMEOUT;
      is_write <= queue_head[23:21] == KIND_WRITE;
      forward <= update && writes && event_row == queue_head[20:13];
    end
  end

  assign update = phase && event_valid;

  // write-back register
  logic         write_back_valid;
  logic [7:0]   write_back_addr;
  logic [1:0]   write_back_word;
  logic [255:0] write_back_row;

  // SRAM port
  assign sram_we = !phase;
  assign sram_addr = phase ? queue_head[20:13] : write_back_addr;
  assign sram_wdata = write_back_row;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sram_ce[k] = pop || (!phase && write_back_valid && write_back_word == 2'(k));
    end
  end

  // Forwarding is decided at the pop, against the event that is updated in that cycle and so
  // fills the write-back register. The write-back register then holds still through the write
  // cycle, in which the row register takes the forwarded row. The ages for the pick, the event's
  // own record and its threshold compare are taken there as well, which leaves the update cycle
  // with the ranking and the merge.
  logic [255:0] row_next;
  logic [31:0]  read_record;
  logic [31:0]  held_record;
  logic [47:0]  read_age;
  logic [47:0]  held_age;
  logic [2:0]   ecn_limit;
  logic [2:0]   loss_limit;
  logic [2:0]   timeout_limit;
  logic         read_over;
  logic         held_over;
  logic [31:0]  record;
  logic         over_threshold;

  assign row_next = forward ? write_back_row : sram_rdata;

  // The count this event adds to is compared with its threshold less one, so the compare does
  // not wait for the increment. A threshold of 0 never retires.
  assign ecn_limit = is_ecn ? ecn_threshold - 3'd1 : ecn_threshold;
  assign loss_limit = is_loss ? loss_threshold - 3'd1 : loss_threshold;
  assign timeout_limit = is_timeout ? timeout_threshold - 3'd1 : timeout_threshold;

  // Both sources are worked on in parallel and the forward choice comes last, so that the
  // forward fanout is not in series with the arithmetic. The choice is written as and-or
  // because synthesis folds a mux of two equal operations back into one.
  always_comb begin
    read_record = '0;
    held_record = '0;
    for (int s = 0; s < 8; s++) begin
      read_record = read_record | (sram_rdata[32*s +: 32] & {32{event_slot_select[s]}});
      held_record = held_record | (write_back_row[32*s +: 32] & {32{event_slot_select[s]}});
      read_age[6*s +: 6] = event_stamp - sram_rdata[32*s+25 +: 6];
      held_age[6*s +: 6] = event_stamp - write_back_row[32*s+25 +: 6];
    end
  end

  assign read_over = (ecn_threshold != 3'd0 && read_record[18:16] >= ecn_limit)
                  || (loss_threshold != 3'd0 && read_record[21:19] >= loss_limit)
                  || (timeout_threshold != 3'd0 && read_record[24:22] >= timeout_limit);
  assign held_over = (ecn_threshold != 3'd0 && held_record[18:16] >= ecn_limit)
                  || (loss_threshold != 3'd0 && held_record[21:19] >= loss_limit)
                  || (timeout_threshold != 3'd0 && held_record[24:22] >= timeout_limit);

  always_ff @(posedge clk) begin
    if (!phase && event_valid) begin
      row <= row_next;
      record <= (held_record & {32{forward}}) | (read_record & {32{!forward}});
      row_age <= (held_age & {48{forward}}) | (read_age & {48{!forward}});
      over_threshold <= (held_over && forward) || (read_over && !forward);
    end
  end

  // record update
  logic        slot_exists;
  logic        target_valid;
  logic [2:0]  ecn_next;
  logic [2:0]  loss_next;
  logic [2:0]  timeout_next;
  logic        retire;
  logic        replace;
  logic        fresh_clean;
  logic [15:0] fresh_value;
  logic [31:0] record_next;

  assign slot_exists = {1'b0, event_slot} < 4'(POOL_DEPTH);
  assign target_valid = slot_exists && record[31];
  assign {fresh_clean, fresh_value} = fresh_head;

  assign ecn_next = (is_ecn && record[18:16] != 3'd7) ? record[18:16] + 3'd1 : record[18:16];
  assign loss_next = (is_loss && record[21:19] != 3'd7) ? record[21:19] + 3'd1 : record[21:19];
  assign timeout_next = (is_timeout && record[24:22] != 3'd7) ? record[24:22] + 3'd1 : record[24:22];

  assign retire = is_count && target_valid && over_threshold;
  assign replace = is_write || retire;
  assign writes = is_write ? slot_exists : (is_ack || is_count) && target_valid;

  assign record_next = replace ? {fresh_clean, event_stamp, 9'd0, fresh_value}
                               : {record[31], is_ack ? event_stamp : record[30:25], timeout_next, loss_next, ecn_next, record[15:0]};

  assign fresh_take = update && (is_count || is_write);

  // merge and write-back
  logic [255:0] merged_row;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      merged_row[32*s +: 32] = event_slot_select[s] ? record_next : row[32*s +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_back_valid <= 1'b0;
    end else if (phase) begin
      write_back_valid <= event_valid && writes;
    end
  end

  always_ff @(posedge clk) begin
    if (update) begin
      write_back_row <= merged_row;
      write_back_addr <= event_row;
      write_back_word <= event_slot[2:1];
    end
  end

  // select response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
    end else begin
      resp_valid <= update && is_select;
    end
  end

  always_ff @(posedge clk) begin
    if (update && is_select) begin
      resp_tag <= event_tag;
      resp_value <= pick_value;
      resp_slot <= pick_slot;
    end
  end

  // retirement notice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      ret_retired <= 1'b0;
      ret_refill <= 1'b0;
      ret_invalid <= 1'b0;
    end else begin
      ret_valid <= update && is_count;
      ret_retired <= update && retire;
      ret_refill <= update && retire && !fresh_clean;
      ret_invalid <= update && (is_ack || is_count) && !target_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (update && is_count) begin
      ret_row <= event_row;
      ret_slot <= event_slot;
      ret_value <= record[15:0];
      ret_stamp <= event_stamp;
    end
  end

endmodule
