// ============================================================================
// evl_reset_sync.sv  Reset synchronizer, asserted at once, released after two clocks
// ============================================================================

module evl_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic stage1_n;
  logic stage2_n;

  // The only asynchronous flip-flops of the core; they stay off the scan chains
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  assign rst = ~stage2_n;

endmodule
