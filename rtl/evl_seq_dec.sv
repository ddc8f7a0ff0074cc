// ============================================================================
// evl_seq_dec.sv  Sequence section decoder, three cycles per sequence
// ============================================================================

module evl_seq_dec
  import evl_pkg::*;
  import evl_ver_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          start,
  input  logic          halt,
  input  logic [12:0]   seq_bytes,

  // Read port client
  output logic          rd_req,
  output logic [7:0]    rd_row,
  output logic [PART_INDEX-1:0] rd_part,
  input  logic          rd_grant,
  input  logic          rd_valid,
  input  logic [PART_BITS-1:0] rd_data,

  // Figures
  output logic          done,
  output logic          error,
  output logic [16:0]   seq_count,
  output logic [31:0]   ml_total,

  // Memory BIST
  input  evl_bist_cmd_t bist,
  output logic [2:0]    bist_fail
);

  typedef enum logic [3:0] {
    IDLE,
    COUNT,
    MODES,
    TABLES,
    ALIGN,
    STREAM,
    MARK,
    STATES,
    READ,
    SUM,
    EXEC,
    CHECK,
    FINISH
  } state_t;

  state_t       state;

  // Row reader
  logic         reader_start;
  logic         reader_backward;
  logic [12:0]  reader_first;
  logic [12:0]  reader_last;
  logic         word_valid;
  logic [31:0]  word_data;
  logic [2:0]   word_bytes;
  logic         word_take;
  logic         reader_more;
  logic         reader_backward_phase;

  // Bit window, next bit in bit 95 in both directions
  logic [95:0]  window;
  logic [7:0]   window_bits;
  logic [31:0]  window_word;
  logic [95:0]  window_merged;
  logic [23:0]  front;
  logic         front_fill;
  logic [5:0]   front_take;
  logic         front_extra;
  logic [95:0]  window_shifted;
  logic [7:0]   window_bits_step;
  logic [15:0]  consumed_step;
  logic [15:0]  consumed;
  logic [2:0]   pad;
  logic         back_fill;
  logic [5:0]   back_take;

  // Header
  logic [16:0]  sequences;
  logic [16:0]  left;
  logic [1:0]   table_index;
  logic [12:0]  stream_first;

  // Description parser
  logic         parse_start;
  logic [5:0]   parse_max;
  logic [3:0]   parse_take;
  logic         parse_take_extra;
  logic         parse_we;
  logic         parse_hold;
  logic [5:0]   parse_symbol;
  logic [7:0]   parse_value;
  logic         parse_done;
  logic         parse_error;
  logic [2:0]   parse_accuracy;
  logic [6:0]   parse_symbols;
  logic [5:0]   parse_low;
  logic [2:0]   accuracy [3];

  // Tables
  logic                       build_start;
  logic [2:0]                 build_ready;
  logic [2:0]                 build_write;
  logic [5:0]                 build_addr;
  logic [ENTRY_BITS-1:0]      build_wdata;
  logic [2:0]                 table_ce;
  logic [2:0]                 table_we;
  logic [2:0][5:0]            table_addr;
  logic [2:0][ENTRY_BITS-1:0] table_wdata;
  logic [2:0][ENTRY_BITS-1:0] table_rdata;

  // Sequence loop
  fse_entry_t [2:0] entry;
  logic [5:0]   state_next [3];
  logic         lookup;
  logic         last;
  logic [5:0]   extra_total;
  logic         extra_fire;
  logic [15:0]  ml_field;
  logic [15:0]  ml_field_q;
  logic [5:0]   ml_code;
  logic         ml_add;
  logic [16:0]  ml_length;
  logic         ml_length_valid;
  logic [2:0]   width [3];
  logic [2:0]   state_bits [3];
  logic [4:0]   state_total;
  logic [5:0]   field [3];
  logic [3:0]   mark_zeros;
  logic [4:0]   init_bits;
  logic         fire;

  // ---------------------------------------------------------------------------
  // Row reader
  // ---------------------------------------------------------------------------

  evl_row_reader #(
    .FORWARD (1'b1),
    .DOWN    (1'b1)
  ) u_reader (
    .clk        (clk),
    .rst        (rst),
    .halt       (halt),
    .start      (reader_start),
    .backward   (reader_backward),
    .base_row   (8'(ROW_SEQ_LAST)),
    .first_byte (reader_first),
    .last_byte  (reader_last),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_bytes (word_bytes),
    .word_take  (word_take),
    .more       (reader_more),
    .rd_req     (rd_req),
    .rd_row     (rd_row),
    .rd_part    (rd_part),
    .rd_grant   (rd_grant),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data)
  );

  assign reader_start    = (start && state == IDLE) || (state == STREAM);
  assign reader_backward = (state == STREAM);
  assign reader_first    = (state == STREAM) ? stream_first : 13'd0;
  assign reader_last     = seq_bytes - 13'd1;

  assign front_fill = word_valid && !reader_backward_phase && (window_bits <= 8'd32);
  assign back_fill  = word_valid && reader_backward_phase && (window_bits <= 8'd64);
  assign word_take  = front_fill || back_fill;

  always_ff @(posedge clk) begin
    if (rst || halt)
      reader_backward_phase <= 1'b0;
    else if (start && state == IDLE)
      reader_backward_phase <= 1'b0;
    else if (state == STREAM)
      reader_backward_phase <= 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Window
  // ---------------------------------------------------------------------------

  // Forward words enter bit-reversed, backward words byte-reversed, so that
  // both directions shift the same way
  always_comb begin
    if (reader_backward_phase)
      window_word = {word_data[7:0], word_data[15:8], word_data[23:16], word_data[31:24]};
    else
      for (int i = 0; i < 32; i++)
        window_word[i] = word_data[31 - i];
  end

  assign window_merged = (front_fill || back_fill) ? (window | ({window_word, 64'd0} >> window_bits)) : window;

  // Forward fields, next bit in bit 0
  always_comb begin
    for (int i = 0; i < 24; i++)
      front[i] = window[95 - i];
  end

  always_comb begin
    front_take = '0;
    case (state)
      COUNT: begin
        if (window_bits >= 8'd8) begin
          if (!front[7])
            front_take = 6'd8;
          else if (front[7:0] != 8'hFF && window_bits >= 8'd16)
            front_take = 6'd16;
          else if (window_bits >= 8'd24)
            front_take = 6'd24;
        end
      end
      MODES: begin
        if (window_bits >= 8'd8)
          front_take = 6'd8;
      end
      TABLES: front_take = {2'd0, parse_take};
      ALIGN: begin
        if (window_bits >= {5'd0, pad})
          front_take = {3'd0, pad};
      end
      default: front_take = '0;
    endcase
  end

  // The parser's extra bit arrives late, so it only selects between results
  // already shifted and summed
  assign front_extra      = (state == TABLES) && parse_take_extra;
  assign window_shifted   = window_merged << (front_take | back_take);
  assign window_bits_step = window_bits + ((front_fill || back_fill) ? {2'd0, word_bytes, 3'd0} : 8'd0)
                            - {2'd0, front_take | back_take};
  assign consumed_step    = consumed + {10'd0, front_take};

  always_ff @(posedge clk) begin
    if (rst || halt || (start && state == IDLE) || state == STREAM) begin
      window      <= '0;
      window_bits <= '0;
    end else if (front_extra) begin
      window      <= window_shifted << 1;
      window_bits <= window_bits_step - 8'd1;
    end else begin
      window      <= window_shifted;
      window_bits <= window_bits_step;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || halt || (start && state == IDLE))
      consumed <= '0;
    else if (front_extra)
      consumed <= consumed_step + 16'd1;
    else
      consumed <= consumed_step;
  end

  // ---------------------------------------------------------------------------
  // Description parser and table builds
  // ---------------------------------------------------------------------------

  assign pad         = 3'(3'd0 - consumed[2:0]);
  assign parse_start = (state == MODES && window_bits >= 8'd8 && front[7:0] == 8'hA8)
                       || (state == ALIGN && window_bits >= {5'd0, pad} && table_index != 2'd3);

  always_comb begin
    case (table_index)
      2'd0:    parse_max = 6'd35;
      2'd1:    parse_max = 6'd31;
      default: parse_max = 6'd52;
    endcase
  end

  evl_fse_desc u_parse (
    .clk          (clk),
    .rst          (rst),
    .start        (parse_start),
    .halt         (halt),
    .max_symbol   (parse_max),
    .window       (front[6:0]),
    .window_bits  (window_bits[6:0]),
    .source_done  (!reader_more),
    .hold         (parse_hold),
    .take         (parse_take),
    .take_extra   (parse_take_extra),
    .count_we     (parse_we),
    .count_symbol (parse_symbol),
    .count_value  (parse_value),
    .done         (parse_done),
    .error        (parse_error),
    .accuracy     (parse_accuracy),
    .symbols      (parse_symbols),
    .low_count    (parse_low)
  );

  assign build_start = (state == TABLES) && parse_done && !parse_error;

  evl_seq_table_build u_build (
    .clk          (clk),
    .rst          (rst),
    .clear        (start && state == IDLE),
    .halt         (halt),
    .count_we     (parse_we),
    .count_symbol (parse_symbol),
    .count_value  (parse_value),
    .count_hold   (parse_hold),
    .start        (build_start),
    .start_kind   (table_index),
    .accuracy     (parse_accuracy),
    .low_count    (parse_low),
    .symbols      (parse_symbols),
    .ready        (build_ready),
    .mem_write    (build_write),
    .mem_addr     (build_addr),
    .mem_wdata    (build_wdata)
  );

  // Table macros: literal lengths, offsets, match lengths
  for (genvar t = 0; t < 3; t++) begin : g_table
    assign table_ce[t]    = build_write[t] || lookup;
    assign table_we[t]    = build_write[t];
    assign table_addr[t]  = build_write[t] ? build_addr : state_next[t];
    assign table_wdata[t] = build_wdata;

    evl_sram_64x21 u_sram (
      .clk       (clk),
      .rst       (rst),
      .ce        (table_ce[t]),
      .we        (table_we[t]),
      .addr      (table_addr[t]),
      .wdata     (table_wdata[t]),
      .rdata     (table_rdata[t]),
      .bist      (bist),
      .bist_fail (bist_fail[t])
    );
  end

  // End mark in the last byte
  always_comb begin
    mark_zeros = 4'd8;
    for (int i = 0; i < 8; i++)
      if (window[88 + i])
        mark_zeros = 4'(7 - i);
  end

  assign init_bits = {2'd0, accuracy[0]} + {2'd0, accuracy[1]} + {2'd0, accuracy[2]};

  // ---------------------------------------------------------------------------
  // Sequence loop
  // ---------------------------------------------------------------------------

  assign last = (left == 17'd1);

  // Second cycle: offset, match and literal extra bits leave the window, and
  // the match extra bits are kept
  assign extra_total = {1'b0, entry[1].extra} + {1'b0, entry[2].extra} + {1'b0, entry[0].extra};
  assign extra_fire  = (state == SUM) && ({2'd0, extra_total} <= window_bits);

  always_comb begin
    logic [15:0] top;
    top      = 16'(window[95:48] >> (6'd48 - {1'b0, entry[1].extra} - {1'b0, entry[2].extra}));
    ml_field = top & ~(16'hFFFF << entry[2].extra);
  end

  // Third cycle: the state updates are read from the top of the window in the
  // order literal length, match length, offset. The initial states are read as
  // literal length, offset, match length.
  always_comb begin
    if (state == STATES) begin
      width[0] = accuracy[0];
      width[1] = accuracy[1];
      width[2] = accuracy[2];
    end else begin
      width[0] = state_bits[0];
      width[1] = state_bits[2];
      width[2] = state_bits[1];
    end
  end

  always_comb begin
    logic [17:0] top;
    top = window[95:78];
    for (int f = 0; f < 3; f++) begin
      field[f] = 6'(top[17:12] >> (3'd6 - width[f]));
      top      = top << width[f];
    end
  end

  assign state_total = {2'd0, width[0]} + {2'd0, width[1]} + {2'd0, width[2]};
  assign fire        = (state == EXEC) && ({3'd0, state_total} <= window_bits);

  always_comb begin
    if (state == STATES) begin
      state_next[0] = field[0];
      state_next[1] = field[1];
      state_next[2] = field[2];
    end else begin
      state_next[0] = entry[0].base + field[0];
      state_next[2] = entry[2].base + field[1];
      state_next[1] = entry[1].base + field[2];
    end
  end

  assign lookup = fire || (state == STATES && &build_ready && ({3'd0, init_bits} <= window_bits));

  always_comb begin
    back_take = '0;
    case (state)
      MARK: begin
        if (window_bits >= 8'd8 && mark_zeros != 4'd8)
          back_take = {2'd0, mark_zeros} + 6'd1;
      end
      STATES: begin
        if (lookup)
          back_take = {1'b0, init_bits};
      end
      SUM: begin
        if (extra_fire)
          back_take = extra_total;
      end
      EXEC: begin
        if (fire)
          back_take = {1'b0, state_total};
      end
      default: back_take = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (extra_fire) begin
      state_bits[0] <= last ? 3'd0 : entry[0].bits;
      state_bits[1] <= last ? 3'd0 : entry[1].bits;
      state_bits[2] <= last ? 3'd0 : entry[2].bits;
      ml_code       <= entry[2].symbol;
      ml_field_q    <= ml_field;
    end
  end

  // Match length one cycle after the extra bits, total one cycle later
  always_ff @(posedge clk) begin
    if (ml_add)
      ml_length <= ml_baseline(ml_code) + {1'b0, ml_field_q};
  end

  always_ff @(posedge clk) begin
    if (rst || halt || (start && state == IDLE)) begin
      ml_add          <= 1'b0;
      ml_length_valid <= 1'b0;
      ml_total        <= '0;
    end else begin
      ml_add          <= extra_fire;
      ml_length_valid <= ml_add;
      if (ml_length_valid)
        ml_total <= ml_total + {15'd0, ml_length};
    end
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    // Only the state and the flags are reset
    if (rst || halt) begin
      state <= IDLE;
      done  <= 1'b0;
      error <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state       <= COUNT;
            error       <= 1'b0;
            sequences   <= '0;
            table_index <= '0;
          end
        end
        COUNT: begin
          if (front_take != 6'd0) begin
            if (front[7:0] == 8'd0) begin
              sequences <= '0;
              error     <= seq_bytes != 13'd1;
              state     <= FINISH;
            end else if (!front[7]) begin
              sequences <= {9'd0, front[7:0]};
              state     <= MODES;
            end else if (front[7:0] != 8'hFF) begin
              sequences <= {2'd0, front[6:0], front[15:8]};
              state     <= MODES;
            end else begin
              sequences <= {1'b0, front[23:8]} + 17'h7F00;
              state     <= MODES;
            end
          end else if (!reader_more) begin
            error <= 1'b1;
            state <= FINISH;
          end
        end
        MODES: begin
          if (window_bits >= 8'd8) begin
            if (front[7:0] == 8'hA8) begin
              state <= TABLES;
            end else begin
              error <= 1'b1;
              state <= FINISH;
            end
          end else if (!reader_more) begin
            error <= 1'b1;
            state <= FINISH;
          end
        end
        TABLES: begin
          if (parse_done) begin
            if (parse_error) begin
              error <= 1'b1;
              state <= FINISH;
            end else begin
              accuracy[table_index] <= parse_accuracy;
              table_index           <= table_index + 2'd1;
              state                 <= ALIGN;
            end
          end
        end
        ALIGN: begin
          if (window_bits >= {5'd0, pad}) begin
            if (table_index == 2'd3) begin
              stream_first <= 13'((consumed + {13'd0, pad}) >> 3);
              state        <= STREAM;
            end else begin
              state <= TABLES;
            end
          end else if (!reader_more) begin
            error <= 1'b1;
            state <= FINISH;
          end
        end
        STREAM: begin
          if (stream_first >= seq_bytes) begin
            error <= 1'b1;
            state <= FINISH;
          end else begin
            state <= MARK;
          end
        end
        MARK: begin
          if (window_bits >= 8'd8) begin
            if (mark_zeros == 4'd8) begin
              error <= 1'b1;
              state <= FINISH;
            end else begin
              state <= STATES;
            end
          end
        end
        STATES: begin
          if (lookup) begin
            left  <= sequences;
            state <= READ;
          end else if (!reader_more && &build_ready && ({3'd0, init_bits} > window_bits)) begin
            error <= 1'b1;
            state <= FINISH;
          end
        end
        READ: begin
          for (int t = 0; t < 3; t++)
            entry[t] <= fse_entry_t'(table_rdata[t]);
          state <= SUM;
        end
        SUM: begin
          if (extra_fire) begin
            state <= EXEC;
          end else if (!reader_more) begin
            error <= 1'b1;
            state <= FINISH;
          end
        end
        EXEC: begin
          if (fire) begin
            left <= left - 17'd1;
            if (last)
              state <= CHECK;
            else
              state <= READ;
          end else if (!reader_more) begin
            error <= 1'b1;
            state <= FINISH;
          end
        end
        CHECK: begin
          if (!ml_add && !ml_length_valid) begin
            if (window_bits != 8'd0 || reader_more)
              error <= 1'b1;
            state <= FINISH;
          end
        end
        FINISH: begin
          done  <= 1'b1;
          state <= IDLE;
        end
        default: ;
      endcase
    end
  end

  assign seq_count = sequences;

endmodule
