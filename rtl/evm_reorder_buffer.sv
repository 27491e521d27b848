// Select responses back into acceptance order.
// Every select takes the tag at the tail when it is steered, and the slices answer in any order
// across slices. The response for the head tag goes straight from the spine register to the
// port output register, so an uncontended select never waits on the storage, and every
// response is also stored by tag until the head passes it.
module evm_reorder_buffer
  import evm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // tag allocation
  input  logic                    allocate,
  output logic [3:0]              tag,
  output logic [4:0]              used,

  // slice responses
  input  logic [SLICES-1:0]       resp_valid,
  input  logic [SLICES-1:0][3:0]  resp_tag,
  input  logic [SLICES-1:0][15:0] resp_value,
  input  logic [SLICES-1:0][2:0]  resp_slot,

  // port output register
  output logic                    out_valid,
  output logic [15:0]             out_value,
  output logic [2:0]              out_slot,
  output logic                    empty
);

  // spine registers
  logic [SLICES-1:0]       answer_valid;
  logic [SLICES-1:0][3:0]  answer_tag;
  logic [SLICES-1:0][18:0] answer_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= '0;
    end else begin
      answer_valid <= resp_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < SLICES; n++) begin
      answer_tag[n] <= resp_tag[n];
      answer_data[n] <= {resp_slot[n], resp_value[n]};
    end
  end

  // head and tail
  logic [4:0] head;
  logic [4:0] tail;

  assign tag = tail[3:0];
  assign used = tail - head;

  // head response, straight from the spine or from storage
  logic [ROB_DEPTH-1:0]       done;
  logic [ROB_DEPTH-1:0][18:0] stored;
  logic [SLICES-1:0]          at_head;
  logic [18:0]                bypass_data;
  logic                       bypass;
  logic                       release_head;
  logic [18:0]                head_data;

  always_comb begin
    bypass_data = '0;
    for (int n = 0; n < SLICES; n++) begin
      at_head[n] = answer_valid[n] && answer_tag[n] == head[3:0];
      bypass_data = bypass_data | (answer_data[n] & {19{at_head[n]}});
    end
  end

  assign bypass = |at_head;
  assign release_head = bypass || done[head[3:0]];
  assign head_data = bypass ? bypass_data : stored[head[3:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end else begin
      head <= head + 5'(release_head);
      tail <= tail + 5'(allocate);
    end
  end

  // Every answer is stored by its tag, also one that leaves at once, since clearing its done
  // flag on release is cheaper than keeping the head compare out of the storage enables.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
    end else begin
      for (int i = 0; i < ROB_DEPTH; i++) begin
        if (release_head && head[3:0] == 4'(i)) begin
          done[i] <= 1'b0;
        end else begin
          for (int n = 0; n < SLICES; n++) begin
            if (answer_valid[n] && answer_tag[n] == 4'(i)) begin
              done[i] <= 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ROB_DEPTH; i++) begin
      for (int n = 0; n < SLICES; n++) begin
        if (answer_valid[n] && answer_tag[n] == 4'(i)) begin
          stored[i] <= answer_data[n];
        end
      end
    end
  end

  // port output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= release_head;
    end
  end

  always_ff @(posedge clk) begin
    {out_slot, out_value} <= head_data;
  end

  assign empty = head == tail && !out_valid;

endmodule
