// Slice partition: the records of the destinations with dest[1:0] equal to the slice number.
// Four 256x64 SRAMs hold one row per destination, two records a word, and the pipe reads,
// updates and writes back a row per event while the pick answers selects. The march engine
// takes over the SRAM ports while it runs.
module evm_slice
  import evm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,

  // events from the spine
  input  logic                         ev_valid,
  input  logic [2:0]                   ev_kind,
  input  logic [7:0]                   ev_row,
  input  logic [2:0]                   ev_slot,
  input  logic [3:0]                   ev_tag,
  input  logic [5:0]                   ev_stamp,
  input  logic                         ev_fresh_valid,
  input  logic [15:0]                  ev_fresh_value,
  input  logic                         ev_fresh_clean,
  output logic                         credit_return,

  // select response
  output logic                         resp_valid,
  output logic [3:0]                   resp_tag,
  output logic [15:0]                  resp_value,
  output logic [2:0]                   resp_slot,

  // retirement notice
  output logic                         ret_valid,
  output logic                         ret_retired,
  output logic                         ret_refill,
  output logic [7:0]                   ret_row,
  output logic [2:0]                   ret_slot,
  output logic [15:0]                  ret_value,
  output logic [5:0]                   ret_stamp,
  output logic                         ret_invalid,

  // configuration
  input  logic [2:0]                   cfg_ecn_threshold,
  input  logic [2:0]                   cfg_loss_threshold,
  input  logic [2:0]                   cfg_timeout_threshold,

  // self-test
  input  logic                         bist_start,
  output logic                         bist_busy,
  output logic [3:0]                   bist_pass
);

  // Chains are stitched by the flow after placement.
  assign scan_out = '0;

  // registered core reset
  logic slice_rst_n;

  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

  // pipe
  logic [3:0]   pipe_ce;
  logic         pipe_we;
  logic [7:0]   pipe_addr;
  logic [255:0] pipe_wdata;
  logic [255:0] sram_rdata;
  logic [255:0] row;
  logic [47:0]  row_age;
  logic [2:0]   pick_slot;
  logic [15:0]  pick_value;

  evm_slice_pipe u_pipe (
    .clk                   (clk),
    .rst_n                 (slice_rst_n),
    .ev_valid              (ev_valid),
    .ev_kind               (ev_kind),
    .ev_row                (ev_row),
    .ev_slot               (ev_slot),
    .ev_tag                (ev_tag),
    .ev_stamp              (ev_stamp),
    .ev_fresh_valid        (ev_fresh_valid),
    .ev_fresh_value        (ev_fresh_value),
    .ev_fresh_clean        (ev_fresh_clean),
    .credit_return         (credit_return),
    .resp_valid            (resp_valid),
    .resp_tag              (resp_tag),
    .resp_value            (resp_value),
    .resp_slot             (resp_slot),
    .ret_valid             (ret_valid),
    .ret_retired           (ret_retired),
    .ret_refill            (ret_refill),
    .ret_row               (ret_row),
    .ret_slot              (ret_slot),
    .ret_value             (ret_value),
    .ret_stamp             (ret_stamp),
    .ret_invalid           (ret_invalid),
    .cfg_ecn_threshold     (cfg_ecn_threshold),
    .cfg_loss_threshold    (cfg_loss_threshold),
    .cfg_timeout_threshold (cfg_timeout_threshold),
    .sram_ce               (pipe_ce),
    .sram_we               (pipe_we),
    .sram_addr             (pipe_addr),
    .sram_wdata            (pipe_wdata),
    .sram_rdata            (sram_rdata),
    .row                   (row),
    .row_age               (row_age),
    .pick_slot             (pick_slot),
    .pick_value            (pick_value)
  );

  evm_slice_pick u_pick (
    .row   (row),
    .age   (row_age),
    .slot  (pick_slot),
    .value (pick_value)
  );

  // march engine
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic [63:0] bist_wdata;

  evm_slice_bist u_bist (
    .clk   (clk),
    .rst_n (slice_rst_n),
    .start (bist_start),
    .busy  (bist_busy),
    .pass  (bist_pass),
    .ce    (bist_ce),
    .we    (bist_we),
    .addr  (bist_addr),
    .wdata (bist_wdata),
    .rdata (sram_rdata)
  );

  // SRAM port mux
  logic [3:0]   sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [255:0] sram_wdata;

  assign sram_ce = bist_busy ? {4{bist_ce}} : pipe_ce;
  assign sram_we = bist_busy ? bist_we : pipe_we;
  assign sram_addr = bist_busy ? bist_addr : pipe_addr;
  assign sram_wdata = bist_busy ? {4{bist_wdata}} : pipe_wdata;

  // SRAMs, two records a word
  evm_sram_256x64 u_sram0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (sram_ce[0]),
    .we        (sram_we),
    .addr      (sram_addr),
    .wdata     (sram_wdata[63:0]),
    .rdata     (sram_rdata[63:0])
  );

  evm_sram_256x64 u_sram1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (sram_ce[1]),
    .we        (sram_we),
    .addr      (sram_addr),
    .wdata     (sram_wdata[127:64]),
    .rdata     (sram_rdata[127:64])
  );

  evm_sram_256x64 u_sram2 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (sram_ce[2]),
    .we        (sram_we),
    .addr      (sram_addr),
    .wdata     (sram_wdata[191:128]),
    .rdata     (sram_rdata[191:128])
  );

  evm_sram_256x64 u_sram3 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (sram_ce[3]),
    .we        (sram_we),
    .addr      (sram_addr),
    .wdata     (sram_wdata[255:192]),
    .rdata     (sram_rdata[255:192])
  );

endmodule
