// Malchow-EVM shared constants and functions
package evm_pkg;

  // pool and queues
  localparam int POOL_DEPTH = 8;
  localparam int SLICES = 4;
  localparam int SLICE_QUEUE_DEPTH = 4;
  localparam int ROB_DEPTH = 16;
  localparam int INSERT_DEPTH = 16;

  // scan chains, fixed after the first synthesis
  localparam int SLICE_SCAN_CHAINS = 3;
  localparam int TOP_SCAN_CHAINS = 11;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + SLICES * SLICE_SCAN_CHAINS;

  // event kinds on the spine
  localparam logic [2:0] KIND_SELECT = 3'd0;
  localparam logic [2:0] KIND_ACK = 3'd1;
  localparam logic [2:0] KIND_ECN = 3'd2;
  localparam logic [2:0] KIND_LOSS = 3'd3;
  localparam logic [2:0] KIND_TIMEOUT = 3'd4;
  localparam logic [2:0] KIND_WRITE = 3'd5;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_SEED = 8'h03;
  localparam logic [7:0] REG_ECN_THRESHOLD = 8'h04;
  localparam logic [7:0] REG_LOSS_THRESHOLD = 8'h05;
  localparam logic [7:0] REG_TIMEOUT_THRESHOLD = 8'h06;
  localparam logic [7:0] REG_STAMP_SHIFT = 8'h07;
  localparam logic [7:0] REG_BIST_CONTROL = 8'h08;
  localparam logic [7:0] REG_BIST_STATUS = 8'h09;
  localparam logic [7:0] REG_SELECT_COUNT = 8'h0A;
  localparam logic [7:0] REG_FEEDBACK_COUNT = 8'h0B;
  localparam logic [7:0] REG_RETIRE_COUNT = 8'h0C;
  localparam logic [7:0] REG_INVALID_COUNT = 8'h0D;
  localparam logic [7:0] REG_HIT_COUNT = 8'h0E;
  localparam logic [7:0] REG_NOW = 8'h0F;

  localparam logic [31:0] ID_VALUE = 32'h4556_4D01;
  localparam logic [31:0] SEED_RESET = 32'h9E37_79B9;

  function automatic logic [31:0] rotl(logic [31:0] x, int n);
    return (x << n) | (x >> (32 - n));
  endfunction

  // fresh-value hash
  function automatic logic [15:0] evm_hash(logic [9:0] dest, logic [31:0] seed,
                                           logic source, logic [20:0] count);
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    a = seed ^ {source, count, dest};
    b = a ^ rotl(a, 7) ^ rotl(a, 19);
    c = b ^ rotl(b, 11) ^ rotl(b, 26);
    return c[31:16] ^ c[15:0];
  endfunction

  // blacklist word within the bank given by dest[0]
  function automatic logic [10:0] evm_blacklist_word(logic [9:0] dest, logic [15:0] value);
    logic [9:0] fold;
    fold = value[9:0] ^ {dest[5:2], value[15:10]} ^ {6'b0, dest[9:6]};
    return {dest[1], fold};
  endfunction

endpackage
