// ============================================================================
// evl_tap_status.sv  BIST status crossing, jtag_tck side
// ============================================================================

module evl_tap_status (
  input  logic        tck,
  input  logic        trst_n,

  // MBIST_CTRL
  input  logic        run,
  input  logic        run_write,

  // Core clock side
  input  logic [18:0] status_word,
  input  logic        status_toggle,
  output logic        status_ack,

  // MBIST_STATUS
  output logic [16:0] status
);

  localparam int BIT_DONE    = 0;
  localparam int BIT_PASS    = 1;
  localparam int BIT_RUNNING = 16;
  localparam int BIT_ARMED   = 17;
  localparam int BIT_FRESH   = 18;

  logic        toggle_sync;
  logic        capture;
  logic        fresh;
  logic        done;
  logic        pass;
  logic        aborted;
  logic        running;
  logic        run_pending;
  logic        run_was;
  logic [13:0] fail;

  // The stages clear asynchronously, because jtag_trst_n may come with tck
  // stopped and also resets the core side of the handshake. A stale toggle
  // would otherwise capture a word that is changing.
  evl_sync #(
    .ASYNC_RESET (1'b1)
  ) u_toggle_sync (
    .clk      (tck),
    .rst      (!trst_n),
    .async_in (status_toggle),
    .sync_out (toggle_sync)
  );

  // status_word is held from its toggle until this side acknowledges it
  assign capture = (toggle_sync != status_ack);
  assign fresh   = status_word[BIT_FRESH];

  // A fresh word is the first after a core reset. The reset stopped a run if
  // the last word showed one, or if a write changed RUN from 0 to 1 on an
  // armed core and no word has shown the run yet, because a word takes a few
  // tck to arrive. A write of RUN 1 while RUN is 1 starts no run, so it
  // leaves run_pending as it is. run_was holds RUN from before the write,
  // which changes RUN in the same tck as it raises run_write.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_ack  <= 1'b0;
      done        <= 1'b0;
      pass        <= 1'b0;
      aborted     <= 1'b0;
      running     <= 1'b0;
      run_pending <= 1'b0;
      run_was     <= 1'b0;
      fail        <= '0;
    end else begin
      if (capture) begin
        status_ack <= toggle_sync;
        done       <= status_word[BIT_DONE];
        pass       <= status_word[BIT_PASS];
        running    <= status_word[BIT_RUNNING];
        fail       <= status_word[15:2];
        if (status_word[BIT_RUNNING])
          aborted <= 1'b0;
        else if (fresh && (running || run_pending))
          aborted <= 1'b1;
      end

      run_was <= run;
      if (!run)
        run_pending <= 1'b0;
      else if (run_write && !run_was)
        run_pending <= 1'b1;
      else if (capture && (fresh || status_word[BIT_RUNNING] || !status_word[BIT_ARMED]))
        run_pending <= 1'b0;
    end
  end

  assign status = {fail, aborted, pass, done};

endmodule
