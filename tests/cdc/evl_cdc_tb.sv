// ============================================================================
// evl_cdc_tb.sv  BIST control and status crossings with skew and reset
// ============================================================================

`timescale 1ns/1ps

module evl_cdc_tb;

  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0101;
  localparam logic [16:0] STATUS_PASS     = 17'h00003;
  localparam logic [16:0] STATUS_ABORTED  = 17'h00004;
  localparam real         PERIOD_NS       = 1.176;
  localparam int          WATCHDOG_CYCLES = 200000;
  localparam int          OFFSET_STEPS    = 11;

  logic         clk;
  logic         rst_n;

  logic         s_axis_lit_tready;
  logic         s_axis_seq_tready;
  logic [255:0] m_axis_out_tdata;
  logic [31:0]  m_axis_out_tkeep;
  logic         m_axis_out_tlast;
  logic         m_axis_out_tvalid;
  logic [31:0]  m_axis_sts_tdata;
  logic         m_axis_sts_tlast;
  logic         m_axis_sts_tvalid;
  logic [23:0]  scan_out;

  logic         jtag_tck;
  logic         jtag_tms;
  logic         jtag_tdi;
  logic         jtag_tdo;
  logic         jtag_trst_n;
  logic         tap_tck;
  logic         tap_trst_n;

  arbroath_evl dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .s_axis_lit_tdata  (32'd0),
    .s_axis_lit_tkeep  (4'd0),
    .s_axis_lit_tlast  (1'b0),
    .s_axis_lit_tvalid (1'b0),
    .s_axis_lit_tready (s_axis_lit_tready),
    .s_axis_seq_tdata  (64'd0),
    .s_axis_seq_tlast  (1'b0),
    .s_axis_seq_tvalid (1'b0),
    .s_axis_seq_tready (s_axis_seq_tready),
    .m_axis_out_tdata  (m_axis_out_tdata),
    .m_axis_out_tkeep  (m_axis_out_tkeep),
    .m_axis_out_tlast  (m_axis_out_tlast),
    .m_axis_out_tvalid (m_axis_out_tvalid),
    .m_axis_out_tready (1'b1),
    .m_axis_sts_tdata  (m_axis_sts_tdata),
    .m_axis_sts_tlast  (m_axis_sts_tlast),
    .m_axis_sts_tvalid (m_axis_sts_tvalid),
    .m_axis_sts_tready (1'b1),
    .scan_in           (24'd0),
    .scan_out          (scan_out),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .jtag_tck          (jtag_tck),
    .jtag_tms          (jtag_tms),
    .jtag_tdi          (jtag_tdi),
    .jtag_trst_n       (jtag_trst_n),
    .jtag_tdo          (jtag_tdo)
  );

  arbroath_evl_tb_tap tap (
    .jtag_tck    (tap_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_trst_n (tap_trst_n),
    .jtag_tdo    (jtag_tdo)
  );

  // Test clock gate and reset pulse
  bit   tck_held;
  logic tck_bench;
  logic trst_pulse_n;

  assign jtag_tck    = tck_held ? tck_bench : tap_tck;
  assign jtag_trst_n = tap_trst_n && trst_pulse_n;

  initial clk = 1'b0;
  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Results
  // ==========================================================================

  int errors;
  int checks;

  function automatic void check(bit good, string text);
    checks++;
    if (good) begin
      $display("CHECK ok: %s", text);
    end else begin
      errors++;
      $display("CHECK FAIL: %s", text);
    end
  endfunction

  initial begin : watchdog
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("CHECK FAIL: watchdog expired after %0d cycles", WATCHDOG_CYCLES);
    $display("CDC RUN FAIL");
    $finish;
  end

  // ==========================================================================
  // Status word rule
  // ==========================================================================

  // status_word and status_toggle may change only at a clk edge before
  // which status_toggle equals status_ack. The values before each edge are
  // taken at the edge and compared half a cycle later. Edges with the core
  // side held in its TAP reset are exempt, because jtag_trst_n resets both
  // sides of the handshake by design.
  logic [18:0] word_before;
  logic        toggle_before;
  logic        ack_before;
  logic        tap_reset_before;
  bit          rule_on;
  int          rule_edges;
  int          rule_breaks;

  always @(posedge clk) begin
    word_before      = dut.u_mbist.u_link.status_word;
    toggle_before    = dut.u_mbist.u_link.status_toggle;
    ack_before       = dut.u_tap.u_status.status_ack;
    tap_reset_before = dut.u_mbist.u_link.tap_reset;
  end

  always @(negedge clk) begin
    if (rule_on) begin
      rule_edges++;
      if ((dut.u_mbist.u_link.status_word != word_before || dut.u_mbist.u_link.status_toggle != toggle_before) &&
          toggle_before != ack_before && !tap_reset_before) begin
        rule_breaks++;
        if (rule_breaks <= 4)
          $display("RULE at %0.3f ns: status word %05h toggle %0b changed to %05h toggle %0b while pending (ack %0b), rst_n %0b",
                   $realtime, word_before, toggle_before, dut.u_mbist.u_link.status_word,
                   dut.u_mbist.u_link.status_toggle, ack_before, rst_n);
      end
    end
  end

  // ==========================================================================
  // Capture rule
  // ==========================================================================

  // At a tck edge with capture, the word must have held since the send whose
  // toggle change toggle_sync shows, and that change must have come before
  // at least two tck rising edges since the last jtag_trst_n. A toggle change
  // at a clk edge inside the TAP reset is the reset and no send. An edge at
  // the same time as the change counts as after it.
  realtime word_changed;
  realtime send_time [2];
  bit      send_seen [2];
  realtime tck_rise [2];
  int      tck_rises;
  int      capture_edges;
  int      capture_breaks;
  int      case_breaks;
  string   case_name;

  // Both watchers are loops with an event control, because Verilator 5.046
  // never woke a plain always block on the word and its time stayed 0.
  initial begin : word_watch
    forever begin
      @(dut.u_mbist.u_link.status_word);
      word_changed = $realtime;
    end
  end

  initial begin : toggle_watch
    forever begin
      @(dut.u_mbist.u_link.status_toggle);
      if (!tap_reset_before) begin
        send_time[dut.u_mbist.u_link.status_toggle] = $realtime;
        send_seen[dut.u_mbist.u_link.status_toggle] = 1'b1;
      end
    end
  end

  always @(negedge jtag_trst_n) begin
    send_seen[0] = 1'b0;
    send_seen[1] = 1'b0;
    tck_rises    = 0;
  end

  always @(posedge jtag_tck) begin
    logic    shown;
    realtime sent;
    bit      synchronized;
    if (dut.u_tap.u_status.capture) begin
      capture_edges++;
      shown        = dut.u_tap.u_status.toggle_sync;
      sent         = send_time[shown];
      synchronized = send_seen[shown] && tck_rises >= 2 && tck_rise[1] >= sent;
      if (!synchronized || word_changed > sent) begin
        capture_breaks++;
        case_breaks++;
        if (case_breaks <= 2)
          $display("CAPTURE at %0.3f ns (%s): word %05h toggle_sync %0b ack %0b, word changed %0.3f ns, %s, %0d tck rises since jtag_trst_n",
                   $realtime, case_name, dut.u_mbist.u_link.status_word, shown, dut.u_tap.u_status.status_ack,
                   word_changed,
                   send_seen[shown] ? $sformatf("send of toggle %0b at %0.3f ns", shown, sent)
                                    : $sformatf("no send of toggle %0b since jtag_trst_n", shown),
                   tck_rises);
      end
    end
    tck_rise[1] = tck_rise[0];
    tck_rise[0] = $realtime;
    tck_rises++;
  end

  // ==========================================================================
  // Checkerboard skew
  // ==========================================================================

  // The TAP's checkerboard bit one clk edge late, forced onto the link's
  // input while tap_run arrives on time
  logic checker_late;
  bit   skew_seen;
  int   march_cycles;
  int   march_solid;

  always @(posedge clk)
    checker_late <= dut.u_tap.mbist_checker;

  always @(posedge clk) begin
    if (dut.u_mbist.u_link.tap_run && !dut.u_mbist.u_link.tap_checker && dut.u_tap.mbist_checker)
      skew_seen = 1'b1;
    if (dut.u_mbist.bist_active) begin
      march_cycles++;
      if (!dut.u_mbist.checkerboard_q)
        march_solid++;
    end
  end

  // ==========================================================================
  // TAP operations
  // ==========================================================================

  logic [3:0] current_ir;

  task automatic tap_ir(input logic [3:0] code);
    logic [3:0] captured;
    tap.scan_ir(code, captured);
    current_ir = code;
    if (captured != IR_CAPTURE)
      check(1'b0, $sformatf("instruction register captured %04b", captured));
  endtask

  task automatic bist_control(input logic [1:0] value);
    logic [63:0] unused;
    if (current_ir != IR_MBIST_CTRL)
      tap_ir(IR_MBIST_CTRL);
    tap.scan_dr(2, {62'h0, value}, unused);
  endtask

  task automatic bist_status(output logic [16:0] status);
    logic [63:0] value;
    if (current_ir != IR_MBIST_STATUS)
      tap_ir(IR_MBIST_STATUS);
    tap.scan_dr(17, 64'h0, value);
    status = value[16:0];
  endtask

  task automatic bist_wait_done(output logic [16:0] status);
    int polls;
    polls = 0;
    do begin
      tap.idle(20);
      bist_status(status);
      polls++;
    end while (!status[0] && polls < 40);
  endtask

  // Stop tck low with toggle_sync at 1, pulse jtag_trst_n and give the
  // first tck rising edge at the offset from the release. With acknowledged
  // 0 the synchronized word still waits for its capture, and with 1 the TAP
  // has just taken it and the core has sent the next.
  task automatic stopped_tck_reset(input bit acknowledged, input realtime offset, output logic [16:0] status);
    realtime released;
    int      breaks_before;
    breaks_before = capture_breaks;
    case_breaks   = 0;
    do
      @(negedge tap_tck);
    while (!(dut.u_tap.u_status.toggle_sync && dut.u_tap.u_status.status_ack == acknowledged));
    tck_bench = 1'b0;
    tck_held  = 1'b1;

    #10ns;
    check(dut.u_tap.u_status.toggle_sync && dut.u_tap.u_status.status_ack == acknowledged &&
          dut.u_mbist.u_link.status_toggle != acknowledged,
          $sformatf("%s: tck stopped with toggle_sync 1, status_ack %0b, status_toggle %0b", case_name,
                    dut.u_tap.u_status.status_ack, dut.u_mbist.u_link.status_toggle));
    trst_pulse_n = 1'b0;
    #4ns;
    trst_pulse_n = 1'b1;
    released     = $realtime;
    #(offset);
    tck_bench = 1'b1;
    check(jtag_trst_n && $realtime - released > offset - 0.0005 && $realtime - released < offset + 0.0005,
          $sformatf("%s: first tck rise %0.3f ns after the release", case_name, $realtime - released));
    #20ns;
    tck_bench = 1'b0;
    @(negedge tap_tck);
    tck_held = 1'b0;

    // jtag_trst_n left IDCODE in the instruction register
    current_ir = 4'b0001;
    tap.idle(8);
    bist_status(status);
    check(capture_breaks == breaks_before,
          $sformatf("%s: %0d tck captures broke the capture rule", case_name, capture_breaks - breaks_before));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [16:0] status;
  logic [16:0] checker_status;
  int          fail_bit;
  int          waited;

  initial begin : main
    errors       = 0;
    checks       = 0;
    rule_on      = 1'b0;
    rule_edges   = 0;
    rule_breaks  = 0;
    skew_seen    = 1'b0;
    march_cycles = 0;
    march_solid  = 0;
    current_ir   = 4'b0001;
    rst_n        = 1'b0;
    tck_held       = 1'b0;
    tck_bench      = 1'b0;
    trst_pulse_n   = 1'b1;
    capture_edges  = 0;
    capture_breaks = 0;
    case_breaks    = 0;
    case_name      = "start";

    // A bridge in one macro shows only under the checkerboard
    fail_bit       = -1;
    void'($value$plusargs("fail_bit=%d", fail_bit));
    checker_status = (fail_bit < 0) ? STATUS_PASS : (17'h00001 | 17'(1 << (fail_bit + 3)));

    tap.reset_by_trst();
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
    rule_on = 1'b1;

    // Solid run, then CHECKERBOARD and RUN in one Update-DR with the
    // checkerboard bit one clk late
    bist_control(2'b00);
    bist_control(2'b01);
    bist_wait_done(status);
    check(status == STATUS_PASS, $sformatf("solid run reads %05h, expected %05h", status, STATUS_PASS));
    bist_control(2'b00);
    tap.idle(20);

    force dut.u_mbist.u_link.tap_checker = checker_late;
    march_cycles = 0;
    march_solid  = 0;
    bist_control(2'b11);
    bist_wait_done(status);
    check(skew_seen, "tap_run reached the link one clk ahead of tap_checker");
    check(dut.u_tap.mbist_checker == 1'b1, "the TAP's MBIST_CTRL holds CHECKERBOARD 1");
    check(march_cycles > 2560 && march_solid == 0,
          $sformatf("checkerboard run: %0d of %0d BIST cycles with checkerboard_q 0", march_solid, march_cycles));
    check(status == checker_status, $sformatf("checkerboard run reads %05h, expected %05h", status, checker_status));
    bist_control(2'b00);
    tap.idle(20);
    release dut.u_mbist.u_link.tap_checker;

    // Core reset while a status word waits for its acknowledge
    bist_control(2'b01);
    repeat (800) @(negedge clk);
    waited = 0;
    while (dut.u_mbist.u_link.status_toggle == dut.u_tap.u_status.status_ack && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    check(dut.u_mbist.u_link.status_toggle != dut.u_tap.u_status.status_ack,
          $sformatf("a status word is pending before the core reset (toggle %0b, ack %0b)",
                    dut.u_mbist.u_link.status_toggle, dut.u_tap.u_status.status_ack));
    #(PERIOD_NS * 0.2);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    tap.idle(40);
    bist_status(status);
    check(status == STATUS_ABORTED, $sformatf("MBIST_STATUS after the core reset reads %05h, expected %05h", status, STATUS_ABORTED));
    tap.idle(40);
    bist_status(status);
    check(status == STATUS_ABORTED, $sformatf("MBIST_STATUS with RUN still 1 reads %05h, expected %05h", status, STATUS_ABORTED));
    bist_control(2'b00);
    tap.idle(20);

    // TAP reset with tck stopped after a passing run
    case_name = "solid run";
    bist_control(2'b01);
    bist_wait_done(status);
    check(status == STATUS_PASS, $sformatf("solid run before the TAP resets reads %05h, expected %05h", status, STATUS_PASS));
    bist_control(2'b00);
    tap.idle(20);

    for (int acknowledged = 0; acknowledged < 2; acknowledged++) begin
      for (int step = 0; step < OFFSET_STEPS; step++) begin
        case_name = $sformatf("word %s, tck %0.1f ns after jtag_trst_n", acknowledged ? "acknowledged" : "synchronized",
                              1.0 + 0.5 * step);
        stopped_tck_reset(acknowledged[0], 1.0 + 0.5 * step, status);
        check(status == STATUS_PASS, $sformatf("%s: MBIST_STATUS reads %05h, expected %05h", case_name, status, STATUS_PASS));
      end
    end

    rule_on = 1'b0;
    check(rule_breaks == 0, $sformatf("status word rule held at %0d of %0d clk edges", rule_edges - rule_breaks, rule_edges));
    check(capture_edges > 0 && capture_breaks == 0,
          $sformatf("capture rule held at %0d of %0d tck captures", capture_edges - capture_breaks, capture_edges));

    if (errors == 0 && checks > 0)
      $display("CDC RUN PASS: %0d checks", checks);
    else
      $display("CDC RUN FAIL: %0d of %0d checks failed", errors, checks);
    $finish;
  end

endmodule
