// ============================================================================
// evl_fse_build.sv  FSE encoding tables and table descriptions
// ============================================================================

module evl_fse_build (
  input  logic              clk,
  input  logic              rst,

  // Block control
  input  logic              blk_start,
  input  logic              ll_log6,
  input  logic              ml_log6,
  input  logic              weight_log6,
  input  logic              tree_fse,
  input  logic              has_sequences,
  input  logic              items_done,

  // Normalized-count beats
  input  logic              count_valid,
  input  logic [63:0]       count_data,
  output logic              count_ready,

  // Progress and checks
  output logic              counts_complete,
  output logic              counts_bad,
  output logic              seq_tables_ready,
  output logic              weight_table_ready,
  output logic              done,

  // Table descriptions, one chunk per symbol
  output logic              desc_valid,
  output logic [1:0]        desc_table,
  output logic [8:0]        desc_bits,
  output logic [3:0]        desc_width,
  output logic              desc_end,
  input  logic              desc_ready,

  // Symbol lookups for the encoders
  input  logic [5:0]        ll_symbol,
  output logic [6:0]        ll_prob,
  output logic [5:0]        ll_cumul,
  input  logic [5:0]        ml_symbol,
  output logic [6:0]        ml_prob,
  output logic [5:0]        ml_cumul,
  input  logic [4:0]        of_symbol,
  output logic [6:0]        of_prob,
  output logic [5:0]        of_cumul,
  input  logic [3:0]        weight_symbol,
  output logic [6:0]        weight_prob,
  output logic [5:0]        weight_cumul,

  // State tables, position of each state in symbol order. The weight
  // table is written out one entry at a time.
  output logic [63:0][5:0]  ll_states,
  output logic [63:0][5:0]  ml_states,
  output logic [31:0][5:0]  of_states,
  output logic              weight_state_write,
  output logic [5:0]        weight_state_index,
  output logic [5:0]        weight_state_position
);

  // Tables, in count-beat order
  localparam logic [1:0] TABLE_LL     = 2'd0;
  localparam logic [1:0] TABLE_ML     = 2'd1;
  localparam logic [1:0] TABLE_OF     = 2'd2;
  localparam logic [1:0] TABLE_WEIGHT = 2'd3;

  localparam int LL_SYMBOLS     = 36;
  localparam int ML_SYMBOLS     = 53;
  localparam int OF_SYMBOLS     = 32;
  localparam int WEIGHT_SYMBOLS = 12;

  logic [4:0] beat;
  logic       weight_log6_q;
  logic       ll_log6_q;
  logic       ml_log6_q;
  logic       tree_fse_q;
  logic       seq_q;
  logic       active;
  logic [3:0] table_done;

  function automatic logic [6:0] table_symbols(input logic [1:0] index);
    case (index)
      TABLE_LL: return 7'(LL_SYMBOLS);
      TABLE_ML: return 7'(ML_SYMBOLS);
      TABLE_OF: return 7'(OF_SYMBOLS);
      default:  return 7'(WEIGHT_SYMBOLS);
    endcase
  endfunction

  function automatic logic [2:0] table_log(input logic [1:0] index, input logic ll6,
                                           input logic ml6, input logic w6);
    case (index)
      TABLE_LL: return ll6 ? 3'd6 : 3'd5;
      TABLE_ML: return ml6 ? 3'd6 : 3'd5;
      TABLE_OF: return 3'd5;
      default:  return w6 ? 3'd6 : 3'd5;
    endcase
  endfunction

  // Probability of a count, -1 standing for one state
  function automatic logic [6:0] magnitude(input logic [7:0] value);
    if (value == 8'hFF)
      return 7'd1;
    if (value[7])
      return 7'd0;
    return value[6:0];
  endfunction

  // ==========================================================================
  // Count beats and checks
  // ==========================================================================

  logic [1:0]       beat_table;
  logic [2:0]       beat_first;
  logic             beat_final;
  logic [7:0][6:0]  beat_magnitude;
  logic [3:0]       beat_low;
  logic             beat_range_bad;
  logic             beat_fill_bad;
  logic [7:0]       beat_mark;
  logic [9:0]       table_sum;
  logic [6:0]       low_count [4];
  logic [6:0]       table_size;
  logic             count_take;
  logic             table_checked;
  logic             beat_bad;
  logic             slots_bad;
  logic [4:0]       beats_summed;

  assign count_ready = active & (beat < (tree_fse_q ? 5'd18 : 5'd16));
  assign count_take  = count_valid & count_ready;

  always_comb begin
    if (beat < 5'd5) begin
      beat_table = TABLE_LL;
      beat_first = 3'(beat);
      beat_final = (beat == 5'd4);
    end else if (beat < 5'd12) begin
      beat_table = TABLE_ML;
      beat_first = 3'(beat - 5'd5);
      beat_final = (beat == 5'd11);
    end else if (beat < 5'd16) begin
      beat_table = TABLE_OF;
      beat_first = 3'(beat - 5'd12);
      beat_final = (beat == 5'd15);
    end else begin
      beat_table = TABLE_WEIGHT;
      beat_first = 3'(beat - 5'd16);
      beat_final = (beat == 5'd17);
    end
  end

  assign table_checked = (beat_table == TABLE_WEIGHT) | seq_q;
  assign beat_bad      = (beat_range_bad | beat_fill_bad) & table_checked;
  assign table_size    = 7'd1 << table_log(beat_table, ll_log6_q, ml_log6_q, weight_log6_q);

  // Slot checks and magnitudes
  always_comb begin
    beat_low       = '0;
    beat_range_bad = 1'b0;
    beat_fill_bad  = 1'b0;
    for (int k = 0; k < 8; k++) begin
      beat_magnitude[k] = '0;
      if (7'({beat_first, 3'(k)}) < table_symbols(beat_table)) begin
        beat_magnitude[k] = magnitude(count_data[8*k +: 8]);
        if (count_data[8*k +: 8] == 8'hFF)
          beat_low = beat_low + 4'd1;
        if ($signed(count_data[8*k +: 8]) < -8'sd1 || $signed(count_data[8*k +: 8]) > 8'sd64)
          beat_range_bad = 1'b1;
        if (beat_table == TABLE_WEIGHT && count_data[8*k +: 8] == 8'(table_size))
          beat_fill_bad = 1'b1;
      end
      beat_mark[k] = (count_data[8*k +: 8] == 8'hFF) | (count_data[8*k +: 8] == 8'd64);
    end
  end

  // A count beat is checked in the cycle it is taken, summed within itself
  // in the next and added to the table sum in the third, so that the
  // decode, the prefix sums and the running sums each have a cycle.
  logic             held_valid;
  logic [1:0]       held_table;
  logic [2:0]       held_first;
  logic             held_final;
  logic             held_checked;
  logic [7:0][6:0]  held_magnitude;
  logic [7:0]       held_mark;
  logic [3:0]       held_low;

  always_ff @(posedge clk) begin
    if (rst || blk_start)
      held_valid <= 1'b0;
    else
      held_valid <= count_take;
  end

  always_ff @(posedge clk) begin
    if (count_take) begin
      held_table     <= beat_table;
      held_first     <= beat_first;
      held_final     <= beat_final;
      held_checked   <= table_checked;
      held_magnitude <= beat_magnitude;
      held_mark      <= beat_mark;
      held_low       <= beat_low;
    end
  end

  // Prefix sums in three levels
  logic [7:0][9:0]  prefix;

  always_comb begin
    for (int k = 0; k < 8; k++)
      prefix[k] = 10'(held_magnitude[k]);
    for (int level = 0; level < 3; level++)
      for (int k = 0; k < 8; k++)
        if (k & (1 << level))
          prefix[k] = prefix[k] + prefix[((k >> level) << level) - 1];
  end

  logic             partial_valid;
  logic [1:0]       partial_table;
  logic [2:0]       partial_first;
  logic             partial_final;
  logic             partial_checked;
  logic [7:0][9:0]  partial_prefix;
  logic [7:0]       partial_mark;
  logic [3:0]       partial_low;
  logic [6:0]       partial_size;

  always_ff @(posedge clk) begin
    if (rst || blk_start)
      partial_valid <= 1'b0;
    else
      partial_valid <= held_valid;
  end

  always_ff @(posedge clk) begin
    if (held_valid) begin
      partial_table   <= held_table;
      partial_first   <= held_first;
      partial_final   <= held_final;
      partial_checked <= held_checked;
      partial_prefix  <= prefix;
      partial_mark    <= held_mark;
      partial_low     <= held_low;
    end
  end

  assign partial_size = 7'd1 << table_log(partial_table, ll_log6_q, ml_log6_q, weight_log6_q);

  logic [7:0][5:0]  beat_running;
  logic [9:0]       table_total;

  always_comb begin
    for (int k = 0; k < 8; k++)
      beat_running[k] = 6'(table_sum) + 6'(partial_prefix[k]);
    table_total = table_sum + partial_prefix[7];
  end

  // Running sums: each symbol keeps the states of itself and every symbol
  // below, modulo 64. A mark tells a count of -1 (one state) and a count of
  // 64 (no change modulo 64) from the counts 1 and 0.
  logic [5:0] ll_running     [LL_SYMBOLS];
  logic [5:0] ml_running     [ML_SYMBOLS];
  logic [5:0] of_running     [OF_SYMBOLS];
  logic [5:0] weight_running [WEIGHT_SYMBOLS];
  logic       ll_mark        [LL_SYMBOLS];
  logic       ml_mark        [ML_SYMBOLS];
  logic       of_mark        [OF_SYMBOLS];
  logic       weight_mark    [WEIGHT_SYMBOLS];

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      for (int i = 0; i < LL_SYMBOLS; i++)
        if (partial_table == TABLE_LL && partial_first == 3'(i / 8)) begin
          ll_running[i] <= beat_running[i % 8];
          ll_mark[i]    <= partial_mark[i % 8];
        end
      for (int i = 0; i < ML_SYMBOLS; i++)
        if (partial_table == TABLE_ML && partial_first == 3'(i / 8)) begin
          ml_running[i] <= beat_running[i % 8];
          ml_mark[i]    <= partial_mark[i % 8];
        end
      for (int i = 0; i < OF_SYMBOLS; i++)
        if (partial_table == TABLE_OF && partial_first == 3'(i / 8)) begin
          of_running[i] <= beat_running[i % 8];
          of_mark[i]    <= partial_mark[i % 8];
        end
      for (int i = 0; i < WEIGHT_SYMBOLS; i++)
        if (partial_table == TABLE_WEIGHT && partial_first == 3'(i / 8)) begin
          weight_running[i] <= beat_running[i % 8];
          weight_mark[i]    <= partial_mark[i % 8];
        end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active        <= 1'b0;
      beat          <= '0;
      beats_summed  <= '0;
      table_sum     <= '0;
      slots_bad     <= 1'b0;
      counts_bad    <= 1'b0;
      ll_log6_q     <= 1'b0;
      ml_log6_q     <= 1'b0;
      weight_log6_q <= 1'b0;
      tree_fse_q    <= 1'b0;
      seq_q         <= 1'b0;
      for (int t = 0; t < 4; t++)
        low_count[t] <= '0;
    end else begin
      if (blk_start) begin
        active        <= 1'b1;
        beat          <= '0;
        beats_summed  <= '0;
        table_sum     <= '0;
        slots_bad     <= 1'b0;
        counts_bad    <= 1'b0;
        ll_log6_q     <= ll_log6;
        ml_log6_q     <= ml_log6;
        weight_log6_q <= weight_log6;
        tree_fse_q    <= tree_fse;
        seq_q         <= has_sequences;
        for (int t = 0; t < 4; t++)
          low_count[t] <= '0;
      end

      // Tables of a block without sequences are sent but not checked. A bad
      // slot is held until its table's last beat, so that a table cut short
      // by tlast is not judged.
      if (count_take) begin
        beat <= beat + 5'd1;
        if (beat_final) begin
          slots_bad <= 1'b0;
          if (slots_bad || beat_bad)
            counts_bad <= 1'b1;
        end else if (beat_bad) begin
          slots_bad <= 1'b1;
        end
      end

      if (partial_valid) begin
        beats_summed <= beats_summed + 5'd1;
        low_count[partial_table] <= low_count[partial_table] + 7'(partial_low);
        if (partial_final) begin
          table_sum <= '0;
          if (table_total != 10'(partial_size) && partial_checked)
            counts_bad <= 1'b1;
        end else begin
          table_sum <= table_total;
        end
      end
    end
  end

  assign counts_complete = active & (beat == (tree_fse_q ? 5'd18 : 5'd16));

  // Counts that stop early leave the tables unbuilt
  logic cut;
  assign cut = active & items_done & ~counts_complete;

  function automatic logic table_in(input logic [1:0] index, input logic [4:0] beats);
    case (index)
      TABLE_LL: return beats >= 5'd5;
      TABLE_ML: return beats >= 5'd12;
      TABLE_OF: return beats >= 5'd16;
      default:  return beats >= 5'd18;
    endcase
  endfunction

  // ==========================================================================
  // Symbol lookups
  // ==========================================================================

  // Every port is shared between the build, which reads its table in symbol
  // order, and the encoder that uses the table once it is built.
  logic [1:0]  build_table;
  logic        building;
  logic [5:0]  cursor;
  logic [3:0]  build_port;

  logic [5:0]  ll_index;
  logic [5:0]  ml_index;
  logic [4:0]  of_index;
  logic [3:0]  weight_index;
  logic        ll_negative_out;
  logic        ml_negative_out;
  logic        of_negative_out;
  logic        weight_negative_out;

  // The port selects are registered, one bit per table, because decoding
  // them from the build state set the depth of every lookup.
  assign ll_index     = build_port[TABLE_LL] ? cursor : ll_symbol;
  assign ml_index     = build_port[TABLE_ML] ? cursor : ml_symbol;
  assign of_index     = build_port[TABLE_OF] ? 5'(cursor) : of_symbol;
  assign weight_index = build_port[TABLE_WEIGHT] ? 4'(cursor) : weight_symbol;

  function automatic logic [6:0] probability(input logic [5:0] running, input logic [5:0] below,
                                             input logic mark);
    logic [5:0] difference;
    difference = running - below;
    if (mark && difference == 6'd0)
      return 7'd64;
    return {1'b0, difference};
  endfunction

  always_comb begin
    logic [5:0] below;

    below = (ll_index == '0) ? 6'd0 : ll_running[ll_index - 6'd1];
    ll_cumul            = below;
    ll_prob             = probability(ll_running[ll_index], below, ll_mark[ll_index]);
    ll_negative_out     = ll_mark[ll_index] & (ll_prob == 7'd1);

    below = (ml_index == '0) ? 6'd0 : ml_running[ml_index - 6'd1];
    ml_cumul            = below;
    ml_prob             = probability(ml_running[ml_index], below, ml_mark[ml_index]);
    ml_negative_out     = ml_mark[ml_index] & (ml_prob == 7'd1);

    below = (of_index == '0) ? 6'd0 : of_running[of_index - 5'd1];
    of_cumul            = below;
    of_prob             = probability(of_running[of_index], below, of_mark[of_index]);
    of_negative_out     = of_mark[of_index] & (of_prob == 7'd1);

    below = (weight_index == '0) ? 6'd0 : weight_running[weight_index - 4'd1];
    weight_cumul        = below;
    weight_prob         = probability(weight_running[weight_index], below, weight_mark[weight_index]);
    weight_negative_out = weight_mark[weight_index] & (weight_prob == 7'd1);
  end

  // ==========================================================================
  // Build control
  // ==========================================================================

  // The tables are built in description order, one at a time. Each symbol
  // is read once and held in the symbol stage, where the spread walk and the
  // description work on it side by side.

  typedef enum logic [1:0] {
    BUILD_IDLE,
    BUILD_HEADER,
    BUILD_SYMBOLS,
    BUILD_FINISHED
  } build_state_t;

  build_state_t build_state;
  logic [1:0]   build_index;
  logic [2:0]   build_log;
  logic [6:0]   build_size;
  logic [6:0]   build_symbols;

  // Description order: literal lengths, offsets, match lengths, weights
  function automatic logic [1:0] desc_table_of(input logic [1:0] index);
    case (index)
      2'd0:    return TABLE_LL;
      2'd1:    return TABLE_OF;
      2'd2:    return TABLE_ML;
      default: return TABLE_WEIGHT;
    endcase
  endfunction

  function automatic logic table_wanted(input logic [1:0] index, input logic seq,
                                        input logic fse);
    if (index == TABLE_WEIGHT)
      return fse;
    return seq;
  endfunction

  assign build_table   = desc_table_of(build_index);
  assign build_log     = table_log(build_table, ll_log6_q, ml_log6_q, weight_log6_q);
  assign build_size    = 7'd1 << build_log;
  assign building      = (build_state == BUILD_SYMBOLS);
  assign build_symbols = table_symbols(build_table);

  // Symbol read at the cursor
  logic [6:0]  read_prob;
  logic        read_negative;

  always_comb begin
    case (build_table)
      TABLE_LL: begin
        read_prob     = ll_prob;
        read_negative = ll_negative_out;
      end
      TABLE_ML: begin
        read_prob     = ml_prob;
        read_negative = ml_negative_out;
      end
      TABLE_OF: begin
        read_prob     = of_prob;
        read_negative = of_negative_out;
      end
      default: begin
        read_prob     = weight_prob;
        read_negative = weight_negative_out;
      end
    endcase
  end

  // Symbol stage
  logic        stage_walk;
  logic        stage_desc;
  logic [5:0]  stage_symbol;
  logic [6:0]  stage_prob;
  logic        stage_negative;
  logic        walk_closing;
  logic        desc_closing;
  logic        stage_free;
  logic        stage_load;
  logic        sort_free;

  assign stage_free = (~stage_walk | walk_closing) & (~stage_desc | desc_closing);
  assign stage_load = building & stage_free & (7'(cursor) != build_symbols);

  // ==========================================================================
  // Spread walk
  // ==========================================================================

  // The walk visits the positions in spread order and collects the states
  // of one symbol into a vector, which the sort stage turns into the state
  // table entries in position order.

  logic [6:0]  walk_left;
  logic [5:0]  walk_position;
  logic [6:0]  walk_steps;
  logic [5:0]  walk_low;
  logic [63:0] walk_vector;
  logic        walk_placing;
  logic [5:0]  walk_mask;
  logic [5:0]  walk_stride;
  logic [6:0]  walk_high;
  logic        walk_hand;
  logic [63:0] hand_vector;
  logic        sort_take;

  assign walk_mask   = 6'(build_size - 7'd1);
  assign walk_stride = 6'((build_size >> 1) + (build_size >> 3) + 7'd3);
  assign walk_high   = build_size - 7'd1 - low_count[build_table];

  always_comb begin
    walk_hand   = 1'b0;
    hand_vector = walk_vector;
    if (stage_walk && walk_placing) begin
      if (walk_left == 7'd0 || walk_steps == build_size) begin
        walk_hand = 1'b1;
      end else if (walk_left == 7'd1 && 7'(walk_position) <= walk_high) begin
        walk_hand   = 1'b1;
        hand_vector = walk_vector | (64'd1 << walk_position);
      end
    end else if (stage_walk && stage_negative) begin
      walk_hand   = 1'b1;
      hand_vector = 64'd1 << 6'(build_size - 7'd1 - 7'(walk_low));
    end
  end

  assign sort_take    = walk_hand & sort_free;
  assign walk_closing = stage_walk & (~walk_hand | sort_free)
                      & ~(walk_placing & ~walk_hand);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_walk <= 1'b0;
    end else if (blk_start || cut) begin
      stage_walk <= 1'b0;
    end else begin
      if (walk_closing)
        stage_walk <= 1'b0;
      if (stage_load)
        stage_walk <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (build_state == BUILD_HEADER) begin
      walk_position <= '0;
      walk_steps    <= '0;
      walk_low      <= '0;
    end

    if (stage_walk) begin
      if (walk_placing) begin
        if (walk_hand) begin
          if (sort_free && walk_left != 7'd0 && walk_steps != build_size) begin
            walk_position <= (walk_position + walk_stride) & walk_mask;
            walk_steps    <= walk_steps + 7'd1;
          end
        end else begin
          if (7'(walk_position) <= walk_high) begin
            walk_vector[walk_position] <= 1'b1;
            walk_left <= walk_left - 7'd1;
          end
          walk_position <= (walk_position + walk_stride) & walk_mask;
          walk_steps    <= walk_steps + 7'd1;
        end
      end else if (stage_negative && sort_free) begin
        walk_low <= walk_low + 6'd1;
      end
    end

    if (stage_load) begin
      stage_symbol   <= cursor;
      stage_prob     <= read_prob;
      stage_negative <= read_negative;
      walk_left      <= read_prob;
      walk_vector    <= '0;
      walk_placing   <= ~read_negative && read_prob != 7'd0 && read_prob <= 7'd64;
    end
  end

  // ==========================================================================
  // Sort: state table entries in position order
  // ==========================================================================

  logic        sort_busy;
  logic [63:0] sort_vector;
  logic [1:0]  sort_table;
  logic [6:0]  sort_pointer;
  logic [63:0] sort_lowest;
  logic [63:0] sort_below;
  logic [5:0]  sort_position;
  logic [63:0] sort_rest;

  logic [5:0]  ll_memory     [64];
  logic [5:0]  ml_memory     [64];
  logic [4:0]  of_memory     [32];

  assign sort_free = ~sort_busy;

  // Lowest set bit through a prefix OR, to keep the depth logarithmic
  always_comb begin
    sort_below = sort_vector;
    for (int k = 0; k < 6; k++)
      sort_below = sort_below | (sort_below << (1 << k));
    sort_lowest = sort_vector & ~(sort_below << 1);
    sort_position = '0;
    for (int i = 0; i < 64; i++)
      if (sort_lowest[i])
        sort_position = sort_position | 6'(i);
  end

  assign sort_rest = sort_vector & ~sort_lowest;

  always_ff @(posedge clk) begin
    if (rst) begin
      sort_busy <= 1'b0;
    end else if (sort_take) begin
      sort_busy <= (hand_vector != 64'd0);
    end else if (sort_busy && sort_rest == 64'd0) begin
      sort_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (build_state == BUILD_HEADER)
      sort_pointer <= '0;
    if (sort_take) begin
      sort_vector <= hand_vector;
      sort_table  <= build_table;
    end else if (sort_busy) begin
      sort_vector  <= sort_rest;
      sort_pointer <= sort_pointer + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (sort_busy && !sort_pointer[6]) begin
      case (sort_table)
        TABLE_LL: ll_memory[sort_pointer[5:0]] <= sort_position;
        TABLE_ML: ml_memory[sort_pointer[5:0]] <= sort_position;
        TABLE_OF: if (!sort_pointer[5]) of_memory[sort_pointer[4:0]] <= sort_position[4:0];
        default: ;
      endcase
    end
  end

  assign weight_state_write    = sort_busy & ~sort_pointer[6] & (sort_table == TABLE_WEIGHT);
  assign weight_state_index    = sort_pointer[5:0];
  assign weight_state_position = sort_position;

  assign seq_tables_ready   = active & (table_done[2:0] == 3'b111);
  assign weight_table_ready = active & table_done[3];

  // ==========================================================================
  // Table descriptions
  // ==========================================================================

  logic        desc_open;
  logic [7:0]  desc_remaining;
  logic        desc_previous_zero;
  logic [1:0]  desc_run;

  logic [7:0]  desc_count;
  logic [2:0]  desc_high;
  logic [7:0]  desc_threshold;
  logic [3:0]  desc_nb;
  logic [7:0]  desc_max;
  logic [7:0]  desc_value;
  logic [3:0]  desc_value_width;
  logic [7:0]  desc_next_remaining;
  logic        desc_last;
  logic        desc_zero_run;
  logic        desc_final_symbol;

  assign desc_table = build_table;
  assign desc_count = stage_negative ? 8'hFF : {1'b0, stage_prob};

  always_comb begin
    desc_high = '0;
    for (int i = 0; i < 8; i++)
      if (desc_remaining[i])
        desc_high = 3'(i);
  end

  assign desc_threshold      = 8'd1 << desc_high;
  assign desc_nb             = 4'(desc_high) + 4'd1;
  assign desc_max            = 8'(2 * desc_threshold) - 8'd1 - desc_remaining;
  assign desc_next_remaining = desc_remaining - 8'(stage_prob);
  assign desc_final_symbol   = (7'(stage_symbol) + 7'd1 == build_symbols);
  assign desc_zero_run       = desc_previous_zero & (desc_count == 8'd0);

  always_comb begin
    desc_value = desc_count + 8'd1;
    if (desc_value >= desc_threshold)
      desc_value = desc_value + desc_max;
    desc_value_width = (desc_value < desc_max) ? desc_nb - 4'd1 : desc_nb;
  end

  assign desc_last = ($signed(desc_next_remaining) <= 8'sd1) || desc_final_symbol;

  // Chunk of the current step
  always_comb begin
    desc_valid = 1'b0;
    desc_bits  = '0;
    desc_width = '0;
    desc_end   = 1'b0;
    if (build_state == BUILD_HEADER) begin
      desc_valid = 1'b1;
      desc_bits  = 9'(build_log - 3'd5);
      desc_width = 4'd4;
    end else if (stage_desc) begin
      if (desc_zero_run) begin
        desc_valid = (desc_run == 2'd2);
        desc_bits  = 9'd3;
        desc_width = 4'd2;
      end else if (desc_previous_zero) begin
        desc_valid = 1'b1;
        desc_bits  = 9'({desc_value, desc_run});
        desc_width = desc_value_width + 4'd2;
        desc_end   = desc_last;
      end else begin
        desc_valid = 1'b1;
        desc_bits  = 9'(desc_value);
        desc_width = desc_value_width;
        desc_end   = desc_last;
      end
    end
  end

  assign desc_closing = stage_desc & (~desc_valid | desc_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_desc <= 1'b0;
    end else if (blk_start || cut) begin
      stage_desc <= 1'b0;
    end else begin
      if (desc_closing)
        stage_desc <= 1'b0;
      if (stage_load)
        stage_desc <= desc_open & ~(desc_closing & (desc_zero_run ? desc_final_symbol : desc_last));
    end
  end

  always_ff @(posedge clk) begin
    if (build_state == BUILD_HEADER) begin
      desc_open          <= 1'b1;
      desc_remaining     <= 8'(build_size) + 8'd1;
      desc_previous_zero <= 1'b0;
      desc_run           <= '0;
    end else if (desc_closing) begin
      if (desc_zero_run) begin
        desc_run <= desc_run + 2'd1;
        if (desc_run == 2'd2)
          desc_run <= '0;
        if (desc_final_symbol)
          desc_open <= 1'b0;
      end else begin
        desc_remaining     <= desc_next_remaining;
        desc_previous_zero <= (desc_count == 8'd0);
        desc_run           <= '0;
        if (desc_last)
          desc_open <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Table sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      build_state <= BUILD_IDLE;
      build_index <= '0;
      build_port  <= '0;
      table_done  <= '0;
      cursor      <= '0;
    end else if (blk_start) begin
      build_state <= BUILD_IDLE;
      build_index <= '0;
      build_port  <= '0;
      table_done  <= '0;
    end else if (cut) begin
      build_state <= BUILD_FINISHED;
      build_port  <= '0;
      table_done  <= 4'b1111;
    end else begin
      case (build_state)
        BUILD_IDLE: begin
          if (active) begin
            if (!table_wanted(build_table, seq_q, tree_fse_q)) begin
              table_done[build_table] <= 1'b1;
              if (build_index == 2'd3)
                build_state <= BUILD_FINISHED;
              else
                build_index <= build_index + 2'd1;
            end else if (table_in(build_table, beats_summed)) begin
              build_state <= BUILD_HEADER;
            end
          end
        end

        BUILD_HEADER: begin
          cursor <= '0;
          if (desc_ready) begin
            build_state <= BUILD_SYMBOLS;
            build_port  <= 4'b0001 << build_table;
          end
        end

        BUILD_SYMBOLS: begin
          if (stage_load)
            cursor <= cursor + 6'd1;
          // Table walked; it is done once the sort stage has emptied
          if (7'(cursor) == build_symbols && stage_free && !sort_take && sort_free) begin
            build_port              <= '0;
            table_done[build_table] <= 1'b1;
            if (build_index == 2'd3)
              build_state <= BUILD_FINISHED;
            else begin
              build_index <= build_index + 2'd1;
              build_state <= BUILD_IDLE;
            end
          end
        end

        default: ;
      endcase
    end
  end

  assign done = active & (table_done == 4'b1111) & (build_state == BUILD_FINISHED) & ~sort_busy;

  // ==========================================================================
  // State tables
  // ==========================================================================

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      ll_states[i] = ll_memory[i];
      ml_states[i] = ml_memory[i];
    end
    for (int i = 0; i < 32; i++)
      of_states[i] = {1'b0, of_memory[i]};
  end

endmodule
