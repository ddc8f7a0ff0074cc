// ============================================================================
// evl_ingress.sv  Input streams, packet parser and block checks
// ============================================================================

module evl_ingress
  import evl_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Literal stream
  input  logic [31:0]  s_axis_lit_tdata,
  input  logic [3:0]   s_axis_lit_tkeep,
  input  logic         s_axis_lit_tlast,
  input  logic         s_axis_lit_tvalid,
  output logic         s_axis_lit_tready,

  // Sequence and configuration stream
  input  logic [63:0]  s_axis_seq_tdata,
  input  logic         s_axis_seq_tlast,
  input  logic         s_axis_seq_tvalid,
  output logic         s_axis_seq_tready,

  // Hold controls
  input  logic         enable,
  input  logic         bist_hold,
  output logic         enable_set,

  // Configuration packets to config
  output logic         cfg_valid,
  output logic [63:0]  cfg_data,
  input  logic         cfg_ready,

  // Block items to the fill group
  output logic         item_valid,
  output logic [2:0]   item_kind,
  output logic [63:0]  item_data,
  input  logic         item_ready,

  // Literal beats to the fill group
  output logic         lit_valid,
  output logic [31:0]  lit_data,
  output logic [2:0]   lit_count,
  output logic         lit_last,
  output logic         lit_bad,
  input  logic         lit_ready,

  // Fill group wake-up
  input  logic         fill_done,
  output logic         fill_wake,
  output logic         ingress_idle
);

  // Item kinds, shared with evl_fill_group
  localparam logic [2:0] ITEM_DESC   = 3'd0;
  localparam logic [2:0] ITEM_WEIGHT = 3'd1;
  localparam logic [2:0] ITEM_COUNT  = 3'd2;
  localparam logic [2:0] ITEM_SEQ    = 3'd3;
  localparam logic [2:0] ITEM_END    = 3'd4;

  localparam logic [3:0] TYPE_BLOCK  = 4'hB;
  localparam logic [3:0] TYPE_CONFIG = 4'hC;

  // The fill clock is started from fill_wake; items are offered only once
  // it has been high for this many cycles, so that the gated registers see
  // every handshake.
  localparam int WAKE_CYCLES = 4;

  // ==========================================================================
  // Sequence stream skid buffer
  // ==========================================================================

  logic        seq_hold;
  logic        seq_start_ok;
  logic        seq_valid;
  logic [63:0] seq_data;
  logic        seq_last;
  logic        seq_pop;
  logic        seq_at_start;
  logic        seq_empty;

  // While held, only a configuration beat waiting at a packet start passes.
  // A configuration packet on its way to config holds the packet starts from
  // the second cycle after its beat, because tready is registered.
  logic [2:0] cfg_pending;
  logic       cfg_start_taken;

  assign cfg_start_taken = s_axis_seq_tvalid & s_axis_seq_tready & seq_at_start
                         & (s_axis_seq_tdata[63:60] == TYPE_CONFIG);

  always_ff @(posedge clk) begin
    if (rst)
      cfg_pending <= '0;
    else
      cfg_pending <= cfg_pending + 3'(cfg_start_taken) - 3'(cfg_valid & cfg_ready);
  end

  assign seq_hold     = ~enable | bist_hold | (cfg_pending != 3'd0);
  assign seq_start_ok = ~seq_hold
                      | (s_axis_seq_tvalid & ~s_axis_seq_tready
                         & (s_axis_seq_tdata[63:60] == TYPE_CONFIG));

  // ENABLE hold time-out
  // Only a configuration packet can set ENABLE again, and none can pass a
  // held start, so a start held by ENABLE alone for 4,096 cycles sets it.
  logic        enable_holds;
  logic [11:0] enable_hold_count;

  assign enable_holds = s_axis_seq_tvalid & ~s_axis_seq_tready & seq_at_start
                      & (s_axis_seq_tdata[63:60] != TYPE_CONFIG)
                      & ~enable & ~bist_hold & (cfg_pending == 3'd0);
  assign enable_set   = enable_holds & (enable_hold_count == 12'hFFF);

  always_ff @(posedge clk) begin
    if (rst)
      enable_hold_count <= '0;
    else if (!enable_holds)
      enable_hold_count <= '0;
    else
      enable_hold_count <= enable_hold_count + 12'd1;
  end

  evl_ingress_skid #(
    .WIDTH (64)
  ) u_seq_skid (
    .clk         (clk),
    .rst         (rst),
    .s_valid     (s_axis_seq_tvalid),
    .s_data      (s_axis_seq_tdata),
    .s_last      (s_axis_seq_tlast),
    .s_ready     (s_axis_seq_tready),
    .start_ok    (seq_start_ok),
    .m_valid     (seq_valid),
    .m_data      (seq_data),
    .m_last      (seq_last),
    .m_ready     (seq_pop),
    .at_start    (seq_at_start),
    .empty       (seq_empty)
  );

  // ==========================================================================
  // Sequence packet parser
  // ==========================================================================

  typedef enum logic [2:0] {
    SEQ_START,
    SEQ_BLOCK,
    SEQ_DISCARD,
    SEQ_END,
    SEQ_SKIP
  } seq_state_t;

  seq_state_t  seq_state;
  logic        item_full;
  logic        item_take;
  logic        item_free;
  logic        cfg_free;
  logic        fill_live;
  logic [2:0]  wake_count;

  logic [12:0] beat_index;
  logic [12:0] beat_total;
  logic [12:0] block_literals;
  logic [4:0]  weight_beats_q;
  logic [4:0]  count_beats_q;
  logic [29:0] ll_sum;
  logic [17:0] block_size;
  logic [18:0] size_next;
  logic [3:0]  reason;

  logic [3:0]  beat_type;
  logic [4:0]  weight_beats;
  logic [4:0]  count_beats;
  logic [12:0] desc_total;
  logic [12:0] desc_lit_count;
  logic        is_last_beat;
  logic [3:0]  seq_reason;
  logic [3:0]  end_reason;

  logic        n_push;
  logic        n_pop;
  logic [12:0] n_fifo [2];
  logic        n_wr_ptr;
  logic        n_rd_ptr;
  logic [1:0]  n_count;
  logic        n_full;

  logic        fwd_item;
  logic [2:0]  fwd_kind;
  logic [63:0] fwd_data;
  logic        cfg_load;

  assign item_take = item_valid & item_ready;
  assign item_free = ~item_full | item_take;
  assign cfg_free  = ~cfg_valid | cfg_ready;
  assign n_full    = (n_count == 2'd2);

  // Descriptor fields
  assign beat_type      = seq_data[63:60];
  assign weight_beats   = 5'(seq_data[45:42]) + 5'd1;
  assign count_beats    = seq_data[49] ? 5'd18 : 5'd16;
  assign desc_lit_count = seq_data[37:25];
  assign desc_total     = 13'd1 + 13'(weight_beats) + 13'(count_beats)
                        + 13'(seq_data[24:13]);
  assign is_last_beat   = (beat_index == beat_total - 13'd1);

  // Lowest reason wins
  function automatic logic [3:0] lowest(input logic [3:0] held,
                                        input logic [3:0] found);
    if (held == 4'd0)
      return found;
    if (found != 4'd0 && found < held)
      return found;
    return held;
  endfunction

  // Sequence checks
  assign seq_reason = (fwd_kind == ITEM_SEQ
                       && (seq_data[46:30] < 17'd3 || seq_data[29:0] == 30'd0))
                    ? REASON_MATCH : 4'd0;

  // Decoded block size, saturating at all ones
  assign size_next = 19'(block_size) + 19'(seq_data[46:30]);

  assign end_reason = lowest(reason, (ll_sum > 30'(block_literals) || block_size > 18'd131072)
                                     ? REASON_LL_SUM : 4'd0);

  // Parser actions
  always_comb begin
    seq_pop  = 1'b0;
    fwd_item = 1'b0;
    fwd_kind = ITEM_DESC;
    fwd_data = seq_data;
    cfg_load = 1'b0;
    n_push   = 1'b0;
    case (seq_state)
      SEQ_START: begin
        if (seq_valid) begin
          if (beat_type == TYPE_CONFIG) begin
            if (cfg_free) begin
              seq_pop  = 1'b1;
              cfg_load = 1'b1;
            end
          end else if (beat_type == TYPE_BLOCK) begin
            if (item_free && !n_full) begin
              seq_pop  = 1'b1;
              fwd_item = 1'b1;
              n_push   = (desc_lit_count != 13'd0);
            end
          end else if (item_free) begin
            seq_pop  = 1'b1;
            fwd_item = 1'b1;
            fwd_data = {beat_type, 60'd0};
          end
        end
      end
      SEQ_BLOCK: begin
        if (seq_valid && item_free) begin
          seq_pop  = 1'b1;
          fwd_item = 1'b1;
          if (beat_index <= 13'(weight_beats_q))
            fwd_kind = ITEM_WEIGHT;
          else if (beat_index <= 13'(weight_beats_q) + 13'(count_beats_q))
            fwd_kind = ITEM_COUNT;
          else
            fwd_kind = ITEM_SEQ;
        end
      end
      SEQ_DISCARD, SEQ_SKIP: begin
        seq_pop = seq_valid;
      end
      SEQ_END: begin
        if (item_free) begin
          fwd_item = 1'b1;
          fwd_kind = ITEM_END;
          fwd_data = {60'd0, end_reason};
        end
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_state      <= SEQ_START;
      beat_index     <= '0;
      beat_total     <= '0;
      block_literals    <= '0;
      weight_beats_q <= '0;
      count_beats_q  <= '0;
      ll_sum         <= '0;
      block_size     <= '0;
      reason         <= '0;
    end else begin
      case (seq_state)
        SEQ_START: begin
          if (seq_pop) begin
            beat_index <= 13'd1;
            ll_sum     <= '0;
            block_size <= 18'(desc_lit_count);
            if (beat_type == TYPE_CONFIG) begin
              if (!seq_last)
                seq_state <= SEQ_SKIP;
            end else if (beat_type == TYPE_BLOCK) begin
              beat_total     <= desc_total;
              block_literals    <= desc_lit_count;
              weight_beats_q <= weight_beats;
              count_beats_q  <= count_beats;
                      reason         <= (desc_lit_count < 13'd16) ? REASON_LITERALS : 4'd0;
              if (seq_last) begin
                reason    <= lowest((desc_lit_count < 13'd16) ? REASON_LITERALS : 4'd0,
                                    REASON_SEQ_LAST);
                seq_state <= SEQ_END;
              end else begin
                seq_state <= SEQ_BLOCK;
              end
            end else begin
              block_literals <= '0;
              reason      <= REASON_TYPE;
              if (seq_last)
                seq_state <= SEQ_END;
              else
                seq_state <= SEQ_DISCARD;
            end
          end
        end
        SEQ_BLOCK: begin
          if (seq_pop) begin
            beat_index <= beat_index + 13'd1;
            if (fwd_kind == ITEM_SEQ) begin
              ll_sum     <= ll_sum + 30'(seq_data[63:47]);
              block_size <= size_next[18] ? '1 : size_next[17:0];
            end
            reason <= lowest(reason, seq_reason);
            if (seq_last) begin
              if (!is_last_beat)
                reason <= lowest(lowest(reason, seq_reason), REASON_SEQ_LAST);
              seq_state <= SEQ_END;
            end else if (is_last_beat) begin
              reason    <= lowest(lowest(reason, seq_reason), REASON_SEQ_LAST);
              seq_state <= SEQ_DISCARD;
            end
          end
        end
        SEQ_DISCARD: begin
          if (seq_pop && seq_last)
            seq_state <= SEQ_END;
        end
        SEQ_SKIP: begin
          if (seq_pop && seq_last)
            seq_state <= SEQ_START;
        end
        SEQ_END: begin
          if (fwd_item)
            seq_state <= SEQ_START;
        end
        default: seq_state <= SEQ_START;
      endcase
    end
  end

  // Item register towards the fill group
  always_ff @(posedge clk) begin
    if (rst) begin
      item_full <= 1'b0;
      item_kind <= ITEM_DESC;
      item_data <= '0;
    end else begin
      if (fwd_item) begin
        item_full <= 1'b1;
        item_kind <= fwd_kind;
        item_data <= fwd_data;
      end else if (item_take) begin
        item_full <= 1'b0;
      end
    end
  end

  assign item_valid = item_full & fill_live;

  // Configuration register towards config
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid <= 1'b0;
      cfg_data  <= '0;
    end else begin
      if (cfg_load) begin
        cfg_valid <= 1'b1;
        cfg_data  <= seq_data;
      end else if (cfg_ready) begin
        cfg_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Blocks in flight and fill wake-up
  // ==========================================================================

  logic [2:0] blocks_open;
  logic       desc_taken;

  assign desc_taken = fwd_item && (fwd_kind == ITEM_DESC);

  always_ff @(posedge clk) begin
    if (rst)
      blocks_open <= '0;
    else
      blocks_open <= blocks_open + 3'(desc_taken) - 3'(fill_done);
  end

  assign fill_wake = (blocks_open != 3'd0);

  always_ff @(posedge clk) begin
    if (rst)
      wake_count <= '0;
    else if (!fill_wake)
      wake_count <= '0;
    else if (wake_count != 3'(WAKE_CYCLES))
      wake_count <= wake_count + 3'd1;
  end

  assign fill_live = (wake_count == 3'(WAKE_CYCLES));

  // ==========================================================================
  // Literal counts of accepted blocks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (n_push)
      n_fifo[n_wr_ptr] <= desc_lit_count;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      n_wr_ptr <= 1'b0;
      n_rd_ptr <= 1'b0;
      n_count  <= '0;
    end else begin
      if (n_push)
        n_wr_ptr <= ~n_wr_ptr;
      if (n_pop)
        n_rd_ptr <= ~n_rd_ptr;
      n_count <= n_count + 2'(n_push) - 2'(n_pop);
    end
  end

  // Pin-side credits: one literal packet start for each accepted count
  logic        lsk_valid;
  logic [35:0] lsk_data;
  logic        lsk_last;
  logic        lsk_pop;
  logic        lit_at_start;
  logic        lit_empty;

  logic [1:0] lit_credits;
  logic       lit_start_taken;
  logic [1:0] next_credits;
  logic       lit_start_ok;

  assign lit_start_taken = s_axis_lit_tvalid & s_axis_lit_tready & lit_at_start;
  assign next_credits = lit_credits + 2'(n_push) - 2'(lit_start_taken);
  assign lit_start_ok = (next_credits != 2'd0);

  always_ff @(posedge clk) begin
    if (rst)
      lit_credits <= '0;
    else
      lit_credits <= next_credits;
  end

  // ==========================================================================
  // Literal stream skid buffer and parser
  // ==========================================================================

  evl_ingress_skid #(
    .WIDTH (36)
  ) u_lit_skid (
    .clk         (clk),
    .rst         (rst),
    .s_valid     (s_axis_lit_tvalid),
    .s_data      ({s_axis_lit_tkeep, s_axis_lit_tdata}),
    .s_last      (s_axis_lit_tlast),
    .s_ready     (s_axis_lit_tready),
    .start_ok    (lit_start_ok),
    .m_valid     (lsk_valid),
    .m_data      (lsk_data),
    .m_last      (lsk_last),
    .m_ready     (lsk_pop),
    .at_start    (lit_at_start),
    .empty       (lit_empty)
  );

  typedef enum logic [1:0] {
    LIT_START,
    LIT_PACKET,
    LIT_DISCARD
  } lit_state_t;

  lit_state_t  lit_state;
  logic [10:0] lit_beat;
  logic [10:0] lit_beats;
  logic [1:0]  lit_tail;
  logic        lit_bad_q;
  logic        lit_full;
  logic        lit_take;
  logic        lit_free;
  logic [12:0] head_count;
  logic        lit_final;
  logic [3:0]  keep_expected;
  logic        beat_bad;

  assign lit_take   = lit_valid & lit_ready;
  assign lit_free   = ~lit_full | lit_take;
  assign head_count = n_fifo[n_rd_ptr];

  assign lit_final = (lit_beat == lit_beats - 11'd1);

  always_comb begin
    keep_expected = 4'b1111;
    if (lit_final) begin
      case (lit_tail)
        2'd1:    keep_expected = 4'b0001;
        2'd2:    keep_expected = 4'b0011;
        2'd3:    keep_expected = 4'b0111;
        default: keep_expected = 4'b1111;
      endcase
    end
  end

  assign beat_bad = (lsk_data[35:32] != keep_expected) | (lsk_last != lit_final);

  always_comb begin
    lsk_pop = 1'b0;
    n_pop   = 1'b0;
    case (lit_state)
      LIT_PACKET: begin
        lsk_pop = lsk_valid & lit_free;
        n_pop   = lsk_pop & (lit_final | lsk_last);
      end
      LIT_DISCARD: lsk_pop = lsk_valid;
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lit_state <= LIT_START;
      lit_beat  <= '0;
      lit_beats <= '0;
      lit_tail  <= '0;
      lit_bad_q <= 1'b0;
    end else begin
      case (lit_state)
        LIT_START: begin
          if (n_count != 2'd0) begin
            lit_beat  <= '0;
            lit_beats <= 11'((14'(head_count) + 14'd3) >> 2);
            lit_tail  <= head_count[1:0];
            lit_bad_q <= 1'b0;
            lit_state <= LIT_PACKET;
          end
        end
        LIT_PACKET: begin
          if (lsk_pop) begin
            lit_beat  <= lit_beat + 11'd1;
            lit_bad_q <= lit_bad_q | beat_bad;
            if (lsk_last)
              lit_state <= LIT_START;
            else if (lit_final)
              lit_state <= LIT_DISCARD;
          end
        end
        LIT_DISCARD: begin
          if (lsk_pop && lsk_last)
            lit_state <= LIT_START;
        end
        default: lit_state <= LIT_START;
      endcase
    end
  end

  // Literal item register
  always_ff @(posedge clk) begin
    if (rst) begin
      lit_full  <= 1'b0;
      lit_data  <= '0;
      lit_count <= '0;
      lit_last  <= 1'b0;
      lit_bad   <= 1'b0;
    end else begin
      if (lit_state == LIT_PACKET && lsk_pop) begin
        lit_full  <= 1'b1;
        lit_data  <= lsk_data[31:0];
        lit_count <= (lit_final && lit_tail != 2'd0) ? {1'b0, lit_tail} : 3'd4;
        lit_last  <= lit_final | lsk_last;
        lit_bad   <= lit_bad_q | beat_bad;
      end else if (lit_take) begin
        lit_full <= 1'b0;
      end
    end
  end

  assign lit_valid = lit_full & fill_live;

  // ==========================================================================
  // Idle
  // ==========================================================================

  assign ingress_idle = seq_at_start & seq_empty & (seq_state == SEQ_START)
                      & ~item_full & ~cfg_valid
                      & lit_at_start & lit_empty & (lit_state == LIT_START)
                      & ~lit_full & (n_count == 2'd0) & (lit_credits == 2'd0)
                      & ~fill_wake;

endmodule
