// ============================================================================
// evl_drain.sv  Block drain, output packet and block report
// ============================================================================

module evl_drain
  import evl_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  // Buffer
  input  logic          drain_start,
  input  evl_desc_t     drain_desc,
  input  logic          drain_verified,
  output logic          drain_rd_en,
  output logic [7:0]    drain_rd_row,
  input  logic [255:0]  drain_rd_data,
  output logic          drain_free,

  // Output stream
  output logic [255:0]  m_axis_out_tdata,
  output logic [31:0]   m_axis_out_tkeep,
  output logic          m_axis_out_tlast,
  output logic          m_axis_out_tvalid,
  input  logic          m_axis_out_tready,

  // Block report
  output logic          report_valid,
  output logic [31:0]   report_word,
  input  logic          report_ready
);

  localparam logic [2:0] PIECE_SEQUENCES = 3'd7;

  typedef enum logic [1:0] {
    DRAIN_IDLE   = 2'd0,
    DRAIN_SEND   = 2'd1,
    DRAIN_REPORT = 2'd2
  } drain_state_t;

  // A read in flight and the walker position it was issued from
  typedef struct packed {
    logic        valid;
    logic [2:0]  piece;
    logic [7:0]  row;
    logic [13:0] left;
    logic [5:0]  bytes;
    logic        last;
  } row_step_t;

  drain_state_t state;
  logic         frame_failed;
  logic [3:0]   outcome;
  logic [7:0]   tag;
  logic [15:0]  length;

  logic [3:0]   own_outcome;
  logic         no_frame;
  logic         offset_fail;
  logic [3:0]   block_outcome;

  logic         walking;
  logic [2:0]   piece;
  logic [13:0]  left;
  logic         more_rows;
  logic         walk_end;
  logic [2:0]   next_piece;
  logic [7:0]   next_row;
  logic [13:0]  next_left;
  logic [3:0][7:0] stream_row;

  row_step_t    step1;
  row_step_t    step2;
  logic         replay;

  logic         row_accept;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [31:0]  beat_keep;
  logic         beat_last;
  logic         beat_ready;
  logic         packet_sent;

  // ==========================================================================
  // Block outcome and repeat-offset rule
  // ==========================================================================

  assign own_outcome   = (drain_desc.outcome != OUTCOME_PASS) ? drain_desc.outcome :
                         drain_verified ? OUTCOME_PASS : OUTCOME_FAIL;
  assign no_frame      = (drain_desc.outcome == OUTCOME_REJECT) &&
                         (drain_desc.reason == REASON_TYPE);
  assign offset_fail   = frame_failed && drain_desc.repeat_flag && !no_frame;
  assign block_outcome = offset_fail ? OUTCOME_OFFSET_FAIL : own_outcome;

  assign packet_sent = m_axis_out_tvalid && m_axis_out_tready && m_axis_out_tlast;
  assign drain_free  = report_valid && report_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= DRAIN_IDLE;
      frame_failed <= 1'b0;
      outcome      <= '0;
      tag          <= '0;
      length       <= '0;
      report_valid <= 1'b0;
    end else begin
      case (state)
        DRAIN_IDLE: begin
          if (drain_start) begin
            outcome <= block_outcome;
            tag     <= drain_desc.tag;
            if (!no_frame)
              frame_failed <= !drain_desc.last_block &&
                              (frame_failed || (block_outcome != OUTCOME_PASS));
            if (block_outcome == OUTCOME_PASS) begin
              length <= '0;
              state  <= DRAIN_SEND;
            end else begin
              length       <= (block_outcome == OUTCOME_REJECT) ? {12'd0, drain_desc.reason} : 16'd0;
              report_valid <= 1'b1;
              state        <= DRAIN_REPORT;
            end
          end
        end

        DRAIN_SEND: begin
          if (row_accept)
            length <= length + {10'd0, step2.bytes};
          if (packet_sent) begin
            report_valid <= 1'b1;
            state        <= DRAIN_REPORT;
          end
        end

        DRAIN_REPORT: begin
          if (report_ready) begin
            report_valid <= 1'b0;
            state        <= DRAIN_IDLE;
          end
        end

        default: begin
          report_valid <= 1'b0;
          state        <= DRAIN_IDLE;
        end
      endcase
    end
  end

  assign report_word = {KIND_BLOCK, outcome, tag, length};

  // ==========================================================================
  // Piece walker
  // ==========================================================================

  // Pieces in Zstandard order: headers, tree, jump table, streams 1 to 4,
  // sequences. Piece 7 runs from row 255 downward.
  assign more_rows  = (left > 14'd32);
  assign walk_end   = !more_rows && (piece == PIECE_SEQUENCES);
  assign next_piece = piece + 3'd1;
  assign stream_row = stream_rows(drain_desc.stream_bytes);

  always_comb begin
    case (next_piece)
      3'd1: begin
        next_row  = 8'(ROW_TREE);
        next_left = {6'd0, drain_desc.tree_bytes};
      end
      3'd2: begin
        next_row  = 8'(ROW_JUMP);
        next_left = 14'd6;
      end
      3'd3: begin
        next_row  = stream_row[0];
        next_left = drain_desc.stream_bytes[0];
      end
      3'd4: begin
        next_row  = stream_row[1];
        next_left = drain_desc.stream_bytes[1];
      end
      3'd5: begin
        next_row  = stream_row[2];
        next_left = drain_desc.stream_bytes[2];
      end
      3'd6: begin
        next_row  = stream_row[3];
        next_left = drain_desc.stream_bytes[3];
      end
      3'd7: begin
        next_row  = 8'(ROW_SEQ_LAST);
        next_left = {1'b0, drain_desc.seq_bytes};
      end
      default: begin
        next_row  = 8'(ROW_HEADER);
        next_left = 14'd7;
      end
    endcase
  end

  // A row that the realigner cannot take is dropped together with the reads
  // behind it, and the walker restarts from that row. The output stage has
  // no skid register, so every beat that meets a full port is replayed.
  assign replay = step2.valid && !row_accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      walking     <= 1'b0;
      drain_rd_en <= 1'b0;
    end else if (state == DRAIN_IDLE) begin
      walking     <= drain_start && (block_outcome == OUTCOME_PASS);
      drain_rd_en <= 1'b0;
    end else if (replay) begin
      walking     <= 1'b1;
      drain_rd_en <= 1'b0;
    end else if (drain_rd_en) begin
      walking     <= !walk_end;
      drain_rd_en <= !walk_end && beat_ready;
    end else begin
      drain_rd_en <= walking && beat_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DRAIN_IDLE) begin
      piece        <= '0;
      drain_rd_row <= 8'(ROW_HEADER);
      left         <= 14'd7;
    end else if (replay) begin
      piece        <= step2.piece;
      drain_rd_row <= step2.row;
      left         <= step2.left;
    end else if (drain_rd_en && !walk_end) begin
      if (more_rows) begin
        drain_rd_row <= (piece == PIECE_SEQUENCES) ? drain_rd_row - 8'd1 : drain_rd_row + 8'd1;
        left         <= left - 14'd32;
      end else begin
        piece        <= next_piece;
        drain_rd_row <= next_row;
        left         <= next_left;
      end
    end
  end

  // ==========================================================================
  // Reads in flight
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      step1 <= '0;
      step2 <= '0;
    end else begin
      step1.valid <= drain_rd_en && !replay;
      step1.piece <= piece;
      step1.row   <= drain_rd_row;
      step1.left  <= left;
      step1.bytes <= more_rows ? 6'd32 : left[5:0];
      step1.last  <= walk_end;
      step2       <= step1;
      if (replay)
        step2.valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Realignment and output
  // ==========================================================================

  evl_drain_realign u_realign (
    .clk        (clk),
    .rst        (rst),
    .clear      (drain_start),
    .row_valid  (step2.valid),
    .row_data   (drain_rd_data),
    .row_bytes  (step2.bytes),
    .row_last   (step2.last),
    .row_accept (row_accept),
    .beat_ready (beat_ready),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_keep  (beat_keep),
    .beat_last  (beat_last)
  );

  evl_drain_output u_output (
    .clk               (clk),
    .rst               (rst),
    .in_valid          (beat_valid),
    .in_data           (beat_data),
    .in_keep           (beat_keep),
    .in_last           (beat_last),
    .in_ready          (beat_ready),
    .m_axis_out_tdata  (m_axis_out_tdata),
    .m_axis_out_tkeep  (m_axis_out_tkeep),
    .m_axis_out_tlast  (m_axis_out_tlast),
    .m_axis_out_tvalid (m_axis_out_tvalid),
    .m_axis_out_tready (m_axis_out_tready)
  );

endmodule
