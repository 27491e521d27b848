// Register file in the core domain.
//
// Each access arrives as a one-cycle req_valid with address and data held
// stable by the register port. A write updates its register at that edge,
// and the response follows one cycle later with the read data (0 for a
// write). FILL and START pulses are dropped while a fill, a BIST run or the
// drain before them is in progress, since the block ignores such writes.
module evm_regs
  import evm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_valid,
  input  logic        req_write,
  input  logic [7:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        rsp_valid,
  output logic [31:0] rsp_rdata,

  output logic [31:0] cfg_seed,
  output logic [2:0]  cfg_ecn_threshold,
  output logic [2:0]  cfg_loss_threshold,
  output logic [2:0]  cfg_timeout_threshold,
  output logic [3:0]  cfg_stamp_shift,
  output logic        fill_start,
  output logic        bist_start,

  input  logic        status_fill_busy,
  input  logic        status_bist_busy,
  input  logic        status_drain,
  input  logic        bist_done,
  input  logic [17:0] bist_pass,
  input  logic [5:0]  now,

  input  logic        count_select,
  input  logic        count_feedback,
  input  logic [2:0]  count_retire,
  input  logic [2:0]  count_invalid,
  input  logic        count_hit
);

  localparam logic [3:0] POOL_DEPTH_FIELD = 4'(POOL_DEPTH);

  logic        write_strobe;
  logic        block_busy;
  logic [31:0] status_word;
  logic [31:0] bist_status_word;
  logic [31:0] read_word;

  logic [31:0] select_count_q;
  logic [31:0] feedback_count_q;
  logic [31:0] retire_count_q;
  logic [31:0] invalid_count_q;
  logic [31:0] hit_count_q;

  logic        fill_start_q;
  logic        bist_start_q;
  logic        rsp_valid_q;
  logic [31:0] rsp_rdata_q;

  assign write_strobe = req_valid & req_write;
  assign block_busy = status_fill_busy | status_bist_busy | status_drain;

  // Configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_seed <= SEED_RESET;
      cfg_ecn_threshold <= 3'd4;
      cfg_loss_threshold <= 3'd2;
      cfg_timeout_threshold <= 3'd1;
      cfg_stamp_shift <= 4'd10;
    end else if (write_strobe) begin
      case (req_addr)
        REG_SEED: cfg_seed <= req_wdata;
        REG_ECN_THRESHOLD: cfg_ecn_threshold <= req_wdata[2:0];
        REG_LOSS_THRESHOLD: cfg_loss_threshold <= req_wdata[2:0];
        REG_TIMEOUT_THRESHOLD: cfg_timeout_threshold <= req_wdata[2:0];
        REG_STAMP_SHIFT: cfg_stamp_shift <= req_wdata[3:0];
        default: ;
      endcase
    end
  end

  // Start pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_start_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      fill_start_q <= write_strobe & (req_addr == REG_CONTROL) & req_wdata[0] & ~block_busy;
      bist_start_q <= write_strobe & (req_addr == REG_BIST_CONTROL) & req_wdata[0] & ~block_busy;
    end
  end

  assign fill_start = fill_start_q;
  assign bist_start = bist_start_q;

  // Event counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_count_q <= '0;
      feedback_count_q <= '0;
      retire_count_q <= '0;
      invalid_count_q <= '0;
      hit_count_q <= '0;
    end else begin
      select_count_q <= select_count_q + 32'(count_select);
      feedback_count_q <= feedback_count_q + 32'(count_feedback);
      retire_count_q <= retire_count_q + 32'(count_retire);
      invalid_count_q <= invalid_count_q + 32'(count_invalid);
      hit_count_q <= hit_count_q + 32'(count_hit);
    end
  end

  // Read mux
  assign status_word = {24'd0, POOL_DEPTH_FIELD, 1'b0, status_drain, status_bist_busy, status_fill_busy};
  assign bist_status_word = {bist_done, status_bist_busy, 12'd0, bist_pass};

  always_comb begin
    case (req_addr)
      REG_ID: read_word = ID_VALUE;
      REG_STATUS: read_word = status_word;
      REG_SEED: read_word = cfg_seed;
      REG_ECN_THRESHOLD: read_word = {29'd0, cfg_ecn_threshold};
      REG_LOSS_THRESHOLD: read_word = {29'd0, cfg_loss_threshold};
      REG_TIMEOUT_THRESHOLD: read_word = {29'd0, cfg_timeout_threshold};
      REG_STAMP_SHIFT: read_word = {28'd0, cfg_stamp_shift};
      REG_BIST_STATUS: read_word = bist_status_word;
      REG_SELECT_COUNT: read_word = select_count_q;
      REG_FEEDBACK_COUNT: read_word = feedback_count_q;
      REG_RETIRE_COUNT: read_word = retire_count_q;
      REG_INVALID_COUNT: read_word = invalid_count_q;
      REG_HIT_COUNT: read_word = hit_count_q;
      REG_NOW: read_word = {26'd0, now};
      default: read_word = '0;
    endcase
  end

  // Response, held until the next access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
      rsp_rdata_q <= '0;
    end else begin
      rsp_valid_q <= req_valid;
      if (req_valid) begin
        rsp_rdata_q <= req_write ? 32'd0 : read_word;
      end
    end
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_rdata = rsp_rdata_q;

endmodule
