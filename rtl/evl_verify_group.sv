// ============================================================================
// evl_verify_group.sv  Decoder and verify units of one region
// ============================================================================

module evl_verify_group
  import evl_pkg::*;
  import evl_ver_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst,

  // Buffer
  input  logic               ver_start,
  input  evl_desc_t          ver_desc,
  output logic               ver_rd_en,
  output logic [7:0]         ver_rd_row,
  output logic [PART_INDEX-1:0] ver_rd_part,
  input  logic               ver_rd_valid,
  input  logic [PART_BITS-1:0] ver_rd_data,
  output logic               ver_done,
  output logic               ver_pass,

  // Configuration
  input  logic               inject_req,
  output logic               inject_ack,

  // Memory BIST
  input  evl_bist_cmd_t      bist,
  output logic [LANES-1:0]   bist_fail_symbol,
  output logic [2:0]         bist_fail_fse
);

  // The header decoder reads through lane 0's reader
  localparam int CLIENTS        = LANES + 1;
  localparam int CLIENT_SEQ     = 0;
  localparam int CLIENT_LANE    = 1;

  logic                    halt;
  logic [CLIENTS-1:0]      rd_req;
  logic [CLIENTS-1:0][7:0] rd_row;
  logic [CLIENTS-1:0][PART_INDEX-1:0] rd_part;
  logic [PART_BITS-1:0]    rd_data;
  logic [CLIENTS-1:0]      rd_grant;
  logic [CLIENTS-1:0]      rd_valid;
  logic                    reads_idle;

  logic                    reader_start;
  logic                    reader_backward;
  logic [7:0]              reader_row;
  logic [12:0]             reader_first;
  logic [12:0]             reader_last;
  logic                    word_valid;
  logic [31:0]             word_data;
  logic [2:0]              word_bytes;
  logic                    word_take;
  logic                    reader_more;

  logic                    header_done;
  logic                    header_error;
  logic                    lists_ready;
  logic [13:0]             literals;
  logic [10:0][11:0]       limit;
  logic [10:0][7:0]        base;
  logic [LANES-1:0]        list_ce;
  logic [LANES-1:0][7:0]   list_addr;
  logic [LANES-1:0][7:0]   list_rdata;

  logic [3:0][7:0]         stream_row;
  logic                    literal_start;
  logic                    literal_done;
  logic                    literal_error;
  logic [13:0]             lit_count;
  logic [31:0]             lit_crc;

  logic                    sequence_done;
  logic                    sequence_error;
  logic [16:0]             seq_count;
  logic [31:0]             ml_total;

  // ---------------------------------------------------------------------------
  // Read port
  // ---------------------------------------------------------------------------

  evl_ver_arbiter #(
    .CLIENTS (CLIENTS)
  ) u_arbiter (
    .clk          (clk),
    .rst          (rst),
    .req          (rd_req),
    .row          (rd_row),
    .part         (rd_part),
    .grant        (rd_grant),
    .valid        (rd_valid),
    .data         (rd_data),
    .ver_rd_en    (ver_rd_en),
    .ver_rd_row   (ver_rd_row),
    .ver_rd_part  (ver_rd_part),
    .ver_rd_valid (ver_rd_valid),
    .ver_rd_data  (ver_rd_data),
    .idle         (reads_idle)
  );

  // ---------------------------------------------------------------------------
  // Headers, tree and symbol lists
  // ---------------------------------------------------------------------------

  evl_dec_hdr #(
    .LANES (LANES)
  ) u_dec_hdr (
    .clk        (clk),
    .rst        (rst),
    .halt       (halt),
    .start        (ver_start),
    .last_block   (ver_desc.last_block),
    .tree_bytes   (ver_desc.tree_bytes),
    .stream_bytes (ver_desc.stream_bytes),
    .seq_bytes    (ver_desc.seq_bytes),
    .lit_count    (ver_desc.lit_count),
    .reader_start    (reader_start),
    .reader_backward (reader_backward),
    .reader_row      (reader_row),
    .reader_first    (reader_first),
    .reader_last     (reader_last),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_bytes      (word_bytes),
    .word_take       (word_take),
    .reader_more     (reader_more),
    .done       (header_done),
    .error      (header_error),
    .ready      (lists_ready),
    .literals   (literals),
    .limit      (limit),
    .base       (base),
    .list_ce    (list_ce),
    .list_addr  (list_addr),
    .list_rdata (list_rdata),
    .bist       (bist),
    .bist_fail  (bist_fail_symbol)
  );

  // ---------------------------------------------------------------------------
  // Literal streams
  // ---------------------------------------------------------------------------

  assign stream_row    = stream_rows(ver_desc.stream_bytes);
  assign literal_start = header_done && !header_error && lists_ready;

  evl_huf_dec #(
    .LANES (LANES)
  ) u_huf_dec (
    .clk        (clk),
    .rst        (rst),
    .halt       (halt),
    .start        (literal_start),
    .stream_row   (stream_row),
    .stream_bytes (ver_desc.stream_bytes),
    .literals   (literals),
    .limit      (limit),
    .base       (base),
    .list_ce    (list_ce),
    .list_addr  (list_addr),
    .list_rdata (list_rdata),
    .header_owns       (!lists_ready),
    .header_start      (reader_start),
    .header_backward   (reader_backward),
    .header_row        (reader_row),
    .header_first      (reader_first),
    .header_last       (reader_last),
    .header_take       (word_take),
    .header_word_valid (word_valid),
    .header_word_data  (word_data),
    .header_word_bytes (word_bytes),
    .header_more       (reader_more),
    .rd_req     (rd_req[CLIENT_LANE +: LANES]),
    .rd_row     (rd_row[CLIENT_LANE +: LANES]),
    .rd_part    (rd_part[CLIENT_LANE +: LANES]),
    .rd_grant   (rd_grant[CLIENT_LANE +: LANES]),
    .rd_valid   (rd_valid[CLIENT_LANE +: LANES]),
    .rd_data    (rd_data),
    .done       (literal_done),
    .error      (literal_error),
    .lit_count  (lit_count),
    .lit_crc    (lit_crc)
  );

  // ---------------------------------------------------------------------------
  // Sequences
  // ---------------------------------------------------------------------------

  evl_seq_dec u_seq_dec (
    .clk       (clk),
    .rst       (rst),
    .start     (ver_start),
    .halt      (halt),
    .seq_bytes (ver_desc.seq_bytes),
    .rd_req    (rd_req[CLIENT_SEQ]),
    .rd_row    (rd_row[CLIENT_SEQ]),
    .rd_part   (rd_part[CLIENT_SEQ]),
    .rd_grant  (rd_grant[CLIENT_SEQ]),
    .rd_valid  (rd_valid[CLIENT_SEQ]),
    .rd_data   (rd_data),
    .done      (sequence_done),
    .error     (sequence_error),
    .seq_count (seq_count),
    .ml_total  (ml_total),
    .bist      (bist),
    .bist_fail (bist_fail_fse)
  );

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------

  evl_verify u_verify (
    .clk            (clk),
    .rst            (rst),
    .ver_start        (ver_start),
    .expect_lit_count (ver_desc.lit_count),
    .expect_lit_crc   (ver_desc.lit_crc),
    .expect_seq_count (ver_desc.seq_count),
    .expect_ml_total  (ver_desc.ml_total),
    .inject_req     (inject_req),
    .inject_ack     (inject_ack),
    .header_done    (header_done),
    .header_error   (header_error),
    .literal_done   (literal_done),
    .literal_error  (literal_error),
    .lit_count      (lit_count),
    .lit_crc        (lit_crc),
    .sequence_done  (sequence_done),
    .sequence_error (sequence_error),
    .seq_count      (seq_count),
    .ml_total       (ml_total),
    .reads_idle     (reads_idle),
    .halt           (halt),
    .ver_done       (ver_done),
    .ver_pass       (ver_pass)
  );

endmodule
