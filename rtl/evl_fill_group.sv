// ============================================================================
// evl_fill_group.sv  Encoder side: block control, units and row writes
// ============================================================================

module evl_fill_group
  import evl_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic              clk,
  input  logic              rst,

  // Block items from ingress
  input  logic              item_valid,
  input  logic [2:0]        item_kind,
  input  logic [63:0]       item_data,
  output logic              item_ready,

  // Literal beats from ingress
  input  logic              lit_valid,
  input  logic [31:0]       lit_data,
  input  logic [2:0]        lit_count,
  input  logic              lit_last,
  input  logic              lit_bad,
  output logic              lit_ready,

  // Buffer
  output logic              fill_req,
  input  logic              fill_grant,
  input  logic [1:0]        fill_region,
  output logic              fill_wr_en,
  output logic [7:0]        fill_wr_row,
  output logic [255:0]      fill_wr_data,
  output logic              fill_done,
  output evl_desc_t         fill_desc,

  // Memory BIST of the code tables
  input  evl_bist_cmd_t     bist,
  output logic [LANES-1:0]  bist_fail_code
);

  localparam logic [2:0] ITEM_DESC   = 3'd0;
  localparam logic [2:0] ITEM_WEIGHT = 3'd1;
  localparam logic [2:0] ITEM_COUNT  = 3'd2;
  localparam logic [2:0] ITEM_SEQ    = 3'd3;
  localparam logic [2:0] ITEM_END    = 3'd4;

  // Rows available to the streams and the sequences section together
  localparam logic [8:0] SHARE_ROWS = 9'd250;

  // Merged codes of one beat and a possible end mark
  localparam int LIT_CHUNK = 11 * LANES + 1;

  typedef enum logic [2:0] {
    FG_IDLE,
    FG_REQUEST,
    FG_RUN,
    FG_FINISH,
    FG_HEADER
  } fg_state_t;

  fg_state_t  state;

  // Descriptor fields of the current block
  logic [7:0]  tag;
  logic        last_block;
  logic        repeat_flag;
  logic        tree_fse;
  logic        ll_log6;
  logic        ml_log6;
  logic        weight_log6;
  logic [7:0]  highest;
  logic [12:0] literal_total;
  logic [11:0] sequence_total;
  logic        pseudo;
  logic        items_done;
  logic [3:0]  end_reason;
  logic        blk_start;
  logic        tables_cut;

  // Unit results
  logic        huf_build_done;
  logic        huf_enc_done;
  logic        fse_done;
  logic        seq_done;
  logic        weights_bad;
  logic        weight_absent;
  logic        tree_long;
  logic [7:0]  tree_bytes;
  logic        packet_bad;
  logic        lit_no_code;
  logic        seq_no_code;
  logic        counts_bad;
  logic        counts_complete;
  logic [3:0][13:0] stream_bytes;
  logic [12:0] literal_count;
  logic [31:0] literal_crc;
  logic [11:0] sequence_count;
  logic [28:0] match_total;
  logic [12:0] section_bytes;

  // ==========================================================================
  // Item routing
  // ==========================================================================

  logic weight_ready;
  logic count_ready;
  logic seq_ready;
  logic weight_valid;
  logic count_valid;
  logic seq_valid;

  assign weight_valid = (state == FG_RUN) & item_valid & (item_kind == ITEM_WEIGHT);
  assign count_valid  = (state == FG_RUN) & item_valid & (item_kind == ITEM_COUNT);
  assign seq_valid    = (state == FG_RUN) & item_valid & (item_kind == ITEM_SEQ);

  always_comb begin
    item_ready = 1'b0;
    case (state)
      FG_IDLE: item_ready = (item_kind == ITEM_DESC);
      FG_RUN: begin
        case (item_kind)
          ITEM_WEIGHT: item_ready = weight_ready;
          ITEM_COUNT:  item_ready = count_ready;
          ITEM_SEQ:    item_ready = seq_ready;
          ITEM_END:    item_ready = ~items_done;
          default:     item_ready = 1'b0;
        endcase
      end
      default: item_ready = 1'b0;
    endcase
  end

  // ==========================================================================
  // Block control
  // ==========================================================================

  logic       units_done;
  logic [3:0] reason;
  logic       overflow;
  logic [3:0] outcome;

  function automatic logic [3:0] lowest(input logic [3:0] held, input logic [3:0] found);
    if (held == 4'd0)
      return found;
    if (found != 4'd0 && found < held)
      return found;
    return held;
  endfunction

  assign units_done = pseudo
                    | (huf_build_done & huf_enc_done & fse_done & seq_done);
  assign tables_cut = items_done & ~counts_complete;

  always_comb begin
    reason = end_reason;
    if (!pseudo) begin
      reason = lowest(reason, weights_bad ? REASON_WEIGHTS : 4'd0);
      reason = lowest(reason, counts_bad ? REASON_COUNTS : 4'd0);
      reason = lowest(reason, packet_bad ? REASON_LIT_LAST : 4'd0);
      reason = lowest(reason, (lit_no_code || seq_no_code || weight_absent) ? REASON_NO_CODE : 4'd0);
      reason = lowest(reason, tree_long ? REASON_TREE_SIZE : 4'd0);
    end
  end

  always_comb begin
    if (reason != 4'd0)
      outcome = OUTCOME_REJECT;
    else if (overflow)
      outcome = OUTCOME_OVERFLOW;
    else
      outcome = OUTCOME_PASS;
  end

  logic hdr_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= FG_IDLE;
      tag            <= '0;
      last_block     <= 1'b0;
      repeat_flag    <= 1'b0;
      tree_fse       <= 1'b0;
      ll_log6        <= 1'b0;
      ml_log6        <= 1'b0;
      weight_log6    <= 1'b0;
      highest        <= '0;
      literal_total  <= '0;
      sequence_total <= '0;
      pseudo         <= 1'b0;
      items_done     <= 1'b0;
      end_reason     <= '0;
      blk_start      <= 1'b0;
      fill_req       <= 1'b0;
      hdr_start      <= 1'b0;
    end else begin
      blk_start <= 1'b0;
      hdr_start <= 1'b0;
      case (state)
        FG_IDLE: begin
          if (item_valid && item_ready) begin
            pseudo         <= (item_data[63:60] != 4'hB);
            tag            <= item_data[59:52];
            last_block     <= item_data[51];
            repeat_flag    <= item_data[50];
            tree_fse       <= item_data[49];
            ll_log6        <= item_data[48];
            ml_log6        <= item_data[47];
            weight_log6    <= item_data[46];
            highest        <= item_data[45:38];
            literal_total  <= item_data[37:25];
            sequence_total <= item_data[24:13];
            items_done     <= 1'b0;
            end_reason     <= '0;
            fill_req       <= 1'b1;
            state          <= FG_REQUEST;
          end
        end

        FG_REQUEST: begin
          if (fill_grant) begin
            fill_req  <= 1'b0;
            blk_start <= ~pseudo;
            state     <= FG_RUN;
          end
        end

        FG_RUN: begin
          if (item_valid && item_ready && item_kind == ITEM_END) begin
            items_done <= 1'b1;
            end_reason <= item_data[3:0];
          end
          if (items_done && !blk_start && units_done) begin
            hdr_start <= 1'b1;
            state     <= FG_HEADER;
          end
        end

        FG_HEADER: begin
          if (fill_done)
            state <= FG_IDLE;
        end

        default: state <= FG_IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Code tables, one per lane
  // ==========================================================================

  logic [1:0]             code_ce;
  logic [1:0]             code_we;
  logic [1:0][7:0]        code_addr;
  logic [1:0][31:0]       code_wdata;
  logic [LANES-1:0]       lane_ce;
  logic [LANES-1:0][7:0]  lane_addr;
  logic [LANES-1:0][31:0] lane_rdata;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_code_table
    evl_sram_256x32 u_code_table (
      .clk       (clk),
      .rst       (rst),
      .ce        (code_ce[lane % 2] | lane_ce[lane]),
      .we        (code_we[lane % 2]),
      .addr      (code_ce[lane % 2] ? code_addr[lane % 2] : lane_addr[lane]),
      .wdata     (code_wdata[lane % 2]),
      .rdata     (lane_rdata[lane]),
      .bist      (bist),
      .bist_fail (bist_fail_code[lane])
    );
  end

  // ==========================================================================
  // Units
  // ==========================================================================

  logic             weight_table_ready;
  logic             seq_tables_ready;
  logic             desc_valid;
  logic [1:0]       desc_table;
  logic [8:0]       desc_bits;
  logic [3:0]       desc_width;
  logic             desc_end;
  logic             desc_ready_tree;
  logic             desc_ready_seq;
  logic [3:0]       weight_symbol;
  logic [6:0]       weight_prob;
  logic [5:0]       weight_cumul;
  logic [5:0]       ll_symbol;
  logic [6:0]       ll_prob;
  logic [5:0]       ll_cumul;
  logic [5:0]       ml_symbol;
  logic [6:0]       ml_prob;
  logic [5:0]       ml_cumul;
  logic [4:0]       of_symbol;
  logic [6:0]       of_prob;
  logic [5:0]       of_cumul;
  logic [63:0][5:0] ll_states;
  logic [63:0][5:0] ml_states;
  logic [31:0][5:0] of_states;
  logic             weight_state_write;
  logic [5:0]       weight_state_index;
  logic [5:0]       weight_state_position;

  logic                 tree_row_valid;
  logic [7:0]           tree_row_index;
  logic [255:0]         tree_row_data;
  logic                 tree_row_ack;
  logic                 lit_row_valid;
  logic [7:0]           lit_row_index;
  logic [255:0]         lit_row_data;
  logic                 lit_row_ack;
  logic                 seq_row_valid;
  logic [7:0]           seq_row_index;
  logic [255:0]         seq_row_data;
  logic                 seq_row_ack;
  logic                 hdr_row_valid;
  logic [7:0]           hdr_row_index;
  logic [255:0]         hdr_row_data;
  logic                 hdr_row_ack;

  logic                 tree_pk_valid;
  logic [15:0]          tree_pk_bits;
  logic [6:0]           tree_pk_width;
  logic                 tree_pk_align;
  logic                 tree_pk_flush;
  logic                 tree_pk_ready;
  logic                 tree_packer_ack;
  logic                 lit_pk_valid;
  logic [LIT_CHUNK-1:0] lit_pk_bits;
  logic [6:0]           lit_pk_width;
  logic                 lit_pk_flush;
  logic                 lit_pk_ready;
  logic                 tree_phase;
  logic                 packer_valid;
  logic [LIT_CHUNK-1:0] packer_chunk;
  logic [6:0]           packer_width;
  logic                 packer_align;
  logic                 packer_flush;
  logic                 packer_ready;
  logic                 packer_row_valid;
  logic                 packer_row_ack;
  logic [17:0]          packer_bits;
  logic                 packer_piece_done;
  logic                 packer_idle;

  evl_fse_build u_fse_build (
    .clk                   (clk),
    .rst                   (rst),
    .blk_start             (blk_start),
    .ll_log6               (ll_log6),
    .ml_log6               (ml_log6),
    .weight_log6           (weight_log6),
    .tree_fse              (tree_fse),
    .has_sequences         (sequence_total != 12'd0),
    .items_done            (items_done),
    .count_valid           (count_valid),
    .count_data            (item_data),
    .count_ready           (count_ready),
    .counts_complete       (counts_complete),
    .counts_bad            (counts_bad),
    .seq_tables_ready      (seq_tables_ready),
    .weight_table_ready    (weight_table_ready),
    .done                  (fse_done),
    .desc_valid            (desc_valid),
    .desc_table            (desc_table),
    .desc_bits             (desc_bits),
    .desc_width            (desc_width),
    .desc_end              (desc_end),
    .desc_ready            (desc_ready_tree | desc_ready_seq),
    .ll_symbol             (ll_symbol),
    .ll_prob               (ll_prob),
    .ll_cumul              (ll_cumul),
    .ml_symbol             (ml_symbol),
    .ml_prob               (ml_prob),
    .ml_cumul              (ml_cumul),
    .of_symbol             (of_symbol),
    .of_prob               (of_prob),
    .of_cumul              (of_cumul),
    .weight_symbol         (weight_symbol),
    .weight_prob           (weight_prob),
    .weight_cumul          (weight_cumul),
    .ll_states             (ll_states),
    .ml_states             (ml_states),
    .of_states             (of_states),
    .weight_state_write    (weight_state_write),
    .weight_state_index    (weight_state_index),
    .weight_state_position (weight_state_position)
  );

  evl_huf_build u_huf_build (
    .clk                   (clk),
    .rst                   (rst),
    .blk_start             (blk_start),
    .highest               (highest),
    .tree_fse              (tree_fse),
    .weight_log6           (weight_log6),
    .items_done            (items_done),
    .tables_cut            (tables_cut),
    .weight_valid          (weight_valid),
    .weight_data           (item_data),
    .weight_ready          (weight_ready),
    .weights_bad           (weights_bad),
    .weight_absent         (weight_absent),
    .tree_long             (tree_long),
    .tree_bytes            (tree_bytes),
    .done                  (huf_build_done),
    .code_ce               (code_ce),
    .code_we               (code_we),
    .code_addr             (code_addr),
    .code_wdata            (code_wdata),
    .code_rdata            ({lane_rdata[1], lane_rdata[0]}),
    .weight_table_ready    (weight_table_ready),
    .weight_symbol         (weight_symbol),
    .weight_prob           (weight_prob),
    .weight_cumul          (weight_cumul),
    .weight_state_write    (weight_state_write),
    .weight_state_index    (weight_state_index),
    .weight_state_position (weight_state_position),
    .desc_valid            (desc_valid),
    .desc_table            (desc_table),
    .desc_bits             (desc_bits),
    .desc_width            (desc_width),
    .desc_end              (desc_end),
    .desc_ready            (desc_ready_tree),
    .pk_valid              (tree_pk_valid),
    .pk_bits               (tree_pk_bits),
    .pk_width              (tree_pk_width),
    .pk_align              (tree_pk_align),
    .pk_flush              (tree_pk_flush),
    .pk_ready              (tree_pk_ready),
    .packer_row_valid      (packer_row_valid & tree_phase),
    .packer_row_data       (lit_row_data),
    .packer_row_ack        (tree_packer_ack),
    .packer_bits           (packer_bits),
    .packer_idle           (packer_idle),
    .row_valid             (tree_row_valid),
    .row_index             (tree_row_index),
    .row_data              (tree_row_data),
    .row_ack               (tree_row_ack)
  );

  evl_huf_enc #(
    .LANES (LANES)
  ) u_huf_enc (
    .clk           (clk),
    .rst           (rst),
    .blk_start     (blk_start),
    .literal_total (literal_total),
    .highest       (highest),
    .discard       (literal_total < 13'd16),
    .codes_ready   (~tree_phase),
    .lit_valid     (lit_valid & (state == FG_RUN)),
    .lit_data      (lit_data),
    .lit_count     (lit_count),
    .lit_last      (lit_last),
    .lit_bad       (lit_bad),
    .lit_ready     (lit_ready),
    .lane_ce       (lane_ce),
    .lane_addr     (lane_addr),
    .lane_rdata    (lane_rdata),
    .packet_bad    (packet_bad),
    .no_code       (lit_no_code),
    .stream_bytes  (stream_bytes),
    .literal_count (literal_count),
    .literal_crc   (literal_crc),
    .done          (huf_enc_done),
    .pk_valid      (lit_pk_valid),
    .pk_bits       (lit_pk_bits),
    .pk_width      (lit_pk_width),
    .pk_flush      (lit_pk_flush),
    .pk_ready      (lit_pk_ready),
    .row_valid     (lit_row_valid),
    .row_ack       (lit_row_ack),
    .row_index     (lit_row_index),
    .piece_bits    (packer_bits),
    .piece_done    (packer_piece_done & ~tree_phase),
    .packer_idle   (packer_idle)
  );

  evl_seq_enc u_seq_enc (
    .clk              (clk),
    .rst              (rst),
    .blk_start        (blk_start),
    .sequence_total   (sequence_total),
    .ll_log6          (ll_log6),
    .ml_log6          (ml_log6),
    .items_done       (items_done),
    .tables_cut       (tables_cut),
    .seq_valid        (seq_valid),
    .seq_data         (item_data),
    .seq_ready        (seq_ready),
    .seq_tables_ready (seq_tables_ready),
    .desc_valid       (desc_valid),
    .desc_table       (desc_table),
    .desc_bits        (desc_bits),
    .desc_width       (desc_width),
    .desc_end         (desc_end),
    .desc_ready       (desc_ready_seq),
    .ll_symbol        (ll_symbol),
    .ll_prob          (ll_prob),
    .ll_cumul         (ll_cumul),
    .ml_symbol        (ml_symbol),
    .ml_prob          (ml_prob),
    .ml_cumul         (ml_cumul),
    .of_symbol        (of_symbol),
    .of_prob          (of_prob),
    .of_cumul         (of_cumul),
    .ll_states        (ll_states),
    .ml_states        (ml_states),
    .of_states        (of_states),
    .no_code          (seq_no_code),
    .sequence_count   (sequence_count),
    .match_total      (match_total),
    .section_bytes    (section_bytes),
    .done             (seq_done),
    .row_valid        (seq_row_valid),
    .row_index        (seq_row_index),
    .row_data         (seq_row_data),
    .row_ack          (seq_row_ack)
  );

  // ==========================================================================
  // Literal packer, shared with the tree description
  // ==========================================================================

  // The tree is packed first. The lanes wait for huf_build to finish, so
  // the packer and the code tables pass to them together.
  always_ff @(posedge clk) begin
    if (rst || blk_start)
      tree_phase <= 1'b1;
    else if (huf_build_done)
      tree_phase <= 1'b0;
  end

  assign packer_valid  = tree_phase ? tree_pk_valid : lit_pk_valid;
  assign packer_chunk  = tree_phase ? LIT_CHUNK'(tree_pk_bits) : lit_pk_bits;
  assign packer_width  = tree_phase ? tree_pk_width : lit_pk_width;
  assign packer_align  = tree_phase ? tree_pk_align : lit_pk_flush;
  assign packer_flush  = tree_phase ? tree_pk_flush : lit_pk_flush;
  assign tree_pk_ready = tree_phase & packer_ready;
  assign lit_pk_ready  = ~tree_phase & packer_ready;
  assign lit_row_valid = ~tree_phase & packer_row_valid;
  assign packer_row_ack = tree_phase ? tree_packer_ack : lit_row_ack;

  evl_bit_packer #(
    .CHUNK (LIT_CHUNK),
    .WORD  (64)
  ) u_lit_packer (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (packer_valid),
    .in_bits    (packer_chunk),
    .in_width   (packer_width),
    .in_align   (packer_align),
    .in_flush   (packer_flush),
    .in_ready   (packer_ready),
    .row_valid  (packer_row_valid),
    .row_data   (lit_row_data),
    .row_ack    (packer_row_ack),
    .piece_bits (packer_bits),
    .piece_done (packer_piece_done),
    .idle       (packer_idle)
  );

  evl_hdr_write u_hdr_write (
    .clk           (clk),
    .rst           (rst),
    .start         (hdr_start),
    .tag           (pseudo ? 8'd0 : tag),
    .last_block    (last_block & ~pseudo),
    .repeat_flag   (repeat_flag & ~pseudo),
    .outcome       (outcome),
    .reason        (reason),
    .literal_total (literal_total),
    .tree_bytes    (tree_bytes),
    .stream_bytes  (stream_bytes),
    .seq_bytes     (section_bytes),
    .lit_count     (literal_count),
    .lit_crc       (literal_crc),
    .seq_count     (sequence_count),
    .ml_total      (match_total),
    .row_valid     (hdr_row_valid),
    .row_index     (hdr_row_index),
    .row_data      (hdr_row_data),
    .row_ack       (hdr_row_ack),
    .fill_done     (fill_done),
    .fill_desc     (fill_desc)
  );

  // ==========================================================================
  // Row writes
  // ==========================================================================

  // Sequence rows first, then literal, tree and header rows. Stream and
  // sequence rows beyond the block's share are taken and dropped.
  logic [8:0] share_used;
  logic       share_left;
  logic       grant_seq;
  logic       grant_lit;
  logic       grant_tree;
  logic       grant_hdr;

  assign share_left = (share_used < SHARE_ROWS);
  assign grant_seq  = seq_row_valid;
  assign grant_lit  = lit_row_valid & ~grant_seq;
  assign grant_tree = tree_row_valid & ~grant_seq & ~grant_lit;
  assign grant_hdr  = hdr_row_valid & ~grant_seq & ~grant_lit & ~tree_row_valid;

  assign seq_row_ack  = grant_seq;
  assign lit_row_ack  = grant_lit;
  assign tree_row_ack = grant_tree;
  assign hdr_row_ack  = grant_hdr;

  // The buffer registers the write, so the granted row goes to it directly
  always_comb begin
    fill_wr_en   = 1'b0;
    fill_wr_row  = hdr_row_index;
    fill_wr_data = hdr_row_data;
    if (grant_seq) begin
      fill_wr_en   = share_left;
      fill_wr_row  = seq_row_index;
      fill_wr_data = seq_row_data;
    end else if (grant_lit) begin
      fill_wr_en   = share_left;
      fill_wr_row  = lit_row_index;
      fill_wr_data = lit_row_data;
    end else if (grant_tree) begin
      fill_wr_en   = (tree_row_index <= 8'd4);
      fill_wr_row  = tree_row_index;
      fill_wr_data = tree_row_data;
    end else if (grant_hdr) begin
      fill_wr_en   = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      share_used <= '0;
      overflow   <= 1'b0;
    end else begin
      if (blk_start) begin
        share_used <= '0;
        overflow   <= 1'b0;
      end
      if (grant_seq || grant_lit) begin
        if (share_left)
          share_used <= share_used + 9'd1;
        else
          overflow <= 1'b1;
      end
    end
  end

endmodule
