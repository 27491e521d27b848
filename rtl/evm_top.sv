// Malchow-EVM top level: clocks and resets, register port, dispatcher, generator, blacklist
// banks and the four slices
module evm_top
  import evm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // select port
  input  logic                   sel_valid,
  input  logic [9:0]             sel_dest,
  output logic                   sel_ready,
  output logic                   sel_resp_valid,
  output logic [15:0]            sel_resp_value,
  output logic [2:0]             sel_resp_slot,

  // feedback port
  input  logic                   fb_valid,
  input  logic [9:0]             fb_dest,
  input  logic [2:0]             fb_slot,
  input  logic [1:0]             fb_kind,
  output logic                   fb_ready,

  // register port
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  // test
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // clocks and reset
  logic              clk_top;
  logic [SLICES-1:0] clk_slice;
  logic              reg_clk_int;
  logic              core_rst_n;
  logic              slice_rst_ahead_n;
  logic [SLICES-1:0] slice_rst_n;

  evm_test_ctrl u_test_ctrl (
    .clk         (clk),
    .reg_clk     (reg_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .clk_top     (clk_top),
    .clk_slice   (clk_slice),
    .reg_clk_int (reg_clk_int)
  );

  evm_reset_sync #(
    .HOLD (1'b1)
  ) u_core_reset (
    .clk         (clk_top),
    .rst_in_n    (rst_n),
    .test_mode   (test_mode),
    .rst_out_n   (core_rst_n),
    .rst_ahead_n (slice_rst_ahead_n)
  );

  // slice resets
  // One register a slice drives only that slice's rst_n and is placed beside its pin, so
  // the long run from the synchronizer ends in a register at the top with a whole cycle.
  // keep: synthesis would merge the four into one.
  for (genvar n = 0; n < SLICES; n++) begin : g_slice_reset
    (* keep *)
    always_ff @(posedge clk_top) begin
      slice_rst_n[n] <= slice_rst_ahead_n;
    end
  end

  // The flow stitches the top chains, and the slice bits carry the slices' own chains.
  logic [SLICES-1:0][SLICE_SCAN_CHAINS-1:0] slice_scan_out;

  assign scan_out = {slice_scan_out, {TOP_SCAN_CHAINS{1'b0}}};

  // register port and register file
  logic        req_valid;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [31:0] req_wdata;
  logic        rsp_valid;
  logic [31:0] rsp_rdata;
  logic [31:0] cfg_seed;
  logic [2:0]  cfg_ecn_threshold;
  logic [2:0]  cfg_loss_threshold;
  logic [2:0]  cfg_timeout_threshold;
  logic [3:0]  cfg_stamp_shift;
  logic        fill_start;
  logic        bist_start;
  logic        status_fill_busy;
  logic        status_bist_busy;
  logic        status_drain;
  logic        bist_done;
  logic [17:0] bist_pass;
  logic [5:0]  now;
  logic        count_select;
  logic        count_feedback;
  logic [2:0]  count_retire;
  logic [2:0]  count_invalid;
  logic        count_hit;

  evm_reg_port u_reg_port (
    .reg_clk    (reg_clk_int),
    .reg_rst_n  (reg_rst_n),
    .clk        (clk_top),
    .rst_n      (rst_n),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .req_valid  (req_valid),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .rsp_valid  (rsp_valid),
    .rsp_rdata  (rsp_rdata)
  );

  evm_regs u_regs (
    .clk                   (clk_top),
    .rst_n                 (core_rst_n),
    .req_valid             (req_valid),
    .req_write             (req_write),
    .req_addr              (req_addr),
    .req_wdata             (req_wdata),
    .rsp_valid             (rsp_valid),
    .rsp_rdata             (rsp_rdata),
    .cfg_seed              (cfg_seed),
    .cfg_ecn_threshold     (cfg_ecn_threshold),
    .cfg_loss_threshold    (cfg_loss_threshold),
    .cfg_timeout_threshold (cfg_timeout_threshold),
    .cfg_stamp_shift       (cfg_stamp_shift),
    .fill_start            (fill_start),
    .bist_start            (bist_start),
    .status_fill_busy      (status_fill_busy),
    .status_bist_busy      (status_bist_busy),
    .status_drain          (status_drain),
    .bist_done             (bist_done),
    .bist_pass             (bist_pass),
    .now                   (now),
    .count_select          (count_select),
    .count_feedback        (count_feedback),
    .count_retire          (count_retire),
    .count_invalid         (count_invalid),
    .count_hit             (count_hit)
  );

  // dispatcher and generator
  logic                    sel_open;
  logic                    fb_open;
  logic                    restart;
  logic                    room;
  logic                    fb_ready_held;
  logic                    dispatch_idle;
  logic                    lane_valid;
  logic [2:0]              lane_kind;
  logic [9:0]              lane_dest;
  logic                    inject_valid;
  logic [9:0]              inject_dest;
  logic [2:0]              inject_slot;
  logic [5:0]              inject_stamp;
  logic                    fresh_valid;
  logic [1:0]              fresh_slice;
  logic [15:0]             fresh_value;
  logic                    fresh_clean;

  logic [SLICES-1:0]       ev_valid;
  logic [SLICES-1:0][2:0]  ev_kind;
  logic [SLICES-1:0][7:0]  ev_row;
  logic [SLICES-1:0][2:0]  ev_slot;
  logic [SLICES-1:0][3:0]  ev_tag;
  logic [SLICES-1:0][5:0]  ev_stamp;
  logic [SLICES-1:0]       ev_fresh_valid;
  logic [SLICES-1:0][15:0] ev_fresh_value;
  logic [SLICES-1:0]       ev_fresh_clean;
  logic [SLICES-1:0]       credit_return;
  logic [SLICES-1:0]       resp_valid;
  logic [SLICES-1:0][3:0]  resp_tag;
  logic [SLICES-1:0][15:0] resp_value;
  logic [SLICES-1:0][2:0]  resp_slot;
  logic [SLICES-1:0]       ret_valid;
  logic [SLICES-1:0]       ret_retired;
  logic [SLICES-1:0]       ret_refill;
  logic [SLICES-1:0][7:0]  ret_row;
  logic [SLICES-1:0][2:0]  ret_slot;
  logic [SLICES-1:0][15:0] ret_value;
  logic [SLICES-1:0][5:0]  ret_stamp;
  logic [SLICES-1:0]       ret_invalid;
  logic                    slice_bist_start;
  logic [SLICES-1:0]       slice_bist_busy;
  logic [SLICES-1:0][3:0]  slice_bist_pass;

  evm_dispatch u_dispatch (
    .clk             (clk_top),
    .rst_n           (core_rst_n),
    .pin_rst_n       (rst_n),
    .sel_valid       (sel_valid),
    .sel_dest        (sel_dest),
    .sel_ready       (sel_ready),
    .sel_resp_valid  (sel_resp_valid),
    .sel_resp_value  (sel_resp_value),
    .sel_resp_slot   (sel_resp_slot),
    .fb_valid        (fb_valid),
    .fb_dest         (fb_dest),
    .fb_slot         (fb_slot),
    .fb_kind         (fb_kind),
    .fb_ready        (fb_ready),
    .cfg_stamp_shift (cfg_stamp_shift),
    .now             (now),
    .sel_open        (sel_open),
    .fb_open         (fb_open),
    .restart         (restart),
    .room            (room),
    .fb_ready_held   (fb_ready_held),
    .idle            (dispatch_idle),
    .lane_valid      (lane_valid),
    .lane_kind       (lane_kind),
    .lane_dest       (lane_dest),
    .inject_valid    (inject_valid),
    .inject_dest     (inject_dest),
    .inject_slot     (inject_slot),
    .inject_stamp    (inject_stamp),
    .fresh_valid     (fresh_valid),
    .fresh_slice     (fresh_slice),
    .fresh_value     (fresh_value),
    .fresh_clean     (fresh_clean),
    .ev_valid        (ev_valid),
    .ev_kind         (ev_kind),
    .ev_row          (ev_row),
    .ev_slot         (ev_slot),
    .ev_tag          (ev_tag),
    .ev_stamp        (ev_stamp),
    .ev_fresh_valid  (ev_fresh_valid),
    .ev_fresh_value  (ev_fresh_value),
    .ev_fresh_clean  (ev_fresh_clean),
    .credit_return   (credit_return),
    .resp_valid      (resp_valid),
    .resp_tag        (resp_tag),
    .resp_value      (resp_value),
    .resp_slot       (resp_slot),
    .count_select    (count_select),
    .count_feedback  (count_feedback)
  );

  // blacklist banks and their march engine
  logic [1:0]       bank_ce;
  logic [1:0]       bank_we;
  logic [1:0][10:0] bank_addr;
  logic [1:0][38:0] bank_wdata;
  logic [1:0][38:0] bank_rdata;
  logic             march_start;
  logic             march_busy;
  logic [1:0]       march_pass;
  logic             march_ce;
  logic             march_we;
  logic [10:0]      march_addr;
  logic [38:0]      march_wdata;

  evm_generator u_generator (
    .clk              (clk_top),
    .rst_n            (core_rst_n),
    .cfg_seed         (cfg_seed),
    .fill_start       (fill_start),
    .bist_start       (bist_start),
    .status_fill_busy (status_fill_busy),
    .status_bist_busy (status_bist_busy),
    .status_drain     (status_drain),
    .bist_done        (bist_done),
    .bist_pass        (bist_pass),
    .count_retire     (count_retire),
    .count_invalid    (count_invalid),
    .count_hit        (count_hit),
    .sel_open         (sel_open),
    .fb_open          (fb_open),
    .restart          (restart),
    .room             (room),
    .fb_ready_held    (fb_ready_held),
    .dispatch_idle    (dispatch_idle),
    .lane_valid       (lane_valid),
    .lane_kind        (lane_kind),
    .lane_dest        (lane_dest),
    .inject_valid     (inject_valid),
    .inject_dest      (inject_dest),
    .inject_slot      (inject_slot),
    .inject_stamp     (inject_stamp),
    .fresh_valid      (fresh_valid),
    .fresh_slice      (fresh_slice),
    .fresh_value      (fresh_value),
    .fresh_clean      (fresh_clean),
    .ret_valid        (ret_valid),
    .ret_retired      (ret_retired),
    .ret_refill       (ret_refill),
    .ret_row          (ret_row),
    .ret_slot         (ret_slot),
    .ret_value        (ret_value),
    .ret_stamp        (ret_stamp),
    .ret_invalid      (ret_invalid),
    .slice_bist_start (slice_bist_start),
    .slice_bist_busy  (slice_bist_busy),
    .slice_bist_pass  (slice_bist_pass),
    .bank_ce          (bank_ce),
    .bank_we          (bank_we),
    .bank_addr        (bank_addr),
    .bank_wdata       (bank_wdata),
    .bank_rdata       (bank_rdata),
    .march_start      (march_start),
    .march_busy       (march_busy),
    .march_pass       (march_pass),
    .march_ce         (march_ce),
    .march_we         (march_we),
    .march_addr       (march_addr),
    .march_wdata      (march_wdata)
  );

  evm_top_bist u_top_bist (
    .clk    (clk_top),
    .rst_n  (core_rst_n),
    .start  (march_start),
    .busy   (march_busy),
    .pass   (march_pass),
    .ce     (march_ce),
    .we     (march_we),
    .addr   (march_addr),
    .wdata  (march_wdata),
    .rdata0 (bank_rdata[0]),
    .rdata1 (bank_rdata[1])
  );

  evm_sram_2048x39 u_bank0 (
    .clk       (clk_top),
    .test_mode (test_mode),
    .ce        (bank_ce[0]),
    .we        (bank_we[0]),
    .addr      (bank_addr[0]),
    .wdata     (bank_wdata[0]),
    .rdata     (bank_rdata[0])
  );

  evm_sram_2048x39 u_bank1 (
    .clk       (clk_top),
    .test_mode (test_mode),
    .ce        (bank_ce[1]),
    .we        (bank_we[1]),
    .addr      (bank_addr[1]),
    .wdata     (bank_wdata[1]),
    .rdata     (bank_rdata[1])
  );

  // slices
  evm_slice u_slice0 (
    .clk                   (clk_slice[0]),
    .rst_n                 (slice_rst_n[0]),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in[TOP_SCAN_CHAINS + 0 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out              (slice_scan_out[0]),
    .ev_valid              (ev_valid[0]),
    .ev_kind               (ev_kind[0]),
    .ev_row                (ev_row[0]),
    .ev_slot               (ev_slot[0]),
    .ev_tag                (ev_tag[0]),
    .ev_stamp              (ev_stamp[0]),
    .ev_fresh_valid        (ev_fresh_valid[0]),
    .ev_fresh_value        (ev_fresh_value[0]),
    .ev_fresh_clean        (ev_fresh_clean[0]),
    .credit_return         (credit_return[0]),
    .resp_valid            (resp_valid[0]),
    .resp_tag              (resp_tag[0]),
    .resp_value            (resp_value[0]),
    .resp_slot             (resp_slot[0]),
    .ret_valid             (ret_valid[0]),
    .ret_retired           (ret_retired[0]),
    .ret_refill            (ret_refill[0]),
    .ret_row               (ret_row[0]),
    .ret_slot              (ret_slot[0]),
    .ret_value             (ret_value[0]),
    .ret_stamp             (ret_stamp[0]),
    .ret_invalid           (ret_invalid[0]),
    .cfg_ecn_threshold     (cfg_ecn_threshold),
    .cfg_loss_threshold    (cfg_loss_threshold),
    .cfg_timeout_threshold (cfg_timeout_threshold),
    .bist_start            (slice_bist_start),
    .bist_busy             (slice_bist_busy[0]),
    .bist_pass             (slice_bist_pass[0])
  );

  evm_slice u_slice1 (
    .clk                   (clk_slice[1]),
    .rst_n                 (slice_rst_n[1]),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in[TOP_SCAN_CHAINS + 1 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out              (slice_scan_out[1]),
    .ev_valid              (ev_valid[1]),
    .ev_kind               (ev_kind[1]),
    .ev_row                (ev_row[1]),
    .ev_slot               (ev_slot[1]),
    .ev_tag                (ev_tag[1]),
    .ev_stamp              (ev_stamp[1]),
    .ev_fresh_valid        (ev_fresh_valid[1]),
    .ev_fresh_value        (ev_fresh_value[1]),
    .ev_fresh_clean        (ev_fresh_clean[1]),
    .credit_return         (credit_return[1]),
    .resp_valid            (resp_valid[1]),
    .resp_tag              (resp_tag[1]),
    .resp_value            (resp_value[1]),
    .resp_slot             (resp_slot[1]),
    .ret_valid             (ret_valid[1]),
    .ret_retired           (ret_retired[1]),
    .ret_refill            (ret_refill[1]),
    .ret_row               (ret_row[1]),
    .ret_slot              (ret_slot[1]),
    .ret_value             (ret_value[1]),
    .ret_stamp             (ret_stamp[1]),
    .ret_invalid           (ret_invalid[1]),
    .cfg_ecn_threshold     (cfg_ecn_threshold),
    .cfg_loss_threshold    (cfg_loss_threshold),
    .cfg_timeout_threshold (cfg_timeout_threshold),
    .bist_start            (slice_bist_start),
    .bist_busy             (slice_bist_busy[1]),
    .bist_pass             (slice_bist_pass[1])
  );

  evm_slice u_slice2 (
    .clk                   (clk_slice[2]),
    .rst_n                 (slice_rst_n[2]),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in[TOP_SCAN_CHAINS + 2 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out              (slice_scan_out[2]),
    .ev_valid              (ev_valid[2]),
    .ev_kind               (ev_kind[2]),
    .ev_row                (ev_row[2]),
    .ev_slot               (ev_slot[2]),
    .ev_tag                (ev_tag[2]),
    .ev_stamp              (ev_stamp[2]),
    .ev_fresh_valid        (ev_fresh_valid[2]),
    .ev_fresh_value        (ev_fresh_value[2]),
    .ev_fresh_clean        (ev_fresh_clean[2]),
    .credit_return         (credit_return[2]),
    .resp_valid            (resp_valid[2]),
    .resp_tag              (resp_tag[2]),
    .resp_value            (resp_value[2]),
    .resp_slot             (resp_slot[2]),
    .ret_valid             (ret_valid[2]),
    .ret_retired           (ret_retired[2]),
    .ret_refill            (ret_refill[2]),
    .ret_row               (ret_row[2]),
    .ret_slot              (ret_slot[2]),
    .ret_value             (ret_value[2]),
    .ret_stamp             (ret_stamp[2]),
    .ret_invalid           (ret_invalid[2]),
    .cfg_ecn_threshold     (cfg_ecn_threshold),
    .cfg_loss_threshold    (cfg_loss_threshold),
    .cfg_timeout_threshold (cfg_timeout_threshold),
    .bist_start            (slice_bist_start),
    .bist_busy             (slice_bist_busy[2]),
    .bist_pass             (slice_bist_pass[2])
  );

  evm_slice u_slice3 (
    .clk                   (clk_slice[3]),
    .rst_n                 (slice_rst_n[3]),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in[TOP_SCAN_CHAINS + 3 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out              (slice_scan_out[3]),
    .ev_valid              (ev_valid[3]),
    .ev_kind               (ev_kind[3]),
    .ev_row                (ev_row[3]),
    .ev_slot               (ev_slot[3]),
    .ev_tag                (ev_tag[3]),
    .ev_stamp              (ev_stamp[3]),
    .ev_fresh_valid        (ev_fresh_valid[3]),
    .ev_fresh_value        (ev_fresh_value[3]),
    .ev_fresh_clean        (ev_fresh_clean[3]),
    .credit_return         (credit_return[3]),
    .resp_valid            (resp_valid[3]),
    .resp_tag              (resp_tag[3]),
    .resp_value            (resp_value[3]),
    .resp_slot             (resp_slot[3]),
    .ret_valid             (ret_valid[3]),
    .ret_retired           (ret_retired[3]),
    .ret_refill            (ret_refill[3]),
    .ret_row               (ret_row[3]),
    .ret_slot              (ret_slot[3]),
    .ret_value             (ret_value[3]),
    .ret_stamp             (ret_stamp[3]),
    .ret_invalid           (ret_invalid[3]),
    .cfg_ecn_threshold     (cfg_ecn_threshold),
    .cfg_loss_threshold    (cfg_loss_threshold),
    .cfg_timeout_threshold (cfg_timeout_threshold),
    .bist_start            (slice_bist_start),
    .bist_busy             (slice_bist_busy[3]),
    .bist_pass             (slice_bist_pass[3])
  );

endmodule
