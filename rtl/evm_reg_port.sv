// Four-phase register port and its crossing into the core.
//
// The handshake, reg_ack included, runs on reg_clk, and every access goes to
// the core as one toggle of a request flop with write, address and data held
// in reg_clk registers. The completion comes back as one toggle, with the
// read data held in the register file. After a reset of either side both
// sides clear their toggles and meet again in a two-flag link handshake, so
// no toggle from before the reset is taken as a request or a completion. An
// access still pending at a core reset is sent again once the link is back.
module evm_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        req_valid,
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata
);

  // reg_clk side
  logic        port_reset_n;
  logic        port_core_reset_n;
  logic        port_clear_n;

  logic        request_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [31:0] wdata_q;

  logic        pending_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        held_write_q;
  logic [7:0]  held_address_q;
  logic [31:0] held_wdata_q;

  logic        request_toggle_q;
  logic        done_seen_q;
  logic        cleared_q;
  logic        done_sync;
  logic        linked_sync;

  logic        accept;
  logic        in_flight;
  logic        send;
  logic        complete;

  // clk side
  logic        core_port_reset_n;
  logic        core_clear_n;

  logic        request_sync;
  logic        cleared_sync;
  logic        linked_q;
  logic        request_seen_q;
  logic        done_toggle_q;
  logic        expect_q;
  logic        req_valid_q;
  logic        take;

  // Reset views
  evm_reset_sync u_port_reset (
    .clk         (reg_clk),
    .rst_in_n    (reg_rst_n),
    .test_mode   (test_mode),
    .rst_out_n   (port_reset_n),
    .rst_ahead_n ()
  );

  evm_reset_sync u_port_core_reset (
    .clk         (reg_clk),
    .rst_in_n    (rst_n),
    .test_mode   (test_mode),
    .rst_out_n   (port_core_reset_n),
    .rst_ahead_n ()
  );

  evm_reset_sync u_core_port_reset (
    .clk         (clk),
    .rst_in_n    (reg_rst_n),
    .test_mode   (test_mode),
    .rst_out_n   (core_port_reset_n),
    .rst_ahead_n ()
  );

  assign port_clear_n = port_reset_n & port_core_reset_n;
  assign core_clear_n = core_rst_n & core_port_reset_n;

  // Port input registers
  always_ff @(posedge reg_clk) begin
    if (!port_reset_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    write_q <= reg_write;
    address_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // Four-phase handshake
  assign accept = request_q & ~pending_q & ~ack_q;
  assign in_flight = request_toggle_q ^ done_seen_q;
  assign send = port_clear_n & ~cleared_q & pending_q & ~in_flight;
  assign complete = port_clear_n & ~cleared_q & in_flight & (done_sync ^ done_seen_q);

  always_ff @(posedge reg_clk) begin
    if (!port_reset_n) begin
      pending_q <= 1'b0;
      ack_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      if (accept) begin
        pending_q <= 1'b1;
      end else if (complete) begin
        pending_q <= 1'b0;
      end

      if (complete) begin
        ack_q <= 1'b1;
      end else if (!request_q) begin
        ack_q <= 1'b0;
      end

      if (complete) begin
        rdata_q <= rsp_rdata;
      end
    end
  end

  // Held request, stable from one cycle before its toggle until the next access
  always_ff @(posedge reg_clk) begin
    if (accept) begin
      held_write_q <= write_q;
      held_address_q <= address_q;
      held_wdata_q <= wdata_q;
    end
  end

  // Toggles and link flag on reg_clk. Either reset clears both toggles and
  // raises cleared_q, and the port sends nothing until the core answers it.
  always_ff @(posedge reg_clk) begin
    if (!port_clear_n) begin
      request_toggle_q <= 1'b0;
      done_seen_q <= 1'b0;
      cleared_q <= 1'b1;
    end else begin
      if (cleared_q && linked_sync) begin
        cleared_q <= 1'b0;
      end

      if (send) begin
        request_toggle_q <= ~request_toggle_q;
      end

      if (complete) begin
        done_seen_q <= done_sync;
      end
    end
  end

  // The reg_clk stages are cleared by both reset views, so they forget a
  // link or a completion of the core from before the reset. Clearing them by
  // the raw pins alone would let a reset shorter than a core cycle leave a
  // stale link flag in the first stage.
  evm_sync #(
    .WIDTH (1)
  ) u_sync_done (
    .clk   (reg_clk),
    .rst_n (port_clear_n),
    .d     (done_toggle_q),
    .q     (done_sync)
  );

  evm_sync #(
    .WIDTH (1)
  ) u_sync_linked (
    .clk   (reg_clk),
    .rst_n (port_clear_n),
    .d     (linked_q),
    .q     (linked_sync)
  );

  // Core side of the crossing
  evm_sync #(
    .WIDTH (1)
  ) u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle_q),
    .q     (request_sync)
  );

  evm_sync #(
    .WIDTH (1)
  ) u_sync_cleared (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cleared_q),
    .q     (cleared_sync)
  );

  // linked_q is set one cycle after cleared_sync, so a request toggle that
  // resolved one cycle later than the flag is still seen as cleared.
  assign take = linked_q & (request_sync ^ request_seen_q);

  always_ff @(posedge clk) begin
    if (!core_clear_n) begin
      linked_q <= 1'b0;
      request_seen_q <= 1'b0;
      done_toggle_q <= 1'b0;
      expect_q <= 1'b0;
      req_valid_q <= 1'b0;
    end else begin
      if (cleared_sync) begin
        linked_q <= 1'b1;
      end

      req_valid_q <= take;

      if (take) begin
        request_seen_q <= request_sync;
      end

      if (take) begin
        expect_q <= 1'b1;
      end else if (rsp_valid) begin
        expect_q <= 1'b0;
      end

      if (rsp_valid && expect_q) begin
        done_toggle_q <= ~done_toggle_q;
      end
    end
  end

  // Outputs
  assign req_valid = req_valid_q;
  assign req_write = held_write_q;
  assign req_addr = held_address_q;
  assign req_wdata = held_wdata_q;

  // reg_ack falls with the reset pin rather than at the next reg_clk edge.
  assign reg_ack = ack_q & port_reset_n;
  assign reg_rdata = rdata_q;

endmodule
