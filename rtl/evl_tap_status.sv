// ============================================================================
// evl_tap_status.sv  BIST status crossing, jtag_tck side
// ============================================================================

module evl_tap_status (
  input  logic        tck,
  input  logic        trst_n,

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
  localparam int BIT_STOPPED = 17;
  localparam int BIT_FRESH   = 18;

  logic        toggle_sync;
  logic        capture;
  logic        fresh;
  logic        done;
  logic        pass;
  logic        aborted;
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

  // A fresh word is the first after a core reset, and the core side marks
  // it when the reset stopped a run. A word that shows a run clears ABORTED.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_ack <= 1'b0;
      done       <= 1'b0;
      pass       <= 1'b0;
      aborted    <= 1'b0;
      fail       <= '0;
    end else if (capture) begin
      status_ack <= toggle_sync;
      done       <= status_word[BIT_DONE];
      pass       <= status_word[BIT_PASS];
      fail       <= status_word[15:2];
      if (status_word[BIT_RUNNING])
        aborted <= 1'b0;
      else if (fresh && status_word[BIT_STOPPED])
        aborted <= 1'b1;
    end
  end

  assign status = {fail, aborted, pass, done};

endmodule
