// March C- engine for the two blacklist banks.
// A start pulse runs {any(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); any(r0)} on both
// banks in parallel with all-0 and all-1 words, one operation a cycle. Each bank's read data is
// compared in the cycle after the read and the result is registered, so two more cycles take
// the last compare before the pass bits are loaded.
module evm_top_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        busy,
  output logic [1:0]  pass,
  output logic        ce,
  output logic        we,
  output logic [10:0] addr,
  output logic [38:0] wdata,
  input  logic [38:0] rdata0,
  input  logic [38:0] rdata1
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] DRAIN = 3'd6;
  localparam logic [2:0] FINAL_CHECK = 3'd7;

  logic [2:0]  element;
  logic        second;
  logic [10:0] index;
  logic        paired;
  logic        descending;
  logic        reading;
  logic        address_done;
  logic        check;
  logic        expect_one;
  logic [1:0]  good;
  logic [1:0]  mismatch;

  // current operation
  assign paired = element != 3'd0 && element != LAST_ELEMENT;
  assign descending = element == 3'd3 || element == 3'd4;
  assign reading = element == LAST_ELEMENT || (paired && !second);
  assign address_done = !paired || second;

  assign ce = busy && element <= LAST_ELEMENT;
  assign we = !reading;
  assign addr = descending ? ~index : index;
  assign wdata = {39{element[0]}};

  // sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      pass <= '0;
    end else if (start) begin
      busy <= 1'b1;
      pass <= '0;
    end else if (busy && element == FINAL_CHECK) begin
      busy <= 1'b0;
      pass <= good & ~mismatch;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      element <= 3'd0;
      second <= 1'b0;
      index <= 11'd0;
    end else if (ce) begin
      second <= paired && !second;
      if (address_done) begin
        index <= index + 11'd1;
      end
      if (address_done && index == 11'h7FF) begin
        element <= element + 3'd1;
      end
    end else if (busy && element == DRAIN) begin
      element <= FINAL_CHECK;
    end
  end

  // compare in the cycle after a read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
    end else begin
      check <= ce && reading;
    end
  end

  always_ff @(posedge clk) begin
    expect_one <= !element[0];
  end

  // The bank's read data arrives late and far from here, so each compare is registered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch <= '0;
    end else begin
      mismatch[0] <= check && rdata0 != {39{expect_one}};
      mismatch[1] <= check && rdata1 != {39{expect_one}};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      good <= '1;
    end else begin
      good <= good & ~mismatch;
    end
  end

endmodule
