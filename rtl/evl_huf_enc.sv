// ============================================================================
// evl_huf_enc.sv  Huffman lanes and code merge
// ============================================================================

module evl_huf_enc #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,

  // Block control
  input  logic                   blk_start,
  input  logic [12:0]            literal_total,
  input  logic [7:0]             highest,
  input  logic                   discard,
  input  logic                   codes_ready,

  // Literal beats
  input  logic                   lit_valid,
  input  logic [31:0]            lit_data,
  input  logic [2:0]             lit_count,
  input  logic                   lit_last,
  input  logic                   lit_bad,
  output logic                   lit_ready,

  // Code table reads
  output logic [LANES-1:0]       lane_ce,
  output logic [LANES-1:0][7:0]  lane_addr,
  input  logic [LANES-1:0][31:0] lane_rdata,

  // Results
  output logic                   packet_bad,
  output logic                   no_code,
  output logic [3:0][13:0]       stream_bytes,
  output logic [12:0]            literal_count,
  output logic [31:0]            literal_crc,
  output logic                   done,

  // Shared literal packer
  output logic                   pk_valid,
  output logic [11*LANES:0]      pk_bits,
  output logic [6:0]             pk_width,
  output logic                   pk_flush,
  input  logic                   pk_ready,
  input  logic                   row_valid,
  input  logic                   row_ack,
  output logic [7:0]             row_index,
  input  logic [17:0]            piece_bits,
  input  logic                   piece_done,
  input  logic                   packer_idle
);

  localparam int CHUNK = 11 * LANES + 1;
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  typedef enum logic [2:0] {
    HE_IDLE,
    HE_SETUP,
    HE_WAIT,
    HE_RUN,
    HE_CLOSE,
    HE_DONE
  } he_state_t;

  he_state_t   state;
  logic        discard_q;
  logic [12:0] total_q;
  logic [7:0]  highest_q;
  logic [12:0] segment;
  logic [12:0] stream_left;
  logic [12:0] first_stream;
  logic [2:0]  slot;
  logic        stall;

  // ==========================================================================
  // Group issue
  // ==========================================================================

  // A group is up to LANES slots of one beat that belong to one stream.
  logic [2:0]  group_end;
  logic [2:0]  group_size;
  logic        group_closes;
  logic [2:0]  beat_left;
  logic [2:0]  stream_short;
  logic        issue;
  logic        consume;
  logic        terminate;
  logic        skip;
  logic [LANE_BITS-1:0] rotation;

  // Literals left in the stream, capped to what one beat can hold
  assign beat_left    = lit_count - slot;
  assign stream_short = (stream_left[12:3] == '0) ? stream_left[2:0] : 3'd7;

  always_comb begin
    group_size = beat_left;
    if (group_size > 3'(LANES))
      group_size = 3'(LANES);
    if (group_size > stream_short)
      group_size = stream_short;
    group_end    = slot + group_size;
    group_closes = (stream_left == 13'(group_size));
  end

  assign rotation  = LANE_BITS'(32'(slot) % LANES);
  assign terminate = (state == HE_RUN) & lit_valid & lit_last & lit_bad & ~stall;
  assign skip      = (state == HE_RUN) & lit_valid & discard_q & ~terminate;
  assign issue     = (state == HE_RUN) & lit_valid & ~discard_q & ~lit_bad & ~stall;
  assign consume   = (issue & (group_end == lit_count)) | terminate | skip
                   | ((state == HE_RUN) & lit_valid & lit_bad & ~lit_last & ~stall & ~discard_q);
  assign lit_ready = consume;

  // Lane inputs
  logic [LANES-1:0]      issue_mask;
  logic [LANES-1:0][7:0] issue_symbol;
  logic                  issue_no_code;

  always_comb begin
    issue_mask    = '0;
    issue_no_code = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0] position;
      logic [2:0] index;
      position = 3'((lane - 32'(rotation) + LANES) % LANES);
      index    = slot + position;
      issue_symbol[lane] = lit_data[8*index[1:0] +: 8];
      if (index < group_end) begin
        issue_mask[lane] = 1'b1;
        if (issue_symbol[lane] > highest_q)
          issue_no_code = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Lookup pipeline
  // ==========================================================================

  logic                  h0_valid;
  logic [LANES-1:0]      h0_mask;
  logic [LANES-1:0][7:0] h0_addr;
  logic [LANE_BITS-1:0]  h0_rotation;
  logic [2:0]            h0_size;
  logic                  h0_close;
  logic                  h0_flush;

  logic                  h1_valid;
  logic [LANES-1:0]      h1_mask;
  logic [LANES-1:0][7:0] h1_addr;
  logic [LANE_BITS-1:0]  h1_rotation;
  logic [2:0]            h1_size;
  logic                  h1_close;
  logic                  h1_flush;

  logic                  h2_valid;
  logic [LANES-1:0][10:0] h2_code;
  logic [LANES-1:0][3:0] h2_length;
  logic [LANE_BITS-1:0]  h2_rotation;
  logic [2:0]            h2_size;
  logic                  h2_close;
  logic                  h2_flush;

  logic                  h3_valid;
  logic [LANES-1:0][10:0] h3_code;
  logic [LANES-1:0][5:0] h3_offset;
  logic [6:0]            h3_total;
  logic                  h3_close;
  logic                  h3_flush;

  logic                   lane_missing;
  logic [LANES-1:0][10:0] read_code;
  logic [LANES-1:0][3:0]  read_length;

  assign stall = pk_valid & ~pk_ready;

  // While stalled the macros read the held group again, so that their
  // outputs stay with the stage after the read.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_ce[lane]   = stall ? (h1_valid & h1_mask[lane]) : (h0_valid & h0_mask[lane]);
      lane_addr[lane] = stall ? h1_addr[lane] : h0_addr[lane];
    end
  end

  // Slot order from lane order
  logic [LANES-1:0][10:0] slot_code;
  logic [LANES-1:0][3:0]  slot_length;
  logic [LANES-1:0][5:0]  slot_offset;
  logic [6:0]             slot_total;

  always_comb begin
    slot_total = '0;
    for (int i = 0; i < LANES; i++) begin
      logic [LANE_BITS-1:0] lane;
      lane = LANE_BITS'((32'(h2_rotation) + i) % LANES);
      slot_code[i]   = h2_code[lane];
      slot_length[i] = (3'(i) < h2_size) ? h2_length[lane] : 4'd0;
      slot_offset[i] = 6'(slot_total);
      slot_total     = slot_total + 7'(slot_length[i]);
    end
  end

  // Code merge
  logic [CHUNK-1:0] merged;

  always_comb begin
    merged = '0;
    for (int i = 0; i < LANES; i++)
      merged = merged | (CHUNK'(h3_code[i]) << h3_offset[i]);
    if (h3_close)
      merged = merged | (CHUNK'(1) << h3_total);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      h0_valid <= 1'b0;
      h1_valid <= 1'b0;
      h2_valid <= 1'b0;
      h3_valid <= 1'b0;
      pk_valid <= 1'b0;
    end else if (!stall) begin
      h0_valid <= issue | terminate;
      h1_valid <= h0_valid;
      h2_valid <= h1_valid;
      h3_valid <= h2_valid;
      pk_valid <= h3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      h0_mask     <= terminate ? '0 : issue_mask;
      h0_addr     <= issue_symbol;
      h0_rotation <= rotation;
      h0_size     <= terminate ? 3'd0 : group_size;
      h0_close    <= issue & group_closes;
      h0_flush    <= terminate | (issue & group_closes);

      h1_mask     <= h0_mask;
      h1_addr     <= h0_addr;
      h1_rotation <= h0_rotation;
      h1_size     <= h0_size;
      h1_close    <= h0_close;
      h1_flush    <= h0_flush;

      h2_rotation <= h1_rotation;
      h2_size     <= h1_size;
      h2_close    <= h1_close;
      h2_flush    <= h1_flush;
      h2_code     <= read_code;
      h2_length   <= read_length;

      h3_code     <= slot_code;
      h3_offset   <= slot_offset;
      h3_total    <= slot_total;
      h3_close    <= h2_close;
      h3_flush    <= h2_flush;

      pk_bits     <= merged;
      pk_width    <= h3_total + 7'(h3_close);
      pk_flush    <= h3_flush;
    end
  end

  // Code presence, checked on the registered read

  always_comb begin
    lane_missing = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [15:0] word;
      word = 16'(lane_rdata[lane]);
      read_code[lane]   = h1_mask[lane] ? word[10:0] : 11'd0;
      read_length[lane] = h1_mask[lane] ? word[14:11] : 4'd0;
      if (h1_valid && h1_mask[lane] && !word[15])
        lane_missing = 1'b1;
    end
  end

  // ==========================================================================
  // Literal rows
  // ==========================================================================

  logic [7:0]  rows_written;
  logic [1:0]  pieces;

  assign row_index = 8'd6 + rows_written;

  // ==========================================================================
  // Literal CRC
  // ==========================================================================

  logic        crc_beat;
  logic [31:0] crc_data;
  logic [2:0]  crc_count;
  logic        crc_finish;
  logic        crc_valid;

  evl_crc32_fold u_crc (
    .clk        (clk),
    .rst        (rst),
    .clear      (blk_start),
    .beat_valid (crc_beat),
    .beat_data  (crc_data),
    .beat_count (crc_count),
    .finish     (crc_finish),
    .crc        (literal_crc),
    .crc_valid  (crc_valid)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  logic pipeline_empty;

  assign pipeline_empty = ~h0_valid & ~h1_valid & ~h2_valid & ~h3_valid & ~pk_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= HE_IDLE;
      discard_q     <= 1'b0;
      total_q       <= '0;
      highest_q     <= '0;
      segment       <= '0;
      stream_left   <= '0;
      first_stream  <= '0;
      slot          <= '0;
      packet_bad    <= 1'b0;
      no_code       <= 1'b0;
      literal_count <= '0;
      stream_bytes  <= '0;
      rows_written  <= '0;
      pieces        <= '0;
      crc_beat      <= 1'b0;
      crc_data      <= '0;
      crc_count     <= '0;
      crc_finish    <= 1'b0;
    end else begin
      crc_beat <= 1'b0;

      case (state)
        HE_IDLE, HE_DONE: begin
          if (blk_start) begin
            discard_q     <= discard;
            total_q       <= literal_total;
            highest_q     <= highest;
            segment       <= 13'((14'(literal_total) + 14'd3) >> 2);
            slot          <= '0;
            packet_bad    <= 1'b0;
            no_code       <= 1'b0;
            literal_count <= '0;
            stream_bytes  <= '0;
            rows_written  <= '0;
            pieces        <= '0;
            crc_finish    <= 1'b0;
            if (literal_total == 13'd0)
              state <= HE_DONE;
            else
              state <= HE_SETUP;
          end
        end

        HE_SETUP: begin
          // Streams arrive as 4, 3, 2, 1; stream 4 holds the remainder
          first_stream  <= total_q - 13'(3 * segment);
          state         <= HE_WAIT;
        end

        HE_WAIT: begin
          stream_left   <= first_stream;
          if (codes_ready)
            state <= HE_RUN;
        end

        HE_RUN: begin
          if (issue) begin
            if (group_end == lit_count) begin
              slot <= '0;
            end else begin
              slot <= group_end;
            end
            if (group_closes) begin
              stream_left <= segment;
            end else begin
              stream_left <= stream_left - 13'(group_size);
            end
            if (issue_no_code)
              no_code <= 1'b1;
          end
          if (consume) begin
            crc_beat      <= 1'b1;
            crc_data      <= lit_data;
            crc_count     <= lit_count;
            literal_count <= literal_count + 13'(lit_count);
            if (lit_bad)
              packet_bad <= 1'b1;
            if (lit_last) begin
              crc_finish <= 1'b1;
              state      <= HE_CLOSE;
            end
          end
        end

        HE_CLOSE: begin
          if (pipeline_empty && packer_idle && (crc_valid || discard_q || packet_bad))
            state <= HE_DONE;
        end

        default: state <= HE_IDLE;
      endcase

      if (lane_missing && !stall)
        no_code <= 1'b1;

      if (row_valid && row_ack)
        rows_written <= rows_written + 8'd1;

      // Stream lengths
      if (piece_done) begin
        pieces <= pieces + 2'd1;
        stream_bytes[2'd3 - pieces] <= 14'(piece_bits >> 3);
      end
    end
  end

  assign done = (state == HE_DONE);

endmodule
