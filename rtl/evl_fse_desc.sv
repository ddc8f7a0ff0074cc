// ============================================================================
// evl_fse_desc.sv  FSE table description parser, one count per cycle
// ============================================================================

module evl_fse_desc (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        halt,
  input  logic [5:0]  max_symbol,

  // Bit window, next bit in bit 0. A long count uses one bit more than
  // take, flagged late on take_extra.
  input  logic [6:0]  window,
  input  logic [6:0]  window_bits,
  input  logic        source_done,
  input  logic        hold,
  output logic [3:0]  take,
  output logic        take_extra,

  // Parsed counts, -1 written as 8'hFF
  output logic        count_we,
  output logic [5:0]  count_symbol,
  output logic [7:0]  count_value,

  output logic        done,
  output logic        error,
  output logic [2:0]  accuracy,
  output logic [6:0]  symbols,
  output logic [5:0]  low_count
);

  typedef enum logic [2:0] {
    IDLE,
    LOG,
    COUNT,
    REPEAT,
    FINISH
  } state_t;

  state_t      state;
  logic [7:0]  remaining;
  logic [6:0]  threshold;
  logic [6:0]  mask;
  logic [2:0]  width;
  logic [6:0]  symbol;

  logic [6:0]  low;
  logic [7:0]  limit;
  logic        short_form;
  logic        high_value;
  logic [3:0]  used;
  logic [7:0]  signed_value;
  logic [7:0]  remaining_low;
  logic [7:0]  remaining_less;
  logic [7:0]  remaining_high;
  logic [2:0]  width_low;
  logic [2:0]  width_less;
  logic [2:0]  width_high;
  logic [7:0]  remaining_next;
  logic [2:0]  width_next;
  logic [6:0]  threshold_next;
  logic [6:0]  mask_next;
  logic        ready;
  logic [6:0]  repeat_symbol;

  // Position of the top bit, plus one
  function automatic logic [2:0] top_width(input logic [7:0] value);
    top_width = '0;
    for (int i = 0; i < 7; i++)
      if (value[i])
        top_width = 3'(i + 1);
  endfunction

  // Count decode. Remaining lies between the threshold and twice the
  // threshold, so the limit 2 * threshold - 1 - remaining needs no subtract.
  assign low        = window & mask;
  assign limit      = ~remaining & {mask, 1'b1};
  assign short_form = {1'b0, low} < limit;
  assign high_value = !short_form && ((window & threshold) != '0);
  assign used       = short_form ? {1'b0, width} - 4'd1 : {1'b0, width};

  // A long value with its top bit set is threshold + low - limit, which leaves
  // threshold - low to share out. Every other value is low itself.
  assign signed_value = high_value ? {1'b0, low} + remaining - {1'b0, threshold} : {1'b0, low} - 8'd1;

  // Remaining probability for each kind of value, with its new threshold
  // found in parallel. Remaining stays below twice the threshold, so the new
  // threshold is the top power of two of the new remaining.
  assign remaining_low  = remaining + 8'd1 - {1'b0, low};
  assign remaining_less = remaining - 8'd1;
  assign remaining_high = {1'b0, threshold} - {1'b0, low};
  assign width_low      = top_width(remaining_low);
  assign width_less     = top_width(remaining_less);
  assign width_high     = top_width(remaining_high);

  always_comb begin
    if (high_value) begin
      remaining_next = remaining_high;
      width_next     = width_high;
    end else if (low == '0) begin
      remaining_next = remaining_less;
      width_next     = width_less;
    end else begin
      remaining_next = remaining_low;
      width_next     = width_low;
    end
  end

  assign threshold_next = 7'd1 << (width_next - 3'd1);
  assign mask_next      = threshold_next - 7'd1;

  assign repeat_symbol = symbol + {5'd0, window[1:0]};

  // Enough bits for this step. A count also waits while the table store
  // holds it off.
  always_comb begin
    case (state)
      LOG:     ready = (window_bits >= 7'd4) || source_done;
      COUNT:   ready = ((window_bits >= {4'd0, width}) || source_done) && !hold;
      REPEAT:  ready = (window_bits >= 7'd2) || source_done;
      default: ready = 1'b0;
    endcase
  end

  always_comb begin
    take = '0;
    if (ready) begin
      case (state)
        LOG:     take = 4'd4;
        COUNT:   take = {1'b0, width} - 4'd1;
        REPEAT:  take = 4'd2;
        default: take = '0;
      endcase
    end
  end

  assign take_extra = (state == COUNT) && ready && !short_form;

  assign count_we     = (state == COUNT) && ready && (symbol <= {1'b0, max_symbol});
  assign count_symbol = symbol[5:0];
  assign count_value  = signed_value;

  always_ff @(posedge clk) begin
    if (rst || halt) begin
      state     <= IDLE;
      remaining <= '0;
      threshold <= '0;
      mask      <= '0;
      width     <= '0;
      symbol    <= '0;
      error     <= 1'b0;
      accuracy  <= '0;
      low_count <= '0;
    end else if (start) begin
      state     <= LOG;
      symbol    <= '0;
      error     <= 1'b0;
      low_count <= '0;
    end else begin
      case (state)
        LOG: begin
          if (ready) begin
            if ({3'd0, take} > window_bits || window[3:1] != 3'd0) begin
              error <= 1'b1;
              state <= FINISH;
            end else begin
              accuracy  <= window[0] ? 3'd6 : 3'd5;
              remaining <= window[0] ? 8'd65 : 8'd33;
              threshold <= window[0] ? 7'd64 : 7'd32;
              mask      <= window[0] ? 7'd63 : 7'd31;
              width     <= window[0] ? 3'd7 : 3'd6;
              state     <= COUNT;
            end
          end
        end
        COUNT: begin
          // The count registers move on even when the step fails, because an
          // error ends the parse and keeps the late check off their enables
          if (ready) begin
            symbol    <= symbol + 7'd1;
            remaining <= remaining_next;
            threshold <= threshold_next;
            mask      <= mask_next;
            width     <= width_next;
            if (signed_value == 8'hFF)
              low_count <= low_count + 6'd1;
            if ({3'd0, used} > window_bits || symbol > {1'b0, max_symbol}) begin
              error <= 1'b1;
              state <= FINISH;
            end else if (remaining_next == 8'd1) begin
              state <= FINISH;
            end else if (signed_value == 8'd0) begin
              state <= REPEAT;
            end
          end
        end
        REPEAT: begin
          if (ready) begin
            symbol <= repeat_symbol;
            if (window_bits < 7'd2 || repeat_symbol > {1'b0, max_symbol}) begin
              error <= 1'b1;
              state <= FINISH;
            end else if (window[1:0] != 2'd3) begin
              state <= COUNT;
            end
          end
        end
        FINISH: begin
          state <= IDLE;
        end
        default: ;
      endcase
    end
  end

  assign symbols = symbol;
  assign done    = (state == FINISH);

endmodule
