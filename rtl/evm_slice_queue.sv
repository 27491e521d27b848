// In-order queue of the slice whose entry registers are the port flops
module evm_slice_queue #(
  parameter int WIDTH = 24,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] read_pointer;
  logic [DEPTH-1:0] occupied;
  logic [WIDTH-1:0] entry [DEPTH];

  // one-hot pointers and entry flags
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

  // The free entry under the write pointer follows the input every cycle, so push only moves the
  // pointer and sets the flag, and the input sees one mux before its flop. The credits never let
  // a push reach a full queue.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_pointer[i] && !occupied[i]) begin
        entry[i] <= push_data;
      end
    end
  end

  // head
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | (entry[i] & {WIDTH{read_pointer[i]}});
    end
  end

  assign head_valid = |(read_pointer & occupied);

endmodule
