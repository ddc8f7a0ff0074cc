// ============================================================================
// evl_sync.sv  Two-stage synchronizer for one level signal
// ============================================================================

module evl_sync #(
  parameter logic RESET_VALUE = 1'b0,
  parameter bit   ASYNC_RESET = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic async_in,
  output logic sync_out
);

  logic stage1;
  logic stage2;

  // The asynchronous form clears the stages without a clock edge, for a
  // reset that may come while the clock is stopped.
  if (ASYNC_RESET) begin : g_async
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        stage1 <= RESET_VALUE;
        stage2 <= RESET_VALUE;
      end else begin
        stage1 <= async_in;
        stage2 <= stage1;
      end
    end
  end else begin : g_sync
    always_ff @(posedge clk) begin
      if (rst) begin
        stage1 <= RESET_VALUE;
        stage2 <= RESET_VALUE;
      end else begin
        stage1 <= async_in;
        stage2 <= stage1;
      end
    end
  end

  assign sync_out = stage2;

endmodule
