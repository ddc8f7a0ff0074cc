// ============================================================================
// evl_tap.sv  IEEE 1149.1 test access port with BIST registers
// ============================================================================

module evl_tap (
  input  logic        jtag_tck,
  input  logic        jtag_trst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,

  // MBIST_CTRL, towards the core clock
  output logic        mbist_run,
  output logic        mbist_checker,
  output logic        mbist_write,

  // MBIST_STATUS, from the core clock
  input  logic [18:0] status_word,
  input  logic        status_toggle,
  output logic        status_ack
);

  // Controller states
  localparam logic [3:0] TAP_RESET      = 4'd0;
  localparam logic [3:0] TAP_IDLE       = 4'd1;
  localparam logic [3:0] TAP_SELECT_DR  = 4'd2;
  localparam logic [3:0] TAP_CAPTURE_DR = 4'd3;
  localparam logic [3:0] TAP_SHIFT_DR   = 4'd4;
  localparam logic [3:0] TAP_EXIT1_DR   = 4'd5;
  localparam logic [3:0] TAP_PAUSE_DR   = 4'd6;
  localparam logic [3:0] TAP_EXIT2_DR   = 4'd7;
  localparam logic [3:0] TAP_UPDATE_DR  = 4'd8;
  localparam logic [3:0] TAP_SELECT_IR  = 4'd9;
  localparam logic [3:0] TAP_CAPTURE_IR = 4'd10;
  localparam logic [3:0] TAP_SHIFT_IR   = 4'd11;
  localparam logic [3:0] TAP_EXIT1_IR   = 4'd12;
  localparam logic [3:0] TAP_PAUSE_IR   = 4'd13;
  localparam logic [3:0] TAP_EXIT2_IR   = 4'd14;
  localparam logic [3:0] TAP_UPDATE_IR  = 4'd15;

  // Instructions
  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0101;
  localparam logic [31:0] IDCODE          = 32'h1EB7_1001;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] dr_shift;
  logic [31:0] dr_next;
  logic [16:0] status;

  // ==========================================================================
  // State machine
  // ==========================================================================

  always_comb begin
    case (state)
      TAP_RESET:      state_next = jtag_tms ? TAP_RESET     : TAP_IDLE;
      TAP_IDLE:       state_next = jtag_tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  state_next = jtag_tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: state_next = jtag_tms ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   state_next = jtag_tms ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   state_next = jtag_tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   state_next = jtag_tms ? TAP_EXIT2_DR  : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   state_next = jtag_tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  state_next = jtag_tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  state_next = jtag_tms ? TAP_RESET     : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: state_next = jtag_tms ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   state_next = jtag_tms ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   state_next = jtag_tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   state_next = jtag_tms ? TAP_EXIT2_IR  : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   state_next = jtag_tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        state_next = jtag_tms ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n)
      state <= TAP_RESET;
    else
      state <= state_next;
  end

  // ==========================================================================
  // Instruction register
  // ==========================================================================

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      ir_shift    <= IR_CAPTURE;
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        TAP_RESET:      instruction <= IR_IDCODE;
        TAP_CAPTURE_IR: ir_shift    <= IR_CAPTURE;
        TAP_SHIFT_IR:   ir_shift    <= {jtag_tdi, ir_shift[3:1]};
        TAP_UPDATE_IR:  instruction <= ir_shift;
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Data registers
  // ==========================================================================

  // One shift register serves every data register. TDI enters at the top
  // bit of the selected register's length.
  always_comb begin
    dr_next = {jtag_tdi, dr_shift[31:1]};
    case (instruction)
      IR_IDCODE:       ;
      IR_MBIST_CTRL:   dr_next[1]  = jtag_tdi;
      IR_MBIST_STATUS: dr_next[16] = jtag_tdi;
      default:         dr_next[0]  = jtag_tdi;
    endcase
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      dr_shift <= '0;
    end else if (state == TAP_CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= IDCODE;
        IR_MBIST_CTRL:   dr_shift <= {30'd0, mbist_checker, mbist_run};
        IR_MBIST_STATUS: dr_shift <= {15'd0, status};
        default:         dr_shift <= '0;
      endcase
    end else if (state == TAP_SHIFT_DR) begin
      dr_shift <= dr_next;
    end
  end

  // MBIST_CTRL. A TAP reset clears it and counts as a write of 0, so
  // mbist_write is set by jtag_trst_n and held high in Test-Logic-Reset.
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      mbist_run     <= 1'b0;
      mbist_checker <= 1'b0;
      mbist_write   <= 1'b1;
    end else begin
      mbist_write <= 1'b0;
      if (state == TAP_RESET) begin
        mbist_run     <= 1'b0;
        mbist_checker <= 1'b0;
        mbist_write   <= 1'b1;
      end else if ((state == TAP_UPDATE_DR) && (instruction == IR_MBIST_CTRL)) begin
        mbist_run     <= dr_shift[0];
        mbist_checker <= dr_shift[1];
        mbist_write   <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // MBIST_STATUS and TDO
  // ==========================================================================

  evl_tap_status u_status (
    .tck           (jtag_tck),
    .trst_n        (jtag_trst_n),
    .status_word   (status_word),
    .status_toggle (status_toggle),
    .status_ack    (status_ack),
    .status        (status)
  );

  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n)
      jtag_tdo <= 1'b0;
    else if (state == TAP_SHIFT_IR)
      jtag_tdo <= ir_shift[0];
    else if (state == TAP_SHIFT_DR)
      jtag_tdo <= dr_shift[0];
    else
      jtag_tdo <= 1'b0;
  end

endmodule
