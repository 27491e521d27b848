// In-order queue that takes up to one entry from each slice a cycle.
// Entries shift toward entry 0, the head, so every entry's age is its position. The pushes of
// one cycle are packed in slice order into a staging register, which keeps the packing off the
// entries' inputs, and land behind the entries kept in the next cycle. The count includes the
// staged entries, and the reservations of the generator keep it from ever passing the depth.
module evm_gather_queue #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 16,
  parameter int PORTS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [PORTS-1:0]            push,
  input  logic [PORTS-1:0][WIDTH-1:0] push_data,
  input  logic                        pop,
  output logic [DEPTH-1:0]            occupied,
  output logic [DEPTH-1:0][WIDTH-1:0] entry,
  output logic [$clog2(DEPTH+1)-1:0]  count,
  output logic                        next_head_valid,
  output logic [WIDTH-1:0]            next_head
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int PORT_BITS = $clog2(PORTS + 1);

  // packed pushes
  logic [PORTS-1:0]            packed_valid;
  logic [PORTS-1:0][WIDTH-1:0] packed_data;
  logic [PORT_BITS-1:0]        pushed;
  logic [PORTS-1:0]            staged_valid;
  logic [PORTS-1:0][WIDTH-1:0] staged_data;

  always_comb begin
    packed_valid = '0;
    packed_data = '0;
    pushed = '0;
    for (int n = 0; n < PORTS; n++) begin
      for (int j = 0; j < PORTS; j++) begin
        if (push[n] && pushed == PORT_BITS'(j)) begin
          packed_valid[j] = 1'b1;
          packed_data[j] = push_data[n];
        end
      end
      pushed = pushed + PORT_BITS'(push[n]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= '0;
    end else begin
      staged_valid <= packed_valid;
    end
  end

  always_ff @(posedge clk) begin
    staged_data <= packed_data;
  end

  // The first free entry after the shift is a one-hot taken from the occupancy thermometer.
  logic [DEPTH-1:0]            kept;
  logic [DEPTH-1:0]            first_free;
  logic [DEPTH-1:0]            landing;
  logic [DEPTH-1:0][WIDTH-1:0] shifted;
  logic [DEPTH-1:0][WIDTH-1:0] entry_next;

  assign kept = pop ? occupied >> 1 : occupied;
  assign first_free = kept ^ {kept[DEPTH-2:0], 1'b1};
  assign shifted = {entry[DEPTH-1], entry[DEPTH-1:1]};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_next[i] = pop ? shifted[i] : entry[i];
      landing[i] = 1'b0;
      for (int j = 0; j < PORTS; j++) begin
        if (i >= j && staged_valid[j] && first_free[i - j]) begin
          entry_next[i] = staged_data[j];
          landing[i] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    entry <= entry_next;
  end

  // head of the next cycle, for decisions taken a cycle ahead
  assign next_head_valid = kept[0] || landing[0];
  assign next_head = entry_next[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      count <= '0;
    end else begin
      occupied <= kept | landing;
      count <= count - COUNT_BITS'(pop) + COUNT_BITS'(pushed);
    end
  end

endmodule
