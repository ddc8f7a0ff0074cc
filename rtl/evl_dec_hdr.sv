// ============================================================================
// evl_dec_hdr.sv  Block, literals and tree header decoder, symbol lists
// ============================================================================

module evl_dec_hdr
  import evl_pkg::*;
  import evl_ver_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   halt,
  input  logic                   start,
  input  logic                   last_block,
  input  logic [7:0]             tree_bytes,
  input  logic [3:0][13:0]       stream_bytes,
  input  logic [12:0]            seq_bytes,
  input  logic [12:0]            lit_count,

  // Row reader, lent by Huffman lane 0
  output logic                   reader_start,
  output logic                   reader_backward,
  output logic [7:0]             reader_row,
  output logic [12:0]            reader_first,
  output logic [12:0]            reader_last,
  input  logic                   word_valid,
  input  logic [31:0]            word_data,
  input  logic [2:0]             word_bytes,
  output logic                   word_take,
  input  logic                   reader_more,

  // Results
  output logic                   done,
  output logic                   error,
  output logic                   ready,
  output logic [13:0]            literals,
  output logic [10:0][11:0]      limit,
  output logic [10:0][7:0]       base,

  // Symbol lists towards the lanes
  input  logic [LANES-1:0]       list_ce,
  input  logic [LANES-1:0][7:0]  list_addr,
  output logic [LANES-1:0][7:0]  list_rdata,

  // Memory BIST
  input  evl_bist_cmd_t          bist,
  output logic [LANES-1:0]       bist_fail
);

  typedef enum logic [4:0] {
    IDLE,
    HEADER,
    JUMP,
    TREE,
    DIRECT,
    DESCRIPTION,
    ALIGN,
    STREAM,
    MARK,
    STATES,
    SECOND,
    CAPTURE,
    STEP,
    OTHER,
    IMPLIED,
    FINAL,
    LIMITS,
    LIST_READ,
    LIST_WAIT,
    LIST_WRITE,
    COPY,
    READY,
    FINISH
  } state_t;

  state_t       state;
  logic         begin_block;
  logic [3:0]   max_bits;

  // Row reader
  logic         backward_phase;

  // Bit window, next bit in bit 63 in both directions
  logic [63:0]  window;
  logic [6:0]   window_bits;
  logic [31:0]  window_word;
  logic [63:0]  window_merged;
  logic [55:0]  front;
  logic         front_fill;
  logic [3:0]   front_take;
  logic         front_extra;
  logic [63:0]  window_shifted;
  logic [6:0]   window_bits_step;
  logic [15:0]  consumed_step;
  logic [15:0]  consumed;
  logic [2:0]   pad;

  logic         back_fill;
  logic [3:0]   back_take;
  logic [3:0]   mark_zeros;

  // Header fields
  logic [20:0]  block_size;
  logic [14:0]  literal_bytes;
  logic [7:0]   header_byte;
  logic [12:0]  stream_first;

  // Weight parser and table
  logic         parse_start;
  logic [3:0]   parse_take;
  logic         parse_take_extra;
  logic         parse_we;
  logic [5:0]   parse_symbol;
  logic [7:0]   parse_value;
  logic         parse_done;
  logic         parse_error;
  logic [2:0]   parse_accuracy;
  logic [6:0]   parse_symbols;
  logic [5:0]   parse_low;
  logic [2:0]   accuracy;
  logic         build_start;
  logic         build_busy;
  logic         build_ready;
  logic         build_ce;
  logic         build_we;
  logic [5:0]   build_addr;
  logic [ENTRY_BITS-1:0] build_wdata;

  // Weight decode
  fse_entry_t [1:0] entry;
  logic [2:0]   current_bits;
  logic [5:0]   current_base;
  logic [3:0]   current_weight;
  logic [3:0]   other_weight;
  logic         turn;
  logic         capture_turn;
  logic [5:0]   first_state;
  logic [5:0]   second_state;
  logic [5:0]   second_state_q;
  logic [5:0]   stepped_state;
  logic [5:0]   field;
  logic         step_ready;
  logic         overflow;

  // Weights
  logic         emit;
  logic [3:0]   emit_weight;
  logic [8:0]   weight_index;
  logic [31:0]  pack;
  logic [31:0]  pack_next;
  logic         pair_error;
  logic         pack_write;
  logic [4:0]   pack_addr;
  logic [11:0][8:0] histogram;
  logic [19:0]  weight_sum;
  logic [3:0]   table_log_next;
  logic [11:0]  rest;
  logic [3:0]   last_weight_next;
  logic         implied_valid_next;
  logic [3:0]   table_log;
  logic [3:0]   last_weight;
  logic         implied_valid;
  logic [8:0]   symbol_total;

  // Limits and list
  logic [3:0]   length;
  logic [11:0]  start_sum;
  logic [8:0]   offset_sum;
  logic [8:0]   length_count;
  logic [8:0]   list_symbol;
  logic [3:0]   list_weight;
  logic [8:0]   list_slot;
  logic [8:0]   copy_read;
  logic [8:0]   copy_write;
  logic         copy_capture;
  logic         copy_store;
  logic [7:0]   copy_symbol;

  // Macros
  logic [LANES-1:0]       mem_ce;
  logic [LANES-1:0]       mem_we;
  logic [LANES-1:0][7:0]  mem_addr;
  logic [LANES-1:0][31:0] mem_wdata;
  logic [LANES-1:0][31:0] mem_rdata;

  assign begin_block = start && (state == IDLE || state == READY);

  // ---------------------------------------------------------------------------
  // Row reader
  // ---------------------------------------------------------------------------

  // Header row, then the jump table, then the tree forward, then its weight
  // stream backward
  always_comb begin
    reader_start    = 1'b0;
    reader_backward = 1'b0;
    reader_row      = 8'(ROW_HEADER);
    reader_first    = '0;
    reader_last     = 13'd6;
    if (begin_block) begin
      reader_start = 1'b1;
    end else if (state == HEADER && window_bits >= 7'd56) begin
      reader_start = 1'b1;
      reader_row   = 8'(ROW_JUMP);
      reader_last  = 13'd5;
    end else if (state == JUMP && window_bits >= 7'd48) begin
      reader_start = 1'b1;
      reader_row   = 8'(ROW_TREE);
      reader_last  = 13'(tree_bytes) - 13'd1;
    end else if (state == STREAM) begin
      reader_start    = 1'b1;
      reader_backward = 1'b1;
      reader_row      = 8'(ROW_TREE);
      reader_first    = stream_first;
      reader_last     = 13'(tree_bytes) - 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || halt || begin_block)
      backward_phase <= 1'b0;
    else if (state == STREAM)
      backward_phase <= 1'b1;
  end

  assign front_fill = word_valid && !backward_phase && (window_bits <= 7'd32);
  assign back_fill  = word_valid && backward_phase && (window_bits <= 7'd32);
  assign word_take  = front_fill || back_fill;

  // ---------------------------------------------------------------------------
  // Windows
  // ---------------------------------------------------------------------------

  // Forward words enter bit-reversed, backward words byte-reversed, so that
  // both directions shift the same way
  always_comb begin
    if (backward_phase)
      window_word = {word_data[7:0], word_data[15:8], word_data[23:16], word_data[31:24]};
    else
      for (int i = 0; i < 32; i++)
        window_word[i] = word_data[31 - i];
  end

  assign window_merged = word_take ? (window | ({window_word, 32'd0} >> window_bits)) : window;

  // Forward fields, next bit in bit 0
  always_comb begin
    for (int i = 0; i < 56; i++)
      front[i] = window[63 - i];
  end

  always_comb begin
    front_take = '0;
    case (state)
      TREE:        front_take = (window_bits >= 7'd8) ? 4'd8 : 4'd0;
      DIRECT:      front_take = (window_bits >= 7'd8 && (weight_index[0] || weight_index + 9'd1 == {1'b0, header_byte} - 9'd127)) ? 4'd8 : 4'd0;
      DESCRIPTION: front_take = parse_take;
      ALIGN:       front_take = (window_bits >= {4'd0, pad}) ? {1'b0, pad} : 4'd0;
      default:     front_take = '0;
    endcase
  end

  assign pad = 3'(3'd0 - consumed[2:0]);

  // The parser's extra bit arrives late, so it only selects between results
  // already shifted and summed
  assign front_extra      = (state == DESCRIPTION) && parse_take_extra;
  assign window_shifted   = window_merged << (front_take | back_take);
  assign window_bits_step = window_bits + (word_take ? {1'b0, word_bytes, 3'd0} : 7'd0)
                            - {3'd0, front_take | back_take};
  assign consumed_step    = consumed + {12'd0, front_take};

  always_ff @(posedge clk) begin
    if (rst || halt || reader_start) begin
      window      <= '0;
      window_bits <= '0;
    end else if (front_extra) begin
      window      <= window_shifted << 1;
      window_bits <= window_bits_step - 7'd1;
    end else begin
      window      <= window_shifted;
      window_bits <= window_bits_step;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || halt || (state == JUMP))
      consumed <= '0;
    else if (front_extra)
      consumed <= consumed_step + 16'd1;
    else
      consumed <= consumed_step;
  end


  always_comb begin
    mark_zeros = 4'd8;
    for (int i = 0; i < 8; i++)
      if (window[56 + i])
        mark_zeros = 4'(7 - i);
  end

  // ---------------------------------------------------------------------------
  // Weight table description and decode table
  // ---------------------------------------------------------------------------

  assign parse_start = (state == TREE) && (window_bits >= 7'd8) && !front[7] && (front[7:0] != 8'd0)
                       && ({1'b0, front[7:0]} + 9'd1 == {1'b0, tree_bytes});

  evl_fse_desc u_parse (
    .clk          (clk),
    .rst          (rst),
    .start        (parse_start),
    .halt         (halt),
    .max_symbol   (6'd11),
    .window       (front[6:0]),
    .window_bits  (window_bits),
    .source_done  (!reader_more),
    .hold         (1'b0),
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

  assign build_start = (state == DESCRIPTION) && parse_done && !parse_error;

  evl_fse_table #(.KIND(KIND_WEIGHT), .SYMBOLS(12)) u_table (
    .clk          (clk),
    .rst          (rst),
    .clear        (begin_block),
    .halt         (halt),
    .count_we     (parse_we),
    .count_symbol (parse_symbol),
    .count_value  (parse_value),
    .start        (build_start),
    .accuracy     (parse_accuracy),
    .low_count    (parse_low),
    .symbols      (parse_symbols),
    .busy         (build_busy),
    .ready        (build_ready),
    .mem_ce       (build_ce),
    .mem_we       (build_we),
    .mem_addr     (build_addr),
    .mem_wdata    (build_wdata),
    .mem_rdata    (mem_rdata[0][ENTRY_BITS-1:0])
  );

  // ---------------------------------------------------------------------------
  // Weight decode, two states in turn until the stream is used up
  // ---------------------------------------------------------------------------

  assign current_bits   = turn ? entry[1].bits : entry[0].bits;
  assign current_base   = turn ? entry[1].base : entry[0].base;
  assign current_weight = turn ? entry[1].symbol[3:0] : entry[0].symbol[3:0];
  assign other_weight   = turn ? entry[0].symbol[3:0] : entry[1].symbol[3:0];
  assign field          = 6'(window[63:58] >> (3'd6 - current_bits));

  assign stepped_state = current_base + field;
  assign step_ready    = ({4'd0, current_bits} <= window_bits) || !reader_more;
  assign overflow      = {4'd0, current_bits} > window_bits;

  assign first_state  = 6'(window >> (7'd64 - {4'd0, accuracy}));
  assign second_state = 6'((window << accuracy) >> (7'd64 - {4'd0, accuracy}));

  always_comb begin
    back_take = '0;
    case (state)
      MARK:    back_take = (window_bits >= 7'd8 && mark_zeros != 4'd8) ? mark_zeros + 4'd1 : 4'd0;
      STATES:  back_take = (build_ready && {3'd0, accuracy, 1'b0} <= window_bits) ? {accuracy, 1'b0} : 4'd0;
      STEP:    back_take = (step_ready && !overflow) ? {1'b0, current_bits} : 4'd0;
      default: back_take = '0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Weight store, eight weights per word of symbol list 1
  // ---------------------------------------------------------------------------

  always_comb begin
    emit        = 1'b0;
    emit_weight = '0;
    case (state)
      DIRECT: begin
        emit        = window_bits >= 7'd8;
        emit_weight = weight_index[0] ? front[3:0] : front[7:4];
      end
      STEP: begin
        emit        = step_ready;
        emit_weight = current_weight;
      end
      OTHER: begin
        emit        = 1'b1;
        emit_weight = other_weight;
      end
      FINAL: begin
        emit        = implied_valid;
        emit_weight = last_weight;
      end
      default: ;
    endcase
  end

  // Constant slot selects, no variable part-select on the left
  always_comb begin
    pack_next = pack;
    for (int i = 0; i < 8; i++)
      if (weight_index[2:0] == 3'(i))
        pack_next[4*i +: 4] = emit_weight;
  end

  assign pack_write = emit && (weight_index[2:0] == 3'd7 || state == FINAL);
  assign pack_addr  = weight_index[7:3];

  // Implied last weight, registered in its own state before it is used
  always_comb begin
    table_log_next = '0;
    for (int i = 0; i < 20; i++)
      if (weight_sum[i])
        table_log_next = 4'(i + 1);
  end

  assign rest = 12'((20'd1 << table_log_next) - weight_sum);

  always_comb begin
    last_weight_next = '0;
    for (int i = 0; i < 12; i++)
      if (rest[i])
        last_weight_next = 4'(i + 1);
  end

  assign implied_valid_next = (rest != '0) && ((rest & (rest - 12'd1)) == '0)
                              && table_log_next <= 4'd11 && weight_sum != '0;

  // ---------------------------------------------------------------------------
  // Limits: lengths from 11 down to 1
  // ---------------------------------------------------------------------------

  always_comb begin
    length_count = '0;
    if (length <= max_bits)
      length_count = histogram[max_bits + 4'd1 - length];
  end

  // ---------------------------------------------------------------------------
  // Macro ports
  // ---------------------------------------------------------------------------

  // The pack register holds the list word, and the histogram the slots,
  // once the weights are complete
  assign list_weight = pack[4*list_symbol[2:0] +: 4];
  assign list_slot   = histogram[list_weight];

  always_comb begin
    mem_ce    = '0;
    mem_we    = '0;
    mem_addr  = '0;
    mem_wdata = '0;
    case (state)
      STATES: begin
        if (back_take != 4'd0) begin
          mem_ce[0]   = 1'b1;
          mem_addr[0] = {2'd0, first_state};
        end
      end
      SECOND: begin
        mem_ce[0]   = 1'b1;
        mem_addr[0] = {2'd0, second_state_q};
      end
      STEP: begin
        mem_ce[0]   = step_ready && !overflow;
        mem_addr[0] = {2'd0, stepped_state};
      end
      LIST_READ: begin
        mem_ce[1]   = 1'b1;
        mem_addr[1] = {3'd0, list_symbol[7:3]};
      end
      LIST_WRITE: begin
        for (int k = 0; k < LANES; k++) begin
          if (k != 1) begin
            mem_ce[k]    = list_weight != 4'd0;
            mem_we[k]    = list_weight != 4'd0;
            mem_addr[k]  = list_slot[7:0];
            mem_wdata[k] = {24'd0, list_symbol[7:0]};
          end
        end
      end
      COPY: begin
        mem_ce[0]    = copy_read < symbol_total;
        mem_addr[0]  = copy_read[7:0];
        mem_ce[1]    = copy_store;
        mem_we[1]    = copy_store;
        mem_addr[1]  = copy_write[7:0];
        mem_wdata[1] = {24'd0, copy_symbol};
      end
      READY: begin
        mem_ce   = list_ce;
        mem_addr = list_addr;
      end
      default: ;
    endcase
    if (build_busy) begin
      mem_ce[0]    = build_ce;
      mem_we[0]    = build_we;
      mem_addr[0]  = {2'd0, build_addr};
      mem_wdata[0] = {11'd0, build_wdata};
    end
    if (pack_write) begin
      mem_ce[1]    = 1'b1;
      mem_we[1]    = 1'b1;
      mem_addr[1]  = {3'd0, pack_addr};
      mem_wdata[1] = pack_next;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_list
    evl_sram_256x32 u_sram (
      .clk       (clk),
      .rst       (rst),
      .ce        (mem_ce[k]),
      .we        (mem_we[k]),
      .addr      (mem_addr[k]),
      .wdata     (mem_wdata[k]),
      .rdata     (mem_rdata[k]),
      .bist      (bist),
      .bist_fail (bist_fail[k])
    );
  end

  for (genvar k = 0; k < LANES; k++) begin : g_list_data
    assign list_rdata[k] = mem_rdata[k][7:0];
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  // Sizes that the headers state. They are registered off the descriptor
  // multiplexer, which is safe because the descriptor holds still for the
  // whole verification and the header row arrives several cycles after start.
  always_ff @(posedge clk) begin
    block_size    <= 21'd10 + 21'(tree_bytes) + 21'(seq_bytes)
                     + 21'(stream_bytes[0]) + 21'(stream_bytes[1])
                     + 21'(stream_bytes[2]) + 21'(stream_bytes[3]);
    literal_bytes <= 15'd6 + 15'(tree_bytes)
                     + 15'(stream_bytes[0]) + 15'(stream_bytes[1])
                     + 15'(stream_bytes[2]) + 15'(stream_bytes[3]);
  end

  // Only the state and the flags are reset. Every data register is loaded
  // before it is used.
  always_ff @(posedge clk) begin
    if (rst || halt) begin
      state <= IDLE;
      done  <= 1'b0;
      error <= 1'b0;
    end else begin
      done <= 1'b0;

      if (begin_block) begin
        state        <= HEADER;
        error        <= 1'b0;
        weight_index <= '0;
        pack         <= '0;
        histogram    <= '0;
        weight_sum   <= '0;
      end

      case (state)
        // Block header and literals header, Size_Format 10
        HEADER: begin
          if (window_bits >= 7'd56) begin
            literals <= front[41:28];
            if (front[0] != last_block || front[2:1] != 2'd2 || front[23:3] != block_size
                || front[25:24] != 2'd2 || front[27:26] != 2'd2
                || front[41:28] != 14'(lit_count) || {1'b0, front[55:42]} != literal_bytes) begin
              error <= 1'b1;
              state <= FINISH;
            end else begin
              state <= JUMP;
            end
          end else if (!reader_more) begin
            error <= 1'b1;
            state <= FINISH;
          end
        end
        JUMP: begin
          if (window_bits >= 7'd48) begin
            if (front[15:0] != {2'd0, stream_bytes[0]} || front[31:16] != {2'd0, stream_bytes[1]}
                || front[47:32] != {2'd0, stream_bytes[2]}) begin
              error <= 1'b1;
              state <= FINISH;
            end else begin
              state <= TREE;
            end
          end else if (!reader_more) begin
            error <= 1'b1;
            state <= FINISH;
          end
        end

        // Tree description header byte
        TREE: begin
          if (window_bits >= 7'd8) begin
            header_byte <= front[7:0];
            if (front[7]) begin
              if ({1'b0, tree_bytes} != 9'd1 + ((9'(front[7:0]) - 9'd127 + 9'd1) >> 1)) begin
                error <= 1'b1;
                state <= FINISH;
              end else begin
                state <= DIRECT;
              end
            end else if (parse_start) begin
              state <= DESCRIPTION;
            end else begin
              error <= 1'b1;
              state <= FINISH;
            end
          end else if (!reader_more) begin
            error <= 1'b1;
            state <= FINISH;
          end
        end
        DIRECT: begin
          if (emit && weight_index + 9'd1 == {1'b0, header_byte} - 9'd127)
            state <= IMPLIED;
          else if (window_bits < 7'd8 && !reader_more) begin
            error <= 1'b1;
            state <= FINISH;
          end
        end

        // FSE-compressed weights
        DESCRIPTION: begin
          if (parse_done) begin
            if (parse_error) begin
              error <= 1'b1;
              state <= FINISH;
            end else begin
              accuracy <= parse_accuracy;
              state    <= ALIGN;
            end
          end
        end
        ALIGN: begin
          if (window_bits >= {4'd0, pad}) begin
            stream_first <= 13'((consumed + {13'd0, pad}) >> 3);
            state        <= STREAM;
          end else if (!reader_more) begin
            error <= 1'b1;
            state <= FINISH;
          end
        end
        STREAM: begin
          if (stream_first >= 13'(tree_bytes)) begin
            error <= 1'b1;
            state <= FINISH;
          end else begin
            state <= MARK;
          end
        end
        MARK: begin
          if (window_bits >= 7'd8) begin
            if (mark_zeros == 4'd8) begin
              error <= 1'b1;
              state <= FINISH;
            end else begin
              state <= STATES;
            end
          end else if (!reader_more) begin
            error <= 1'b1;
            state <= FINISH;
          end
        end
        STATES: begin
          if (back_take != 4'd0) begin
            second_state_q <= second_state;
            state          <= SECOND;
          end else if (build_ready && !reader_more) begin
            error <= 1'b1;
            state <= FINISH;
          end
        end
        SECOND: begin
          entry[0] <= fse_entry_t'(mem_rdata[0][ENTRY_BITS-1:0]);
          turn     <= 1'b0;
          capture_turn <= 1'b1;
          state    <= CAPTURE;
        end
        CAPTURE: begin
          entry[capture_turn] <= fse_entry_t'(mem_rdata[0][ENTRY_BITS-1:0]);
          state <= STEP;
        end
        STEP: begin
          if (step_ready) begin
            if (weight_index == 9'd255) begin
              error <= 1'b1;
              state <= FINISH;
            end else if (overflow) begin
              state <= OTHER;
            end else begin
              capture_turn <= turn;
              turn         <= !turn;
              state        <= CAPTURE;
            end
          end
        end
        OTHER: begin
          state <= IMPLIED;
        end
        IMPLIED: begin
          table_log     <= table_log_next;
          last_weight   <= last_weight_next;
          implied_valid <= implied_valid_next;
          state         <= FINAL;
        end

        // Implied weight of the last symbol
        FINAL: begin
          if (!emit || weight_index > 9'd255) begin
            error <= 1'b1;
            state <= FINISH;
          end else begin
            symbol_total <= 9'd0;
            max_bits     <= table_log;
            length       <= 4'd11;
            start_sum    <= '0;
            offset_sum   <= '0;
            state        <= LIMITS;
          end
        end
        LIMITS: begin
          limit[length - 4'd1] <= start_sum;
          base[length - 4'd1]  <= 8'(offset_sum) - 8'(start_sum >> (4'd11 - length));
          if (length <= max_bits)
            histogram[max_bits + 4'd1 - length] <= offset_sum;
          if (length == 4'd11)
            pair_error <= histogram[1] < 9'd2 || histogram[1][0];
          start_sum  <= start_sum + 12'(length_count << (4'd11 - length));
          offset_sum <= offset_sum + length_count;
          length     <= length - 4'd1;
          if (length == 4'd1) begin
            symbol_total <= offset_sum + length_count;
            list_symbol  <= '0;
            if (pair_error) begin
              error <= 1'b1;
              state <= FINISH;
            end else begin
              state <= LIST_READ;
            end
          end
        end

        // Symbols sorted by weight, then by value, into every list but 1
        LIST_READ: begin
          state <= LIST_WAIT;
        end
        LIST_WAIT: begin
          pack      <= mem_rdata[1];
          state     <= LIST_WRITE;
        end
        LIST_WRITE: begin
          if (list_weight != 4'd0)
            histogram[list_weight] <= list_slot + 9'd1;
          list_symbol <= list_symbol + 9'd1;
          if (list_symbol + 9'd1 == weight_index) begin
            copy_read    <= '0;
            copy_write   <= '0;
            copy_capture <= 1'b0;
            copy_store   <= 1'b0;
            state        <= COPY;
          end else if (list_symbol[2:0] == 3'd7) begin
            state <= LIST_READ;
          end
        end

        // List 0 copied into list 1
        COPY: begin
          copy_capture <= copy_read < symbol_total;
          if (copy_read < symbol_total)
            copy_read <= copy_read + 9'd1;
          copy_store <= copy_capture;
          if (copy_capture)
            copy_symbol <= mem_rdata[0][7:0];
          if (copy_store)
            copy_write <= copy_write + 9'd1;
          if (copy_store && copy_write + 9'd1 == symbol_total)
            state <= READY;
        end
        FINISH: begin
          done  <= 1'b1;
          state <= IDLE;
        end
        default: ;
      endcase

      // Weights, with a count per weight and the sum of 2^(w-1)
      if (emit) begin
        weight_index <= weight_index + 9'd1;
        pack         <= (weight_index[2:0] == 3'd7) ? '0 : pack_next;
        if (emit_weight > 4'd11) begin
          error <= 1'b1;
          state <= FINISH;
        end else begin
          histogram[emit_weight] <= histogram[emit_weight] + 9'd1;
          if (emit_weight != 4'd0)
            weight_sum <= weight_sum + (20'd1 << (emit_weight - 4'd1));
        end
      end

      if (state == COPY && copy_store && copy_write + 9'd1 == symbol_total)
        done <= 1'b1;
    end
  end

  assign ready = (state == READY);

endmodule
