// Least-recently-good choice over one row of records.
// Every record gets a key of its valid bit above its age, so a valid record always beats an
// invalid one and an all-invalid row still yields the oldest record. The ages come registered
// from the row cycle. We compare every pair of keys in parallel instead of running a tournament
// tree, and a record wins when it is at least as large as every later slot and larger than every
// earlier one.
module evm_slice_pick
  import evm_pkg::*;
(
  input  logic [255:0] row,
  input  logic [47:0]  age,
  output logic [2:0]   slot,
  output logic [15:0]  value
);

  logic [6:0] key [POOL_DEPTH];
  logic [POOL_DEPTH-1:0] wins;

  // keys
  always_comb begin
    for (int s = 0; s < POOL_DEPTH; s++) begin
      key[s] = {row[32*s+31], age[6*s +: 6]};
    end
  end

  // pairwise ranking
  always_comb begin
    wins = '1;
    for (int s = 0; s < POOL_DEPTH; s++) begin
      for (int t = s + 1; t < POOL_DEPTH; t++) begin
        if (key[s] >= key[t]) begin
          wins[t] = 1'b0;
        end else begin
          wins[s] = 1'b0;
        end
      end
    end
  end

  // one-hot result
  always_comb begin
    slot = '0;
    value = '0;
    for (int s = 0; s < POOL_DEPTH; s++) begin
      slot = slot | (3'(s) & {3{wins[s]}});
      value = value | (row[32*s +: 16] & {16{wins[s]}});
    end
  end

endmodule
