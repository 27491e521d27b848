// In-order queue of fresh values that wait for their events to leave the dispatcher.
// The free entry under the write pointer follows the input every cycle, so a push only moves
// the pointer. An entry that is popped in the cycle can take a push at once.
module evm_value_queue #(
  parameter int WIDTH = 17,
  parameter int DEPTH = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head
);

  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] read_pointer;
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] writable;
  logic [WIDTH-1:0] entry [DEPTH];

  assign writable = ~occupied | (read_pointer & {DEPTH{pop}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      occupied <= '0;
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      occupied <= (occupied & ~(read_pointer & {DEPTH{pop}})) | (write_pointer & {DEPTH{push}});
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_pointer[i] && writable[i]) begin
        entry[i] <= push_data;
      end
    end
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (entry[i] & {WIDTH{read_pointer[i]}});
    end
  end

  assign empty = !(|(occupied & read_pointer));

endmodule
