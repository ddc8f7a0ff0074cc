// ============================================================================
// evl_mbist.sv  March C- controller for all SRAM macros
// ============================================================================

module evl_mbist
  import evl_pkg::*;
(
  input  logic          clk,
  input  logic          bist_clk,
  input  logic          rst,
  input  logic          trst_n,

  // TAP, jtag_tck domain
  input  logic          tap_run,
  input  logic          tap_checker,
  input  logic          tap_write,
  output logic [18:0]   status_word,
  output logic          status_toggle,
  input  logic          status_ack,

  // Engine
  output logic          bist_hold,
  input  logic          ingress_idle,
  input  logic          regions_empty,
  output logic          bist_clock_enable,
  output logic          bist_active,

  // Macros
  output evl_bist_cmd_t bist,
  input  logic [13:0]   macro_fail
);

  typedef enum logic [2:0] {
    BIST_IDLE   = 3'd0,
    BIST_HOLD   = 3'd1,
    BIST_CLEAR  = 3'd2,
    BIST_MARCH  = 3'd3,
    BIST_SETTLE = 3'd4,
    BIST_DONE   = 3'd5
  } bist_state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  bist_state_t state;
  logic        run_request;
  logic        checkerboard;
  logic        checkerboard_q;
  logic        done;
  logic        running;
  logic [1:0]  wait_count;

  logic [2:0]  element;
  logic [7:0]  address;
  logic        second_op;
  logic        two_ops;
  logic        descending;
  logic        op_write;
  logic        op_data;
  logic        address_done;

  logic        cmd_active;
  logic        cmd_clear;
  logic        cmd_ce;
  logic        cmd_we;
  logic [7:0]  cmd_addr;
  logic        cmd_data;
  logic        cmd_checkerboard;
  logic        cmd_compare;

  // ==========================================================================
  // Core clock side
  // ==========================================================================

  evl_mbist_link u_link (
    .clk           (clk),
    .rst           (rst),
    .trst_n        (trst_n),
    .tap_run       (tap_run),
    .tap_checker   (tap_checker),
    .tap_write     (tap_write),
    .status_word   (status_word),
    .status_toggle (status_toggle),
    .status_ack    (status_ack),
    .run_request   (run_request),
    .checkerboard  (checkerboard),
    .running       (running),
    .done          (done),
    .macro_fail    (macro_fail)
  );

  // The BIST clock runs while a run is asked for and until the controller
  // has returned to idle, so that it sees RUN fall and releases the macros.
  assign bist_clock_enable = rst || run_request || (state != BIST_IDLE);

  // ==========================================================================
  // March C- sequence
  // ==========================================================================

  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0,
  // 5 up r0. Elements 1 to 4 read then write each address.
  assign two_ops      = (element != 3'd0) && (element != LAST_ELEMENT);
  assign descending   = (element == 3'd3) || (element == 3'd4);
  assign op_write     = (element == 3'd0) || (two_ops && second_op);
  assign address_done = !two_ops || second_op;

  always_comb begin
    case (element)
      3'd1, 3'd3: op_data = second_op;
      3'd2, 3'd4: op_data = !second_op;
      default:    op_data = 1'b0;
    endcase
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  // A run counts from the accepted request, so that a core reset in the
  // cycles before the controller leaves idle still reads as an abort
  assign running     = run_request && (state != BIST_DONE);
  assign bist_hold   = (state != BIST_IDLE);
  assign bist_active = cmd_active;

  always_ff @(posedge bist_clk) begin
    if (rst) begin
      state            <= BIST_IDLE;
      done             <= 1'b0;
      checkerboard_q   <= 1'b0;
      wait_count       <= '0;
      element          <= '0;
      address          <= '0;
      second_op        <= 1'b0;
      cmd_active       <= 1'b0;
      cmd_clear        <= 1'b0;
      cmd_ce           <= 1'b0;
      cmd_we           <= 1'b0;
      cmd_addr         <= '0;
      cmd_data         <= 1'b0;
      cmd_checkerboard <= 1'b0;
      cmd_compare      <= 1'b0;
    end else begin
      cmd_clear   <= 1'b0;
      cmd_ce      <= 1'b0;
      cmd_we      <= 1'b0;
      cmd_compare <= 1'b0;

      if (!run_request) begin
        state      <= BIST_IDLE;
        cmd_active <= 1'b0;
      end else begin
        case (state)
          // CHECKERBOARD is read only here, qualified by the new request
          BIST_IDLE: begin
            done           <= 1'b0;
            checkerboard_q <= checkerboard;
            wait_count     <= '0;
            state          <= BIST_HOLD;
          end

          // Ingress may still start a packet in the first cycles of the hold
          BIST_HOLD: begin
            if (wait_count != 2'd3)
              wait_count <= wait_count + 2'd1;
            else if (ingress_idle && regions_empty) begin
              cmd_active <= 1'b1;
              cmd_clear  <= 1'b1;
              state      <= BIST_CLEAR;
            end
          end

          BIST_CLEAR: begin
            element   <= '0;
            address   <= '0;
            second_op <= 1'b0;
            state     <= BIST_MARCH;
          end

          BIST_MARCH: begin
            cmd_ce           <= 1'b1;
            cmd_we           <= op_write;
            cmd_compare      <= !op_write;
            cmd_addr         <= descending ? ~address : address;
            cmd_data         <= op_data;
            cmd_checkerboard <= checkerboard_q;
            if (!address_done) begin
              second_op <= 1'b1;
            end else begin
              second_op <= 1'b0;
              address   <= address + 8'd1;
              if (address == 8'd255) begin
                element <= element + 3'd1;
                if (element == LAST_ELEMENT) begin
                  wait_count <= '0;
                  state      <= BIST_SETTLE;
                end
              end
            end
          end

          // The last compare lands in the collars two cycles after its read
          BIST_SETTLE: begin
            wait_count <= wait_count + 2'd1;
            if (wait_count == 2'd3) begin
              done  <= 1'b1;
              state <= BIST_DONE;
            end
          end

          default: ;
        endcase
      end
    end
  end

  // Command, in the field order of evl_bist_cmd_t
  assign bist = {cmd_active,
                 cmd_clear,
                 cmd_ce,
                 cmd_we,
                 cmd_addr,
                 cmd_data,
                 cmd_checkerboard,
                 cmd_compare};

endmodule
