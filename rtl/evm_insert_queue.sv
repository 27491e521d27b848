// Retired pairs waiting for a free cycle on their blacklist bank.
// Each entry keeps its pair and the fold part of its blacklist word, so the search compares
// indexes without recomputing them. A candidate is decided by the newest queued pair of its
// index when there is one, since that pair will replace whatever the bank holds there, and by
// the bank otherwise.
module evm_insert_queue
  import evm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // notices of the four slices
  input  logic [SLICES-1:0]             push,
  input  logic [SLICES-1:0][9:0]        push_dest,
  input  logic [SLICES-1:0][15:0]       push_value,

  // head, written when its bank is free
  input  logic                          pop,
  output logic [9:0]                    head_dest,
  output logic [15:0]                   head_value,
  output logic [10:0]                   head_word,
  output logic [$clog2(INSERT_DEPTH+1)-1:0] count,
  output logic                          next_head_valid,
  output logic                          next_head_bank,

  // search for one candidate
  input  logic [9:0]                    key_dest,
  input  logic [15:0]                   key_value,
  output logic                          found,
  output logic                          hit
);

  localparam int WIDTH = 36;

  logic [SLICES-1:0][10:0]            push_word;
  logic [SLICES-1:0][WIDTH-1:0]       push_data;
  logic [INSERT_DEPTH-1:0]            occupied;
  logic [INSERT_DEPTH-1:0][WIDTH-1:0] entry;
  logic [WIDTH-1:0]                   next_head;

  // entry: fold, destination, value
  always_comb begin
    for (int n = 0; n < SLICES; n++) begin
      push_word[n] = evm_blacklist_word(push_dest[n], push_value[n]);
      push_data[n] = {push_word[n][9:0], push_dest[n], push_value[n]};
    end
  end

  evm_gather_queue #(
    .WIDTH (WIDTH),
    .DEPTH (INSERT_DEPTH),
    .PORTS (SLICES)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push            (push),
    .push_data       (push_data),
    .pop             (pop),
    .occupied        (occupied),
    .entry           (entry),
    .count           (count),
    .next_head_valid (next_head_valid),
    .next_head       (next_head)
  );

  assign next_head_bank = next_head[16];

  assign head_value = entry[0][15:0];
  assign head_dest = entry[0][25:16];
  assign head_word = {entry[0][17], entry[0][35:26]};

  // search
  logic [10:0]             key_word;
  logic [INSERT_DEPTH-1:0] index_match;
  logic [INSERT_DEPTH-1:0] pair_match;
  logic [INSERT_DEPTH-1:0] newer;

  assign key_word = evm_blacklist_word(key_dest, key_value);

  // With the index equal, the destination and the value's top six bits settle the rest.
  always_comb begin
    for (int i = 0; i < INSERT_DEPTH; i++) begin
      index_match[i] = occupied[i] && {entry[i][17], entry[i][35:26]} == key_word && entry[i][16] == key_dest[0];
      pair_match[i] = index_match[i] && entry[i][25:18] == key_dest[9:2] && entry[i][15:10] == key_value[15:10];
    end
  end

  always_comb begin
    newer[INSERT_DEPTH-1] = 1'b0;
    for (int i = INSERT_DEPTH - 2; i >= 0; i--) begin
      newer[i] = newer[i + 1] || index_match[i + 1];
    end
  end

  assign found = |index_match;
  assign hit = |(pair_match & ~newer);

endmodule
