// ============================================================================
// evl_mbist_link.sv  BIST control and status crossing, core clock side
// ============================================================================

module evl_mbist_link (
  input  logic        clk,
  input  logic        rst,
  input  logic        trst_n,

  // TAP, jtag_tck domain
  input  logic        tap_run,
  input  logic        tap_checker,
  input  logic        tap_write,
  output logic [18:0] status_word,
  output logic        status_toggle,
  input  logic        status_ack,

  // BIST controller
  output logic        run_request,
  output logic        checkerboard,
  input  logic        running,
  input  logic        done,
  input  logic [13:0] macro_fail
);

  logic       tap_reset;
  logic       run_sync;
  logic       write_sync;
  logic       ack_sync;
  logic [4:0] settle;
  logic       settled;
  logic       settle_end;
  logic       write_delay;
  logic       write_prev;
  logic       write_event;
  logic       run_delay;
  logic       run_prev;
  logic       armed;
  logic       fresh;
  logic       send;
  logic       run_active;
  logic       run_idle;
  logic       stopped;
  logic       stopped_run;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  evl_sync u_run_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (tap_run),
    .sync_out (run_sync)
  );

  evl_sync u_write_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (tap_write),
    .sync_out (write_sync)
  );

  evl_sync u_ack_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (status_ack),
    .sync_out (ack_sync)
  );

  // The synchronizers show their reset value for two cycles after a core
  // reset. Nothing is compared until they and the write delay below carry
  // the real TAP values, so that a reset is never taken for a TAP write.
  always_ff @(posedge clk) begin
    if (rst)
      settle <= '0;
    else
      settle <= {settle[3:0], 1'b1};
  end

  assign settled    = settle[3];
  assign settle_end = settle[3] && !settle[4];

  // ==========================================================================
  // Run request
  // ==========================================================================

  // tap_write rises at each MBIST_CTRL update and at each TAP reset, and
  // stays high for at least one tck period, far longer than a core clock.
  // Only a rising edge seen after the settle time counts, so a write or TAP
  // reset that began before a core reset is not taken as one after it. The
  // edge is delayed one more cycle so that the run bit, which changed with
  // it in the TAP, has settled when the write is seen. The run bit is
  // delayed alongside, so that run_prev shows RUN as it was before any
  // write that write_event can still take.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_delay <= 1'b0;
      write_prev  <= 1'b0;
      run_delay   <= 1'b0;
      run_prev    <= 1'b0;
    end else begin
      write_delay <= write_sync;
      write_prev  <= write_delay;
      run_delay   <= run_sync;
      run_prev    <= run_delay;
    end
  end

  assign write_event = settled && write_delay && !write_prev;

  // After a core reset RUN counts only once the TAP has written it 0
  always_ff @(posedge clk) begin
    if (rst)
      armed <= 1'b0;
    else if (write_event && !run_sync)
      armed <= 1'b1;
  end

  assign run_request = armed && run_sync;

  // CHECKERBOARD is not synchronized. It changes on the tck edge that
  // changes RUN and is held until the next MBIST_CTRL update, and the
  // controller takes it only in the first cycle of a run request, when RUN
  // has passed its synchronizer and the bit has been stable for at least a
  // clk period.
  assign checkerboard = tap_checker;

  // ==========================================================================
  // Status towards the TAP
  // ==========================================================================

  // The TAP side of the handshake is reset only by jtag_trst_n, so the core
  // side is reset with it and not by rst. A word pending at a core reset
  // then stays stable until the TAP acknowledges it.
  evl_reset_sync u_tap_reset_sync (
    .clk   (clk),
    .rst_n (trst_n),
    .rst   (tap_reset)
  );

  // A core reset stops a run if one was in progress in the last settled
  // cycle before it, or if RUN was 0 on an armed core then and a write set
  // it before the first write that write_event can take after the reset.
  // Such a write changed RUN from 0 to 1 before the reset, or during it, or
  // so soon after it that the core takes it as written before. It started a
  // run, which no status word may have shown yet. A write after that point
  // finds the core not armed and starts no run. These three flip-flops are
  // reset with the TAP side of the handshake and not by rst, so that they
  // keep the state from before a core reset until the first word after it.
  always_ff @(posedge clk) begin
    if (tap_reset) begin
      run_active <= 1'b0;
      run_idle   <= 1'b0;
      stopped    <= 1'b0;
    end else begin
      if (settled && !rst) begin
        run_active <= running;
        run_idle   <= armed && !run_sync;
      end
      stopped <= stopped_run && !send;
    end
  end

  assign stopped_run = stopped || (settle_end && (run_active || (run_idle && run_prev)));

  // Words are sent one at a time, each after the TAP has acknowledged the
  // previous one, so status_word is stable whenever the TAP samples it. The
  // first word after a core reset is marked fresh, and carries whether the
  // reset stopped a run, which the TAP turns into ABORTED.
  assign send = settled && !tap_reset && (ack_sync == status_toggle);

  always_ff @(posedge clk) begin
    if (tap_reset) begin
      status_word   <= 19'h4_0000;
      status_toggle <= 1'b0;
    end else if (send) begin
      status_word   <= {fresh, stopped_run, running, macro_fail, done && !(|macro_fail), done};
      status_toggle <= !status_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      fresh <= 1'b1;
    else if (send)
      fresh <= 1'b0;
  end

endmodule
