// ============================================================================
// evl_drain_output.sv  Output stream port register
// ============================================================================

module evl_drain_output (
  input  logic         clk,
  input  logic         rst,

  // Beats from the realigner
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_keep,
  input  logic         in_last,
  output logic         in_ready,

  // Output stream
  output logic [255:0] m_axis_out_tdata,
  output logic [31:0]  m_axis_out_tkeep,
  output logic         m_axis_out_tlast,
  output logic         m_axis_out_tvalid,
  input  logic         m_axis_out_tready
);

  logic out_valid;

  // A beat that finds the port full is refused, and the drain reads its row
  // again, so no skid register is needed
  assign in_ready = !out_valid || m_axis_out_tready;

  // rst rises before the first reset edge, and tvalid must already be low
  assign m_axis_out_tvalid = out_valid && !rst;

  // Control
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid        <= 1'b0;
      m_axis_out_tkeep <= '0;
      m_axis_out_tlast <= 1'b0;
    end else if (in_ready) begin
      out_valid        <= in_valid;
      m_axis_out_tkeep <= in_keep;
      m_axis_out_tlast <= in_last;
    end
  end

  // Data
  always_ff @(posedge clk) begin
    if (in_ready && in_valid)
      m_axis_out_tdata <= in_data;
  end

endmodule
