// ============================================================================
// evl_pkg.sv  Shared types and constants of Arbroath-EVL
// ============================================================================

package evl_pkg;

  // Region layout
  localparam int ROW_BITS      = 256;
  localparam int ROW_BYTES     = 32;
  localparam int ROWS          = 256;
  localparam int ROW_HEADER    = 0;
  localparam int ROW_TREE      = 1;
  localparam int ROW_JUMP      = 5;
  localparam int ROW_STREAMS   = 6;
  localparam int ROW_SEQ_LAST  = 255;

  // Block report outcomes
  localparam logic [3:0] OUTCOME_PASS        = 4'd0;
  localparam logic [3:0] OUTCOME_FAIL        = 4'd1;
  localparam logic [3:0] OUTCOME_OVERFLOW    = 4'd2;
  localparam logic [3:0] OUTCOME_REJECT      = 4'd3;
  localparam logic [3:0] OUTCOME_OFFSET_FAIL = 4'd4;

  // Reject reasons
  localparam logic [3:0] REASON_TYPE      = 4'd1;
  localparam logic [3:0] REASON_LITERALS  = 4'd2;
  localparam logic [3:0] REASON_WEIGHTS   = 4'd3;
  localparam logic [3:0] REASON_COUNTS    = 4'd4;
  localparam logic [3:0] REASON_SEQ_LAST  = 4'd5;
  localparam logic [3:0] REASON_LIT_LAST  = 4'd6;
  localparam logic [3:0] REASON_LL_SUM    = 4'd7;
  localparam logic [3:0] REASON_MATCH     = 4'd8;
  localparam logic [3:0] REASON_NO_CODE   = 4'd9;
  localparam logic [3:0] REASON_TREE_SIZE = 4'd10;

  // Status word kinds
  localparam logic [3:0] KIND_BLOCK  = 4'd1;
  localparam logic [3:0] KIND_CONFIG = 4'd2;
  localparam logic [3:0] KIND_RESET  = 4'd3;

  // Region descriptor, written by the fill group at the end of fill
  typedef struct packed {
    logic [7:0]        tag;
    logic              last_block;
    logic              repeat_flag;
    logic [3:0]        outcome;
    logic [3:0]        reason;
    logic [7:0]        tree_bytes;
    logic [3:0][13:0]  stream_bytes;
    logic [12:0]       seq_bytes;
    logic [12:0]       lit_count;
    logic [31:0]       lit_crc;
    logic [11:0]       seq_count;
    logic [28:0]       ml_total;
  } evl_desc_t;

  // First rows of streams 1 to 4. Stream 4 starts at ROW_STREAMS, and each
  // stream before it on the row after the last row of the stream that
  // follows it, since every stream ends with a flush to a whole row.
  function automatic logic [3:0][7:0] stream_rows(input logic [3:0][13:0] stream_bytes);
    logic [3:0][7:0] rows;
    rows[3] = 8'(ROW_STREAMS);
    rows[2] = rows[3] + 8'(stream_bytes[3][13:5]) + 8'(stream_bytes[3][4:0] != 5'd0);
    rows[1] = rows[2] + 8'(stream_bytes[2][13:5]) + 8'(stream_bytes[2][4:0] != 5'd0);
    rows[0] = rows[1] + 8'(stream_bytes[1][13:5]) + 8'(stream_bytes[1][4:0] != 5'd0);
    return rows;
  endfunction

  // Memory BIST command, broadcast to every SRAM wrapper
  typedef struct packed {
    logic       active;
    logic       clear;
    logic       ce;
    logic       we;
    logic [7:0] addr;
    logic       data;
    logic       checkerboard;
    logic       compare;
  } evl_bist_cmd_t;

endpackage
