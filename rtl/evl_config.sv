// ============================================================================
// evl_config.sv  Configuration registers, counters and status arbiter
// ============================================================================

module evl_config
  import evl_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Configuration packets from ingress
  input  logic         cfg_valid,
  input  logic [63:0]  cfg_data,
  output logic         cfg_ready,

  // Block reports from the drain
  input  logic         report_valid,
  input  logic [31:0]  report_word,
  output logic         report_ready,

  // Register outputs and state inputs
  output logic         enable,
  input  logic         enable_set,
  output logic         inject_req,
  input  logic         inject_ack,
  input  logic         regions_empty,
  input  logic [2:0]   regions_in_use,
  input  logic         bist_active,

  // Status stream
  output logic [31:0]  m_axis_sts_tdata,
  output logic         m_axis_sts_tlast,
  output logic         m_axis_sts_tvalid,
  input  logic         m_axis_sts_tready
);

  localparam logic [15:0] ID_VALUE = 16'hE71A;

  localparam logic [2:0] ADDR_ID         = 3'd0;
  localparam logic [2:0] ADDR_CONTROL    = 3'd1;
  localparam logic [2:0] ADDR_INJECT     = 3'd2;
  localparam logic [2:0] ADDR_PASSED     = 3'd3;
  localparam logic [2:0] ADDR_FAILED     = 3'd4;
  localparam logic [2:0] ADDR_OVERFLOWED = 3'd5;
  localparam logic [2:0] ADDR_REJECTED   = 3'd6;
  localparam logic [2:0] ADDR_STATE      = 3'd7;

  logic [15:0] passed;
  logic [15:0] failed;
  logic [15:0] overflowed;
  logic [15:0] rejected;
  logic        reset_pending;
  logic        answer_valid;
  logic [31:0] answer_word;
  logic        out_free;
  logic        load_reset;
  logic        load_report;
  logic        load_answer;
  logic        sts_valid_q;
  logic        sts_take;

  // ==========================================================================
  // Register access
  // ==========================================================================

  logic        cfg_take;
  logic        cfg_write;
  logic [2:0]  cfg_addr;
  logic [15:0] cfg_wdata;
  logic [15:0] read_value;
  logic [15:0] answer_value;

  assign cfg_ready = ~answer_valid;
  assign cfg_take  = cfg_valid & cfg_ready;
  assign cfg_write = cfg_data[59];
  assign cfg_addr  = cfg_data[50:48];
  assign cfg_wdata = cfg_data[15:0];

  always_comb begin
    case (cfg_addr)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_CONTROL:    read_value = {15'd0, enable};
      ADDR_INJECT:     read_value = {15'd0, inject_req};
      ADDR_PASSED:     read_value = passed;
      ADDR_FAILED:     read_value = failed;
      ADDR_OVERFLOWED: read_value = overflowed;
      ADDR_REJECTED:   read_value = rejected;
      ADDR_STATE:      read_value = {11'd0, regions_in_use, bist_active, regions_empty};
    endcase
  end

  // A write answers with the value after the write
  always_comb begin
    answer_value = read_value;
    if (cfg_write && (cfg_addr == ADDR_CONTROL || cfg_addr == ADDR_INJECT))
      answer_value = {15'd0, cfg_wdata[0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enable     <= 1'b1;
      inject_req <= 1'b0;
    end else begin
      if (cfg_take && cfg_write && cfg_addr == ADDR_CONTROL)
        enable <= cfg_wdata[0];
      else if (enable_set)
        enable <= 1'b1;
      if (cfg_take && cfg_write && cfg_addr == ADDR_INJECT)
        inject_req <= cfg_wdata[0];
      else if (inject_ack)
        inject_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_valid <= 1'b0;
      answer_word  <= '0;
    end else begin
      if (cfg_take) begin
        answer_valid <= 1'b1;
        answer_word  <= {KIND_CONFIG, cfg_write, cfg_addr, 8'd0, answer_value};
      end else if (load_answer) begin
        answer_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Status arbiter and output register
  // ==========================================================================

  // Reset report first, then block reports ahead of configuration answers
  assign sts_take    = sts_valid_q & m_axis_sts_tready;
  assign out_free    = ~sts_valid_q | m_axis_sts_tready;
  assign load_reset  = out_free & reset_pending;
  assign load_report = out_free & ~reset_pending & report_valid;
  assign load_answer = out_free & ~reset_pending & ~report_valid & answer_valid;

  assign report_ready = load_report;

  // Low from the reset's first cycle, because the reset is asserted asynchronously
  assign m_axis_sts_tvalid = sts_valid_q & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_pending     <= 1'b1;
      sts_valid_q       <= 1'b0;
      m_axis_sts_tdata  <= '0;
    end else begin
      if (load_reset)
        reset_pending <= 1'b0;
      if (load_reset) begin
        sts_valid_q       <= 1'b1;
        m_axis_sts_tdata  <= {KIND_RESET, 28'd0};
      end else if (load_report) begin
        sts_valid_q       <= 1'b1;
        m_axis_sts_tdata  <= report_word;
      end else if (load_answer) begin
        sts_valid_q       <= 1'b1;
        m_axis_sts_tdata  <= answer_word;
      end else if (sts_take) begin
        sts_valid_q       <= 1'b0;
      end
    end
  end

  assign m_axis_sts_tlast = 1'b1;

  // ==========================================================================
  // Report counters
  // ==========================================================================

  logic       block_sent;
  logic [3:0] sent_outcome;

  assign block_sent   = sts_take && (m_axis_sts_tdata[31:28] == KIND_BLOCK);
  assign sent_outcome = m_axis_sts_tdata[27:24];

  always_ff @(posedge clk) begin
    if (rst) begin
      passed     <= '0;
      failed     <= '0;
      overflowed <= '0;
      rejected   <= '0;
    end else if (block_sent) begin
      case (sent_outcome)
        OUTCOME_PASS:        passed     <= passed + 16'd1;
        OUTCOME_FAIL:        failed     <= failed + 16'd1;
        OUTCOME_OFFSET_FAIL: failed     <= failed + 16'd1;
        OUTCOME_OVERFLOW:    overflowed <= overflowed + 16'd1;
        OUTCOME_REJECT:      rejected   <= rejected + 16'd1;
        default: ;
      endcase
    end
  end

endmodule
