// ============================================================================
// evl_huf_lane.sv  Huffman stream decoder lane, one symbol per cycle
// ============================================================================

module evl_huf_lane
  import evl_ver_pkg::*;
#(
  parameter bit SHARED = 1'b0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              halt,

  // Stream
  input  logic              start,
  input  logic [7:0]        stream_row,
  input  logic [13:0]       stream_bytes,
  input  logic [13:0]       stream_count,

  // Code tables, index 0 is length 1
  input  logic [10:0][11:0] limit,
  input  logic [10:0][7:0]  base,

  // Symbol list
  output logic              list_ce,
  output logic [7:0]        list_addr,
  input  logic [7:0]        list_rdata,

  // Reader use by the header decoder, lane 0 only
  input  logic              header_owns,
  input  logic              header_start,
  input  logic              header_backward,
  input  logic [7:0]        header_row,
  input  logic [12:0]       header_first,
  input  logic [12:0]       header_last,
  input  logic              header_take,
  output logic              word_valid,
  output logic [31:0]       word_data,
  output logic [2:0]        word_bytes,
  output logic              reader_more,

  // Read port client
  output logic              rd_req,
  output logic [7:0]        rd_row,
  output logic [PART_INDEX-1:0] rd_part,
  input  logic              rd_grant,
  input  logic              rd_valid,
  input  logic [PART_BITS-1:0] rd_data,

  // Stream figures
  output logic              done,
  output logic              error,
  output logic [31:0]       crc,
  output logic              literal
);

  typedef enum logic [2:0] {
    IDLE,
    MARK,
    DECODE,
    DRAIN,
    FINISH
  } state_t;

  state_t       state;

  logic         reader_start;
  logic         reader_backward;
  logic [7:0]   reader_row;
  logic [12:0]  reader_first;
  logic [12:0]  reader_last;
  logic         reader_take;
  logic         word_take;
  logic [31:0]  word_reversed;

  logic [63:0]  window;
  logic [6:0]   window_bits;
  logic [63:0]  merged;
  logic [6:0]   merged_bits;
  logic         fill;

  logic [13:0]  left;
  logic         decode;
  logic [10:0]  peek;
  logic [10:0]  above;
  logic [10:0]  length;
  logic [10:0]  too_long;
  logic         overrun;
  logic [3:0]   mark_zeros;
  logic [3:0]   shift;
  logic         mark;
  logic [3:0]   advance;

  logic         code_valid;
  logic [10:0]  code_value;
  logic [10:0]  code_length;
  logic         index_valid;
  logic [7:0]   index;
  logic         read_valid;
  logic         symbol_valid;
  logic [7:0]   symbol;
  logic [31:0]  crc_state;

  // ---------------------------------------------------------------------------
  // Stream bytes, last byte first
  // ---------------------------------------------------------------------------

  // Lane 0's reader also serves the header decoder, which holds it until the
  // symbol lists are ready. The two never read at the same time, because the
  // lanes start only after the header decoder has used up its last range.
  assign reader_start    = header_owns ? header_start : start;
  assign reader_backward = header_owns ? header_backward : 1'b1;
  assign reader_row      = header_owns ? header_row : stream_row;
  assign reader_first    = header_owns ? header_first : 13'd0;
  assign reader_last     = header_owns ? header_last : 13'(stream_bytes) - 13'd1;
  assign reader_take     = header_owns ? header_take : word_take;

  evl_row_reader #(
    .FORWARD (SHARED),
    .DOWN    (1'b0)
  ) u_reader (
    .clk        (clk),
    .rst        (rst),
    .halt       (halt),
    .start      (reader_start),
    .backward   (reader_backward),
    .base_row   (reader_row),
    .first_byte (reader_first),
    .last_byte  (reader_last),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_bytes (word_bytes),
    .word_take  (reader_take),
    .more       (reader_more),
    .rd_req     (rd_req),
    .rd_row     (rd_row),
    .rd_part    (rd_part),
    .rd_grant   (rd_grant),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data)
  );

  assign word_reversed = {word_data[7:0], word_data[15:8], word_data[23:16], word_data[31:24]};
  assign fill          = word_valid && (window_bits <= 7'd32) && (state != IDLE);
  assign word_take     = fill;
  assign merged        = fill ? (window | ({word_reversed, 32'd0} >> window_bits)) : window;
  assign merged_bits   = fill ? window_bits + {1'b0, word_bytes, 3'd0} : window_bits;

  // ---------------------------------------------------------------------------
  // Bit position loop: code length from the limits, then shift, in one cycle
  // ---------------------------------------------------------------------------

  assign peek = window[63:53];

  always_comb begin
    for (int l = 0; l < 11; l++)
      above[l] = {1'b0, peek} >= limit[l];
    length[0] = above[0];
    for (int l = 1; l < 11; l++)
      length[l] = above[l] && !above[l-1];
  end

  always_comb begin
    for (int l = 0; l < 11; l++)
      too_long[l] = 7'(l + 1) > window_bits;
  end

  assign overrun = !reader_more && |(length & too_long);
  assign decode  = (state == DECODE) && (left != 14'd0)
                   && ((window_bits >= 7'd11) || !reader_more) && !overrun;

  // Code length in binary for the window shift
  always_comb begin
    shift = '0;
    for (int l = 0; l < 11; l++)
      if (length[l])
        shift = shift | 4'(l + 1);
  end

  always_comb begin
    mark_zeros = 4'd8;
    for (int i = 0; i < 8; i++)
      if (window[56 + i])
        mark_zeros = 4'(7 - i);
  end

  assign mark = (state == MARK) && (window_bits >= 7'd8) && (mark_zeros != 4'd8);

  // One shifter serves the end mark and the codes
  always_comb begin
    advance = '0;
    if (mark)
      advance = mark_zeros + 4'd1;
    else if (decode)
      advance = shift;
  end

  always_ff @(posedge clk) begin
    if (rst || halt || start) begin
      window      <= '0;
      window_bits <= '0;
    end else begin
      window      <= merged << advance;
      window_bits <= merged_bits - {3'd0, advance};
    end
  end

  // ---------------------------------------------------------------------------
  // Symbol pipeline: list index, list read, CRC
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst || halt || start) begin
      code_valid   <= 1'b0;
      index_valid  <= 1'b0;
      read_valid   <= 1'b0;
      symbol_valid <= 1'b0;
    end else begin
      code_valid   <= decode;
      index_valid  <= code_valid;
      read_valid   <= index_valid;
      symbol_valid <= read_valid;
    end
  end

  // Pipeline data, qualified by the valid flags above
  always_ff @(posedge clk) begin
    code_value  <= peek;
    code_length <= length;
    if (code_valid) begin
      logic [7:0] top;
      logic [7:0] offset;
      top    = '0;
      offset = '0;
      for (int l = 0; l < 11; l++) begin
        if (code_length[l]) begin
          top    = top | 8'(code_value >> (10 - l));
          offset = offset | base[l];
        end
      end
      index <= top + offset;
    end
    if (read_valid)
      symbol <= list_rdata;
  end

  assign list_ce   = index_valid;
  assign list_addr = index;

  always_ff @(posedge clk) begin
    if (rst || halt || start)
      crc_state <= '1;
    else if (symbol_valid)
      crc_state <= crc32_byte(crc_state, symbol);
  end

  assign crc     = ~crc_state;
  assign literal = symbol_valid;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst || halt) begin
      state <= IDLE;
      left  <= '0;
      done  <= 1'b0;
      error <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        left  <= stream_count;
        error <= stream_bytes[13];
        if (stream_bytes[13])
          state <= FINISH;
        else
          state <= MARK;
      end else begin
        case (state)
          MARK: begin
            if (window_bits >= 7'd8) begin
              if (mark_zeros == 4'd8) begin
                error <= 1'b1;
                state <= FINISH;
              end else begin
                state <= DECODE;
              end
            end else if (!reader_more) begin
              error <= 1'b1;
              state <= FINISH;
            end
          end
          DECODE: begin
            if (left == 14'd0) begin
              state <= DRAIN;
            end else if (overrun) begin
              error <= 1'b1;
              state <= FINISH;
            end else if (decode) begin
              left <= left - 14'd1;
            end
          end
          DRAIN: begin
            if (!code_valid && !index_valid && !read_valid && !symbol_valid) begin
              if (window_bits != 7'd0 || reader_more)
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
  end

endmodule
