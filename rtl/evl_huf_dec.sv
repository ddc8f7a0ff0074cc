// ============================================================================
// evl_huf_dec.sv  Huffman literal decoder lanes and literal figures
// ============================================================================

module evl_huf_dec
  import evl_pkg::*;
  import evl_ver_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             halt,
  input  logic                             start,
  input  logic [3:0][7:0]                  stream_row,
  input  logic [3:0][13:0]                 stream_bytes,
  input  logic [13:0]                      literals,

  // Code tables from the header decoder
  input  logic [10:0][11:0]                limit,
  input  logic [10:0][7:0]                 base,

  // Symbol lists
  output logic [LANES-1:0]                 list_ce,
  output logic [LANES-1:0][7:0]            list_addr,
  input  logic [LANES-1:0][7:0]            list_rdata,

  // Lane 0's row reader, held by the header decoder
  input  logic                             header_owns,
  input  logic                             header_start,
  input  logic                             header_backward,
  input  logic [7:0]                       header_row,
  input  logic [12:0]                      header_first,
  input  logic [12:0]                      header_last,
  input  logic                             header_take,
  output logic                             header_word_valid,
  output logic [31:0]                      header_word_data,
  output logic [2:0]                       header_word_bytes,
  output logic                             header_more,

  // Read port clients, lane 0 serving the header decoder too
  output logic [LANES-1:0]                 rd_req,
  output logic [LANES-1:0][7:0]            rd_row,
  output logic [LANES-1:0][PART_INDEX-1:0] rd_part,
  input  logic [LANES-1:0]                 rd_grant,
  input  logic [LANES-1:0]                 rd_valid,
  input  logic [PART_BITS-1:0]             rd_data,

  // Figures
  output logic                             done,
  output logic                             error,
  output logic [13:0]                      lit_count,
  output logic [31:0]                      lit_crc
);

  localparam int ROUNDS = (4 + LANES - 1) / LANES;
  localparam int SAVED  = 4 - LANES;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    COMBINE
  } state_t;

  state_t                  state;
  logic [1:0]              round;
  logic [LANES-1:0]        lane_start;
  logic [LANES-1:0]        lane_done;
  logic [LANES-1:0]        lane_error;
  logic [LANES-1:0]        lane_pending;
  logic [LANES-1:0]        lane_literal;
  logic [LANES-1:0][31:0]  lane_crc;
  logic [LANES-1:0][1:0]   lane_stream;
  logic [LANES-1:0][7:0]   lane_row;
  logic [LANES-1:0][13:0]  lane_bytes;
  logic [LANES-1:0][13:0]  lane_expect;
  logic [2:0]              decoded;
  logic [LANES-1:0]        word_valid;
  logic [LANES-1:0][31:0]  word_data;
  logic [LANES-1:0][2:0]   word_bytes;
  logic [LANES-1:0]        reader_more;
  logic [LANES-1:0]        lane_header_owns;

  logic [3:0][31:0]        stream_crc;
  logic [13:0]             segment;
  logic [14:0]             last_segment;
  logic [3:0][13:0]        expect_count;
  logic [13:0]             steps;
  logic [31:0]             power;
  logic [31:0]             last_power;
  logic                    powers_ready;
  logic                    combine_start;
  logic                    combine_done;

  // Literals per stream: three equal segments, the rest in stream 4
  assign segment      = (literals + 14'd3) >> 2;
  assign last_segment = {1'b0, literals} - 15'd3 * {1'b0, segment};

  always_comb begin
    for (int s = 0; s < 3; s++)
      expect_count[s] = segment;
    expect_count[3] = last_segment[13:0];
  end

  // Lane k takes streams k, k + LANES, ...
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    assign lane_stream[k] = 2'(k + int'(round) * LANES);
    assign lane_row[k]    = stream_row[lane_stream[k]];
    assign lane_bytes[k]  = stream_bytes[lane_stream[k]];
    assign lane_expect[k] = expect_count[lane_stream[k]];
    assign lane_header_owns[k] = (k == 0) && header_owns;

    evl_huf_lane #(
      .SHARED (k == 0)
    ) u_lane (
      .clk             (clk),
      .rst             (rst),
      .halt            (halt),
      .start           (lane_start[k]),
      .stream_row      (lane_row[k]),
      .stream_bytes    (lane_bytes[k]),
      .stream_count    (lane_expect[k]),
      .limit           (limit),
      .base            (base),
      .list_ce         (list_ce[k]),
      .list_addr       (list_addr[k]),
      .list_rdata      (list_rdata[k]),
      .header_owns     (lane_header_owns[k]),
      .header_start    (header_start),
      .header_backward (header_backward),
      .header_row      (header_row),
      .header_first    (header_first),
      .header_last     (header_last),
      .header_take     (header_take),
      .word_valid      (word_valid[k]),
      .word_data       (word_data[k]),
      .word_bytes      (word_bytes[k]),
      .reader_more     (reader_more[k]),
      .rd_req          (rd_req[k]),
      .rd_row          (rd_row[k]),
      .rd_part         (rd_part[k]),
      .rd_grant        (rd_grant[k]),
      .rd_valid        (rd_valid[k]),
      .rd_data         (rd_data),
      .done            (lane_done[k]),
      .error           (lane_error[k]),
      .crc             (lane_crc[k]),
      .literal         (lane_literal[k])
    );
  end

  assign header_word_valid = word_valid[0];
  assign header_word_data  = word_data[0];
  assign header_word_bytes = word_bytes[0];
  assign header_more       = reader_more[0];

  // A lane keeps the CRC of its last stream, so only streams that an
  // earlier round decoded are copied here
  if (SAVED > 0) begin : g_saved
    logic [SAVED-1:0][31:0] saved_crc;

    always_ff @(posedge clk) begin
      for (int k = 0; k < LANES; k++)
        if (lane_done[k] && lane_pending[k] && int'(lane_stream[k]) < SAVED)
          saved_crc[lane_stream[k]] <= lane_crc[k];
    end

    for (genvar s = 0; s < SAVED; s++) begin : g_stream
      assign stream_crc[s] = saved_crc[s];
    end
  end

  for (genvar s = SAVED; s < 4; s++) begin : g_held
    assign stream_crc[s] = lane_crc[s % LANES];
  end

  // Decoded literal count
  always_comb begin
    decoded = '0;
    for (int k = 0; k < LANES; k++)
      decoded = decoded + {2'd0, lane_literal[k]};
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && start)
      lit_count <= '0;
    else
      lit_count <= lit_count + {11'd0, decoded};
  end

  // x^(8n) for the segment length and the last stream's length. A lane that
  // ends without error has decoded exactly its expected count.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      steps <= '0;
      power <= 32'h80000000;
    end else if (!powers_ready) begin
      steps <= steps + 14'd1;
      power <= crc32_byte(power, 8'd0);
    end
    if (state != IDLE && steps == last_segment[13:0])
      last_power <= power;
  end

  assign powers_ready = (steps == segment);

  always_ff @(posedge clk) begin
    if (rst || halt) begin
      state         <= IDLE;
      round         <= '0;
      lane_start    <= '0;
      lane_pending  <= '0;
      done          <= 1'b0;
      error         <= 1'b0;
      combine_start <= 1'b0;
    end else begin
      done          <= 1'b0;
      lane_start    <= '0;
      combine_start <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state        <= DECODE;
            round        <= '0;
            error        <= last_segment[14];
            lane_start   <= '1;
            lane_pending <= '1;
            for (int k = 0; k < LANES; k++)
              if (k >= 4) begin
                lane_start[k]   <= 1'b0;
                lane_pending[k] <= 1'b0;
              end
          end
        end
        DECODE: begin
          for (int k = 0; k < LANES; k++) begin
            if (lane_done[k] && lane_pending[k]) begin
              lane_pending[k] <= 1'b0;
              if (lane_error[k])
                error <= 1'b1;
            end
          end
          if ((lane_pending & ~lane_done) == '0 && lane_start == '0) begin
            if (int'(round) + 1 < ROUNDS) begin
              round <= round + 2'd1;
              for (int k = 0; k < LANES; k++) begin
                lane_start[k]   <= (k + (int'(round) + 1) * LANES) < 4;
                lane_pending[k] <= (k + (int'(round) + 1) * LANES) < 4;
              end
            end else if (powers_ready) begin
              state         <= COMBINE;
              combine_start <= 1'b1;
            end
          end
        end
        COMBINE: begin
          if (combine_done) begin
            done  <= 1'b1;
            state <= IDLE;
          end
        end
        default: ;
      endcase
    end
  end

  evl_crc_combine u_combine (
    .clk            (clk),
    .rst            (rst),
    .halt           (halt),
    .start          (combine_start),
    .stream_crc     (stream_crc),
    .segment_weight (power),
    .last_weight    (last_power),
    .done           (combine_done),
    .crc            (lit_crc)
  );

endmodule
