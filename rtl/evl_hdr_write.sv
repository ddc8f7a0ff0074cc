// ============================================================================
// evl_hdr_write.sv  Block and literals headers, jump table and descriptor
// ============================================================================

module evl_hdr_write
  import evl_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // Fill end
  input  logic              start,
  input  logic [7:0]        tag,
  input  logic              last_block,
  input  logic              repeat_flag,
  input  logic [3:0]        outcome,
  input  logic [3:0]        reason,
  input  logic [12:0]       literal_total,
  input  logic [7:0]        tree_bytes,
  input  logic [3:0][13:0]  stream_bytes,
  input  logic [12:0]       seq_bytes,
  input  logic [12:0]       lit_count,
  input  logic [31:0]       lit_crc,
  input  logic [11:0]       seq_count,
  input  logic [28:0]       ml_total,

  // Rows 0 and 5
  output logic              row_valid,
  output logic [7:0]        row_index,
  output logic [255:0]      row_data,
  input  logic              row_ack,

  // Descriptor
  output logic              fill_done,
  output evl_desc_t         fill_desc
);

  typedef enum logic [2:0] {
    HW_IDLE,
    HW_SUM,
    HW_HEADER,
    HW_JUMP,
    HW_DONE
  } hw_state_t;

  hw_state_t   state;
  logic [15:0] streams_total;
  logic [13:0] literals_size;
  logic [20:0] block_size;
  logic [23:0] block_header;
  logic [31:0] literals_header;

  // The units hold their results from the start of the header step until
  // the next block starts, which is after fill_done, so the descriptor is
  // taken from them directly.
  always_comb begin
    fill_desc.tag          = tag;
    fill_desc.last_block   = last_block;
    fill_desc.repeat_flag  = repeat_flag;
    fill_desc.outcome      = outcome;
    fill_desc.reason       = reason;
    fill_desc.tree_bytes   = tree_bytes;
    fill_desc.stream_bytes = stream_bytes;
    fill_desc.seq_bytes    = seq_bytes;
    fill_desc.lit_count    = (outcome == OUTCOME_PASS) ? lit_count : literal_total;
    fill_desc.lit_crc      = lit_crc;
    fill_desc.seq_count    = seq_count;
    fill_desc.ml_total     = ml_total;
  end

  assign block_header    = {block_size, 2'b10, fill_desc.last_block};
  assign literals_header = {literals_size, 1'b0, fill_desc.lit_count, 4'b1010};

  // Row contents follow from the descriptor
  assign row_data = (row_index == 8'(ROW_HEADER))
                  ? {200'd0, literals_header, block_header}
                  : {208'd0, 2'd0, fill_desc.stream_bytes[2], 2'd0, fill_desc.stream_bytes[1],
                     2'd0, fill_desc.stream_bytes[0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= HW_IDLE;
      streams_total <= '0;
      literals_size <= '0;
      block_size    <= '0;
      row_valid     <= 1'b0;
      row_index     <= '0;
      fill_done     <= 1'b0;
    end else begin
      fill_done <= 1'b0;
      if (row_valid && row_ack)
        row_valid <= 1'b0;

      case (state)
        HW_IDLE: begin
          if (start) begin
            streams_total <= 16'(stream_bytes[0]) + 16'(stream_bytes[1])
                           + 16'(stream_bytes[2]) + 16'(stream_bytes[3]);
            state <= HW_SUM;
          end
        end

        HW_SUM: begin
          literals_size <= 14'(streams_total + 16'(fill_desc.tree_bytes) + 16'd6);
          block_size    <= 21'(streams_total) + 21'(fill_desc.tree_bytes) + 21'd10
                         + 21'(fill_desc.seq_bytes);
          if (outcome == OUTCOME_PASS)
            state <= HW_HEADER;
          else
            state <= HW_DONE;
        end

        HW_HEADER: begin
          if (!row_valid) begin
            row_valid <= 1'b1;
            row_index <= 8'(ROW_HEADER);
            state     <= HW_JUMP;
          end
        end

        HW_JUMP: begin
          if (!row_valid || row_ack) begin
            row_valid <= 1'b1;
            row_index <= 8'(ROW_JUMP);
            state     <= HW_DONE;
          end
        end

        HW_DONE: begin
          if (!row_valid || row_ack) begin
            fill_done <= 1'b1;
            state     <= HW_IDLE;
          end
        end

        default: state <= HW_IDLE;
      endcase
    end
  end

endmodule
