// ============================================================================
// arbroath_evl.sv  Entropy-coder verify loop, top level
// ============================================================================

module arbroath_evl
  import evl_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  // Literal stream
  input  logic [31:0]  s_axis_lit_tdata,
  input  logic [3:0]   s_axis_lit_tkeep,
  input  logic         s_axis_lit_tlast,
  input  logic         s_axis_lit_tvalid,
  output logic         s_axis_lit_tready,

  // Sequence and configuration stream
  input  logic [63:0]  s_axis_seq_tdata,
  input  logic         s_axis_seq_tlast,
  input  logic         s_axis_seq_tvalid,
  output logic         s_axis_seq_tready,

  // Output stream
  output logic [255:0] m_axis_out_tdata,
  output logic [31:0]  m_axis_out_tkeep,
  output logic         m_axis_out_tlast,
  output logic         m_axis_out_tvalid,
  input  logic         m_axis_out_tready,

  // Status stream
  output logic [31:0]  m_axis_sts_tdata,
  output logic         m_axis_sts_tlast,
  output logic         m_axis_sts_tvalid,
  input  logic         m_axis_sts_tready,

  // Scan
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out,
  input  logic         scan_en,
  input  logic         scan_mode,

  // Test access port
  input  logic         jtag_tck,
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  input  logic         jtag_trst_n,
  output logic         jtag_tdo
);

  logic               rst;
  logic               fill_clk;
  logic               verify_clk;
  logic               drain_clk;
  logic               bist_clk;
  logic               fill_clock_enable;
  logic               verify_clock_enable;
  logic               drain_clock_enable;
  logic               bist_clock_enable;

  // Fill port
  logic               fill_wake;
  logic               fill_req;
  logic               fill_grant;
  logic [1:0]         fill_region;
  logic               fill_wr_en;
  logic [7:0]         fill_wr_row;
  logic [255:0]       fill_wr_data;
  logic               fill_done;
  evl_desc_t          fill_desc;

  // Verify port
  logic               ver_start;
  evl_desc_t          ver_desc;
  logic               ver_rd_en;
  logic [7:0]         ver_rd_row;
  logic [1:0]         ver_rd_part;
  logic               ver_rd_valid;
  logic [63:0]        ver_rd_data;
  logic               ver_done;
  logic               ver_pass;
  logic               inject_req;
  logic               inject_ack;

  // Drain port
  logic               drain_start;
  evl_desc_t          drain_desc;
  logic               drain_verified;
  logic               drain_rd_en;
  logic [7:0]         drain_rd_row;
  logic [255:0]       drain_rd_data;
  logic               drain_free;
  logic               report_valid;
  logic [31:0]        report_word;
  logic               report_ready;

  // Ingress to fill group and config
  logic               item_valid;
  logic [2:0]         item_kind;
  logic [63:0]        item_data;
  logic               item_ready;
  logic               lit_valid;
  logic [31:0]        lit_data;
  logic [2:0]         lit_count;
  logic               lit_last;
  logic               lit_bad;
  logic               lit_ready;
  logic               cfg_valid;
  logic [63:0]        cfg_data;
  logic               cfg_ready;
  logic               enable;
  logic               enable_set;

  // Engine status
  logic               ingress_idle;
  logic               regions_empty;
  logic [2:0]         regions_in_use;

  // Memory BIST
  evl_bist_cmd_t      bist;
  logic               bist_hold;
  logic               bist_active;
  logic [2:0]         bist_fail_region;
  logic [LANES-1:0]   bist_fail_code;
  logic [LANES-1:0]   bist_fail_symbol;
  logic [2:0]         bist_fail_fse;
  logic [13:0]        macro_fail;
  logic               mbist_run;
  logic               mbist_checker;
  logic               mbist_write;
  logic [18:0]        status_word;
  logic               status_toggle;
  logic               status_ack;

  // ==========================================================================
  // Reset and clock gates
  // ==========================================================================

  evl_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  evl_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_clock_enable),
    .test_enable (scan_mode),
    .gated_clk   (fill_clk)
  );

  evl_clock_gate u_verify_gate (
    .clk         (clk),
    .enable      (verify_clock_enable),
    .test_enable (scan_mode),
    .gated_clk   (verify_clk)
  );

  evl_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain_clock_enable),
    .test_enable (scan_mode),
    .gated_clk   (drain_clk)
  );

  evl_clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (bist_clock_enable),
    .test_enable (scan_mode),
    .gated_clk   (bist_clk)
  );

  // ==========================================================================
  // Ingress and configuration
  // ==========================================================================

  evl_ingress u_ingress (
    .clk               (clk),
    .rst               (rst),
    .s_axis_lit_tdata  (s_axis_lit_tdata),
    .s_axis_lit_tkeep  (s_axis_lit_tkeep),
    .s_axis_lit_tlast  (s_axis_lit_tlast),
    .s_axis_lit_tvalid (s_axis_lit_tvalid),
    .s_axis_lit_tready (s_axis_lit_tready),
    .s_axis_seq_tdata  (s_axis_seq_tdata),
    .s_axis_seq_tlast  (s_axis_seq_tlast),
    .s_axis_seq_tvalid (s_axis_seq_tvalid),
    .s_axis_seq_tready (s_axis_seq_tready),
    .enable            (enable),
    .bist_hold         (bist_hold),
    .enable_set        (enable_set),
    .cfg_valid         (cfg_valid),
    .cfg_data          (cfg_data),
    .cfg_ready         (cfg_ready),
    .item_valid        (item_valid),
    .item_kind         (item_kind),
    .item_data         (item_data),
    .item_ready        (item_ready),
    .lit_valid         (lit_valid),
    .lit_data          (lit_data),
    .lit_count         (lit_count),
    .lit_last          (lit_last),
    .lit_bad           (lit_bad),
    .lit_ready         (lit_ready),
    .fill_done         (fill_done),
    .fill_wake         (fill_wake),
    .ingress_idle      (ingress_idle)
  );

  evl_config u_config (
    .clk               (clk),
    .rst               (rst),
    .cfg_valid         (cfg_valid),
    .cfg_data          (cfg_data),
    .cfg_ready         (cfg_ready),
    .report_valid      (report_valid),
    .report_word       (report_word),
    .report_ready      (report_ready),
    .enable            (enable),
    .enable_set        (enable_set),
    .inject_req        (inject_req),
    .inject_ack        (inject_ack),
    .regions_empty     (regions_empty),
    .regions_in_use    (regions_in_use),
    .bist_active       (bist_active),
    .m_axis_sts_tdata  (m_axis_sts_tdata),
    .m_axis_sts_tlast  (m_axis_sts_tlast),
    .m_axis_sts_tvalid (m_axis_sts_tvalid),
    .m_axis_sts_tready (m_axis_sts_tready)
  );

  // ==========================================================================
  // Fill group
  // ==========================================================================

  evl_fill_group #(
    .LANES (LANES)
  ) u_fill_group (
    .clk            (fill_clk),
    .rst            (rst),
    .item_valid     (item_valid),
    .item_kind      (item_kind),
    .item_data      (item_data),
    .item_ready     (item_ready),
    .lit_valid      (lit_valid),
    .lit_data       (lit_data),
    .lit_count      (lit_count),
    .lit_last       (lit_last),
    .lit_bad        (lit_bad),
    .lit_ready      (lit_ready),
    .fill_req       (fill_req),
    .fill_grant     (fill_grant),
    .fill_region    (fill_region),
    .fill_wr_en     (fill_wr_en),
    .fill_wr_row    (fill_wr_row),
    .fill_wr_data   (fill_wr_data),
    .fill_done      (fill_done),
    .fill_desc      (fill_desc),
    .bist           (bist),
    .bist_fail_code (bist_fail_code)
  );

  // ==========================================================================
  // Buffer
  // ==========================================================================

  evl_buffer u_buffer (
    .clk                 (clk),
    .rst                 (rst),
    .fill_wake           (fill_wake),
    .fill_req            (fill_req),
    .fill_grant          (fill_grant),
    .fill_region         (fill_region),
    .fill_wr_en          (fill_wr_en),
    .fill_wr_row         (fill_wr_row),
    .fill_wr_data        (fill_wr_data),
    .fill_done           (fill_done),
    .fill_desc           (fill_desc),
    .ver_start           (ver_start),
    .ver_desc            (ver_desc),
    .ver_rd_en           (ver_rd_en),
    .ver_rd_row          (ver_rd_row),
    .ver_rd_part         (ver_rd_part),
    .ver_rd_valid        (ver_rd_valid),
    .ver_rd_data         (ver_rd_data),
    .ver_done            (ver_done),
    .ver_pass            (ver_pass),
    .drain_start         (drain_start),
    .drain_desc          (drain_desc),
    .drain_verified      (drain_verified),
    .drain_rd_en         (drain_rd_en),
    .drain_rd_row        (drain_rd_row),
    .drain_rd_data       (drain_rd_data),
    .drain_free          (drain_free),
    .regions_empty       (regions_empty),
    .regions_in_use      (regions_in_use),
    .fill_clock_enable   (fill_clock_enable),
    .verify_clock_enable (verify_clock_enable),
    .drain_clock_enable  (drain_clock_enable),
    .bist                (bist),
    .bist_fail           (bist_fail_region)
  );

  // ==========================================================================
  // Verify group
  // ==========================================================================

  evl_verify_group #(
    .LANES (LANES)
  ) u_verify_group (
    .clk              (verify_clk),
    .rst              (rst),
    .ver_start        (ver_start),
    .ver_desc         (ver_desc),
    .ver_rd_en        (ver_rd_en),
    .ver_rd_row       (ver_rd_row),
    .ver_rd_part      (ver_rd_part),
    .ver_rd_valid     (ver_rd_valid),
    .ver_rd_data      (ver_rd_data),
    .ver_done         (ver_done),
    .ver_pass         (ver_pass),
    .inject_req       (inject_req),
    .inject_ack       (inject_ack),
    .bist             (bist),
    .bist_fail_symbol (bist_fail_symbol),
    .bist_fail_fse    (bist_fail_fse)
  );

  // ==========================================================================
  // Drain
  // ==========================================================================

  evl_drain u_drain (
    .clk               (drain_clk),
    .rst               (rst),
    .drain_start       (drain_start),
    .drain_desc        (drain_desc),
    .drain_verified    (drain_verified),
    .drain_rd_en       (drain_rd_en),
    .drain_rd_row      (drain_rd_row),
    .drain_rd_data     (drain_rd_data),
    .drain_free        (drain_free),
    .m_axis_out_tdata  (m_axis_out_tdata),
    .m_axis_out_tkeep  (m_axis_out_tkeep),
    .m_axis_out_tlast  (m_axis_out_tlast),
    .m_axis_out_tvalid (m_axis_out_tvalid),
    .m_axis_out_tready (m_axis_out_tready),
    .report_valid      (report_valid),
    .report_word       (report_word),
    .report_ready      (report_ready)
  );

  // ==========================================================================
  // Memory BIST and TAP
  // ==========================================================================

  // Fail bits of absent lanes read 0
  assign macro_fail = {bist_fail_fse,
                       4'(bist_fail_symbol),
                       4'(bist_fail_code),
                       bist_fail_region};

  evl_mbist u_mbist (
    .clk               (clk),
    .bist_clk          (bist_clk),
    .rst               (rst),
    .trst_n            (jtag_trst_n),
    .tap_run           (mbist_run),
    .tap_checker       (mbist_checker),
    .tap_write         (mbist_write),
    .status_word       (status_word),
    .status_toggle     (status_toggle),
    .status_ack        (status_ack),
    .bist_hold         (bist_hold),
    .ingress_idle      (ingress_idle),
    .regions_empty     (regions_empty),
    .bist_clock_enable (bist_clock_enable),
    .bist_active       (bist_active),
    .bist              (bist),
    .macro_fail        (macro_fail)
  );

  evl_tap u_tap (
    .jtag_tck      (jtag_tck),
    .jtag_trst_n   (jtag_trst_n),
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_tdo      (jtag_tdo),
    .mbist_run     (mbist_run),
    .mbist_checker (mbist_checker),
    .mbist_write   (mbist_write),
    .status_word   (status_word),
    .status_toggle (status_toggle),
    .status_ack    (status_ack)
  );

  // Scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
