// Per-slice event queue of the dispatcher, two pushes and one pop a cycle.
// The free entries under the write pointer and the one after it follow their inputs every
// cycle, so a push only moves the pointer and the late steering decision does not reach the
// entries' enables. An entry that is popped in the cycle can take a push at once.
module evm_event_queue #(
  parameter int WIDTH = 24,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       push_first,
  input  logic [WIDTH-1:0]           first_data,
  input  logic                       push_second,
  input  logic [WIDTH-1:0]           second_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] second_pointer;
  logic [DEPTH-1:0] read_pointer;
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] writable;
  logic [WIDTH-1:0] entry [DEPTH];

  // one-hot pointers
  assign second_pointer = {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
  assign writable = ~occupied | (read_pointer & {DEPTH{pop}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      occupied <= '0;
      count <= '0;
    end else begin
      if (push_second) begin
        write_pointer <= {second_pointer[DEPTH-2:0], second_pointer[DEPTH-1]};
      end else if (push_first) begin
        write_pointer <= second_pointer;
      end
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      occupied <= (occupied & ~(read_pointer & {DEPTH{pop}})) | (write_pointer & {DEPTH{push_first}})
                | (second_pointer & {DEPTH{push_second}});
      count <= count + COUNT_BITS'(push_first) + COUNT_BITS'(push_second) - COUNT_BITS'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (writable[i] && write_pointer[i]) begin
        entry[i] <= first_data;
      end else if (writable[i] && second_pointer[i]) begin
        entry[i] <= second_data;
      end
    end
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (entry[i] & {WIDTH{read_pointer[i]}});
    end
  end

endmodule
