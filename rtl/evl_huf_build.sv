// ============================================================================
// evl_huf_build.sv  Canonical Huffman codes and tree description
// ============================================================================

module evl_huf_build (
  input  logic                  clk,
  input  logic                  rst,

  // Block control
  input  logic                  blk_start,
  input  logic [7:0]            highest,
  input  logic                  tree_fse,
  input  logic                  weight_log6,
  input  logic                  items_done,
  input  logic                  tables_cut,

  // Weight beats
  input  logic                  weight_valid,
  input  logic [63:0]           weight_data,
  output logic                  weight_ready,

  // Results
  output logic                  weights_bad,
  output logic                  weight_absent,
  output logic                  tree_long,
  output logic [7:0]            tree_bytes,
  output logic                  done,

  // Code tables: port 0 drives the even lanes, port 1 the odd ones
  output logic [1:0]            code_ce,
  output logic [1:0]            code_we,
  output logic [1:0][7:0]       code_addr,
  output logic [1:0][31:0]      code_wdata,
  input  logic [1:0][31:0]      code_rdata,

  // Weight table of fse_build
  input  logic                  weight_table_ready,
  output logic [3:0]            weight_symbol,
  input  logic [6:0]            weight_prob,
  input  logic [5:0]            weight_cumul,
  input  logic                  weight_state_write,
  input  logic [5:0]            weight_state_index,
  input  logic [5:0]            weight_state_position,
  input  logic                  desc_valid,
  input  logic [1:0]            desc_table,
  input  logic [8:0]            desc_bits,
  input  logic [3:0]            desc_width,
  input  logic                  desc_end,
  output logic                  desc_ready,

  // Shared literal packer
  output logic                  pk_valid,
  output logic [15:0]           pk_bits,
  output logic [6:0]            pk_width,
  output logic                  pk_align,
  output logic                  pk_flush,
  input  logic                  pk_ready,
  input  logic                  packer_row_valid,
  input  logic [255:0]          packer_row_data,
  output logic                  packer_row_ack,
  input  logic [17:0]           packer_bits,
  input  logic                  packer_idle,

  // Tree rows
  output logic                  row_valid,
  output logic [7:0]            row_index,
  output logic [255:0]          row_data,
  input  logic                  row_ack
);

  localparam logic [1:0] TABLE_WEIGHT = 2'd3;

  typedef enum logic [3:0] {
    HB_IDLE,
    HB_WEIGHTS,
    HB_SETTLE,
    HB_SUM,
    HB_CHECK,
    HB_STARTS,
    HB_CODES,
    HB_TABLE_WAIT,
    HB_DESC,
    HB_ENCODE,
    HB_FINAL,
    HB_RESTORE,
    HB_FLUSH,
    HB_ROW_ONE,
    HB_DONE
  } hb_state_t;

  hb_state_t   state;
  logic [7:0]  highest_q;
  logic        tree_fse_q;
  logic [2:0]  weight_log;
  logic [4:0]  beat;
  logic [3:0]  last_beat;
  logic [3:0]  last_weight;
  logic        weight_high;
  logic        stall;

  assign stall = pk_valid & ~pk_ready;

  // ==========================================================================
  // Weight histogram
  // ==========================================================================

  // Each weight beat is written to the code tables of lanes 0 and 1 at row
  // 16 times the beat number. The code pass reads a beat back before it
  // writes the first code of that beat over it. The histogram takes a beat
  // a quarter at a time, and the beat is taken with its last quarter.

  logic        weight_take;
  logic        quarter_valid;
  logic [1:0]  quarter;
  logic [15:0] quarter_data;
  logic [2:0]  beat_hist [12];
  logic        beat_high;
  logic [8:0]  hist [12];

  assign quarter_valid = weight_valid & (state == HB_WEIGHTS);
  assign weight_ready  = (state == HB_WEIGHTS) & (quarter == 2'd3);
  assign weight_take   = weight_valid & weight_ready;
  assign quarter_data  = weight_data[16*quarter +: 16];

  always_comb begin
    for (int w = 0; w < 12; w++)
      beat_hist[w] = '0;
    beat_high = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (9'({beat[3:0], quarter, 2'(k)}) <= 9'(highest_q)) begin
        for (int w = 1; w < 12; w++)
          if (quarter_data[4*k +: 4] == 4'(w))
            beat_hist[w] = beat_hist[w] + 3'd1;
        if (quarter_data[4*k +: 4] > 4'd11)
          beat_high = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (weight_take && beat[3:0] == highest_q[7:4])
      last_weight <= weight_data[4*highest_q[3:0] +: 4];
  end

  always_ff @(posedge clk) begin
    if (rst || blk_start)
      quarter <= '0;
    else if (quarter_valid)
      quarter <= quarter + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (blk_start) begin
      for (int w = 0; w < 12; w++)
        hist[w] <= '0;
    end else if (quarter_valid) begin
      for (int w = 0; w < 12; w++)
        hist[w] <= hist[w] + 9'(beat_hist[w]);
    end
  end

  // ==========================================================================
  // Sum, checks and first codes
  // ==========================================================================

  logic [3:0]  step;
  logic [18:0] sum;
  logic [8:0]  used;
  logic [3:0]  max_bits;
  logic [10:0] next_code [12];
  logic [10:0] start_code;
  logic [3:0]  sum_log;
  logic        sum_single;

  always_comb begin
    sum_log    = '0;
    sum_single = 1'b0;
    for (int i = 0; i < 19; i++)
      if (sum[i])
        sum_log = 4'(i);
    sum_single = (sum != '0) && ((sum & (sum - 19'd1)) == '0);
  end

  // ==========================================================================
  // Code pass and direct tree bytes
  // ==========================================================================

  logic [7:0]  read_index;
  logic [63:0] beat_weights;
  logic        beat_ready;
  logic        fetch_issue;
  logic        fetch_data;
  logic        code_stage;
  logic [7:0]  code_symbol;
  logic [3:0]  code_weight;
  logic        code_issue;
  logic [3:0]  previous_weight;
  logic        code_write;
  logic [7:0]  code_row;
  logic [31:0] code_entry;

  // ==========================================================================
  // Weight encoding with two interleaved states
  // ==========================================================================

  // Weights are read back from the code table of lane 0, last symbol first.
  // While the packer stalls the table reads the held symbol again, so that
  // its output stays with the stage after the read. The weight state table
  // is kept in rows 0 to 63 of the odd lanes while the tree is encoded, and
  // the codes of those rows are copied back from lane 0 afterwards. Each
  // state has two cycles between its updates, so the state read can sit in
  // its loop.
  logic        enc_issue_valid;
  logic [7:0]  enc_issue_index;
  logic        enc_read_valid;
  logic [7:0]  enc_read_index;
  logic        enc_weight_valid;
  logic [7:0]  enc_weight_index;
  logic [3:0]  enc_weight;
  logic [7:0]  enc_index;
  logic        enc_param_valid;
  logic [7:0]  enc_param_index;
  logic [2:0]  enc_max_bits;
  logic [7:0]  enc_min_state;
  logic [7:0]  enc_base;
  logic [5:0]  enc_cumul;
  logic        enc_absent;
  logic [2:0]  param_max_bits;
  logic [7:0]  param_min_state;
  logic [7:0]  param_base;
  logic        param_absent;
  logic [6:0]  enc_state [2];
  logic [6:0]  step_state;
  logic        step_start;
  logic [5:0]  step_index;
  logic [5:0]  step_bits;
  logic [2:0]  step_width;
  logic        step_read;
  logic        update_valid;
  logic        update_parity;
  logic        enc_drained;
  logic [6:0]  restore_index;
  logic        restore_data;
  logic [5:0]  state_mask;
  logic        encoding;

  assign state_mask    = 6'((7'd1 << weight_log) - 7'd1);
  assign weight_symbol = enc_weight;
  assign encoding      = (state == HB_ENCODE);

  evl_fse_params u_params (
    .probability (weight_prob),
    .cumul       (weight_cumul),
    .table_log   (weight_log),
    .max_bits    (param_max_bits),
    .min_state   (param_min_state),
    .base        (param_base),
    .absent      (param_absent)
  );

  // Symbol i uses state i mod 2; the last two symbols only set the states
  assign step_state = enc_state[enc_param_index[0]];
  assign step_start = (9'(enc_param_index) + 9'd2 >= 9'(highest_q));

  evl_fse_step u_step (
    .state     (step_state),
    .start     (step_start),
    .max_bits  (enc_max_bits),
    .min_state (enc_min_state),
    .base      (enc_base),
    .cumul     (enc_cumul),
    .index     (step_index),
    .out_bits  (step_bits),
    .out_width (step_width)
  );

  assign step_read   = encoding & enc_param_valid & ~stall;
  assign enc_drained = ~enc_issue_valid & ~enc_read_valid & ~enc_weight_valid & ~enc_param_valid
                     & ~update_valid;

  // State read of the step, one cycle after its address
  always_ff @(posedge clk) begin
    if (rst)
      update_valid <= 1'b0;
    else
      update_valid <= step_read;
    if (step_read)
      update_parity <= enc_param_index[0];
    if (update_valid)
      enc_state[update_parity] <= (7'd1 << weight_log) | 7'(code_rdata[1][5:0]);
  end

  // ==========================================================================
  // Code table port
  // ==========================================================================

  always_comb begin
    code_ce       = '0;
    code_we       = '0;
    code_addr[0]  = code_row;
    code_addr[1]  = code_row;
    code_wdata[0] = code_entry;
    code_wdata[1] = code_entry;
    if (weight_take) begin
      code_ce       = 2'b11;
      code_we       = 2'b11;
      code_addr[0]  = {beat[3:0], 4'd0};
      code_addr[1]  = {beat[3:0], 4'd0};
      code_wdata[0] = weight_data[31:0];
      code_wdata[1] = weight_data[63:32];
    end else if (encoding) begin
      code_ce[0]   = stall ? enc_read_valid : enc_issue_valid;
      code_addr[0] = stall ? enc_read_index : enc_issue_index;
      code_ce[1]   = step_read;
      code_addr[1] = 8'(step_index);
    end else if (state == HB_RESTORE) begin
      code_ce[0]    = ~restore_index[6] & (restore_index[5:0] <= state_mask);
      code_addr[0]  = 8'(restore_index[5:0]);
      code_ce[1]    = restore_data;
      code_we[1]    = restore_data;
      code_addr[1]  = 8'(restore_index - 7'd1);
      code_wdata[1] = code_rdata[0];
    end else if (code_write || fetch_issue) begin
      code_ce = 2'b11;
      code_we = {2{code_write}};
    end else if (state == HB_DESC || state == HB_TABLE_WAIT) begin
      code_ce[1]    = weight_state_write;
      code_we[1]    = weight_state_write;
      code_addr[1]  = 8'(weight_state_index);
      code_wdata[1] = 32'(weight_state_position);
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  logic [255:8] row_one;
  logic         row_one_full;
  logic [3:0]   rows_out;
  logic         tree_row_valid;
  logic [8:0]   total_bytes;

  assign total_bytes = 9'(packer_bits >> 3);

  // Beat read-back of the code pass, two cycles from request to data
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_issue <= 1'b0;
      fetch_data  <= 1'b0;
      beat_ready  <= 1'b0;
    end else begin
      fetch_data <= fetch_issue;
      if (state == HB_CODES && !stall && code_issue && !beat_ready && !code_stage
          && !fetch_issue && !fetch_data)
        fetch_issue <= 1'b1;
      else
        fetch_issue <= 1'b0;
      if (fetch_data)
        beat_ready <= 1'b1;
      else if (state != HB_CODES)
        beat_ready <= 1'b0;
      else if (!stall && code_issue && beat_ready && read_index[3:0] == 4'd15)
        beat_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_data)
      beat_weights <= {code_rdata[1], code_rdata[0]};
  end

  // Weight read back for the encoder
  always_ff @(posedge clk) begin
    if (encoding && !stall)
      enc_weight <= code_rdata[0][19:16];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state            <= HB_IDLE;
      highest_q        <= '0;
      tree_fse_q       <= 1'b0;
      weight_log       <= 3'd5;
      beat             <= '0;
      last_beat        <= '0;
      weight_high      <= 1'b0;
      weights_bad      <= 1'b0;
      weight_absent    <= 1'b0;
      tree_long        <= 1'b0;
      tree_bytes       <= '0;
      code_stage       <= 1'b0;
      code_issue       <= 1'b0;
      code_write       <= 1'b0;
      pk_valid         <= 1'b0;
      pk_align         <= 1'b0;
      pk_flush         <= 1'b0;
      enc_issue_valid  <= 1'b0;
      enc_read_valid   <= 1'b0;
      enc_weight_valid <= 1'b0;
      enc_param_valid  <= 1'b0;
    end else begin
      code_write <= 1'b0;
      if (pk_valid && pk_ready)
        pk_valid <= 1'b0;

      case (state)
        HB_IDLE, HB_DONE: begin
          if (blk_start) begin
            state         <= HB_WEIGHTS;
            highest_q     <= highest;
            tree_fse_q    <= tree_fse;
            weight_log    <= weight_log6 ? 3'd6 : 3'd5;
            beat          <= '0;
            last_beat     <= highest[7:4];
            weight_high   <= 1'b0;
            weights_bad   <= 1'b0;
            weight_absent <= 1'b0;
            tree_long     <= 1'b0;
            tree_bytes    <= '0;
            // Header byte placeholder, patched when the length is known
            pk_valid      <= 1'b1;
            pk_bits       <= '0;
            pk_width      <= 7'd8;
            pk_align      <= 1'b0;
            pk_flush      <= 1'b0;
          end
        end

        HB_WEIGHTS: begin
          if (weight_take) begin
            beat <= beat + 5'd1;
            if (beat[3:0] == last_beat)
              state <= HB_SETTLE;
          end else if (items_done) begin
            state <= HB_FLUSH;
          end
          if (quarter_valid && beat_high)
            weight_high <= 1'b1;
        end

        HB_SETTLE: begin
          step  <= 4'd1;
          sum   <= '0;
          used  <= '0;
          state <= HB_SUM;
        end

        HB_SUM: begin
          sum  <= sum + (19'(hist[step]) << (step - 4'd1));
          used <= used + hist[step];
          step <= step + 4'd1;
          if (step == 4'd11)
            state <= HB_CHECK;
        end

        HB_CHECK: begin
          max_bits <= sum_log;
          // The longest code must be L bits long, so weight 1 must be in use.
          // Only a complete table reaches this state, so a weight above 11
          // is held until here.
          if (weight_high || !sum_single || sum_log > 4'd11 || sum_log == 4'd0 || used < 9'd2
              || hist[1] == 9'd0
              || last_weight == 4'd0 || (!tree_fse_q && highest_q > 8'd128)
              || (tree_fse_q && highest_q < 8'd2))
            weights_bad <= 1'b1;
          step       <= 4'd1;
          start_code <= '0;
          state      <= HB_STARTS;
        end

        HB_STARTS: begin
          if (weights_bad) begin
            state <= HB_FLUSH;
          end else begin
            next_code[step] <= start_code;
            start_code      <= 11'((12'(start_code) + 12'(hist[step])) >> 1);
            step            <= step + 4'd1;
            if (step == 4'd11) begin
              read_index  <= '0;
              code_stage  <= 1'b0;
              code_issue  <= 1'b1;
              state       <= HB_CODES;
            end
          end
        end

        HB_CODES: begin
          // Stage 1 takes the weight, stage 2 writes the code
          if (!stall) begin
            if (code_issue && beat_ready) begin
              code_weight <= beat_weights[4*read_index[3:0] +: 4];
              code_stage  <= 1'b1;
              code_symbol <= read_index;
              if (read_index == highest_q)
                code_issue <= 1'b0;
              else
                read_index <= read_index + 8'd1;
            end else begin
              code_stage <= 1'b0;
            end

            if (!beat_ready && code_issue && !code_stage && !fetch_issue && !fetch_data)
              code_row <= {read_index[7:4], 4'd0};

            if (code_stage) begin
              code_write <= 1'b1;
              code_row   <= code_symbol;
              code_entry <= '0;
              if (code_weight != 4'd0) begin
                code_entry <= {12'd0, code_weight, 1'b1, max_bits + 4'd1 - code_weight,
                               next_code[code_weight]};
                next_code[code_weight] <= next_code[code_weight] + 11'd1;
              end
              previous_weight <= code_weight;
              // Direct form: two weights a byte, the first in the high half
              if (!tree_fse_q && code_symbol < highest_q) begin
                if (code_symbol[0]) begin
                  pk_valid <= 1'b1;
                  pk_bits  <= {8'd0, previous_weight, code_weight};
                  pk_width <= 7'd8;
                end else if (code_symbol + 8'd1 == highest_q) begin
                  pk_valid <= 1'b1;
                  pk_bits  <= {8'd0, code_weight, 4'd0};
                  pk_width <= 7'd8;
                end
              end
              if (code_symbol == highest_q) begin
                if (tree_fse_q)
                  state <= HB_DESC;
                else
                  state <= HB_FLUSH;
              end
            end
          end
        end

        HB_DESC: begin
          if (tables_cut && !desc_valid) begin
            state <= HB_FLUSH;
          end else if (weight_table_ready && !desc_valid) begin
            // Counts that never complete the table end it without an end mark
            state <= HB_TABLE_WAIT;
          end else if (desc_valid && desc_table == TABLE_WEIGHT && !stall) begin
            pk_valid <= 1'b1;
            pk_bits  <= 16'(desc_bits);
            pk_width <= 7'(desc_width);
            pk_align <= desc_end;
            if (desc_end)
              state <= HB_TABLE_WAIT;
          end
        end

        HB_TABLE_WAIT: begin
          if (tables_cut) begin
            state <= HB_FLUSH;
          end else if (weight_table_ready && !stall) begin
            pk_align         <= 1'b0;
            read_index       <= highest_q - 8'd1;
            enc_issue_valid  <= 1'b0;
            enc_read_valid   <= 1'b0;
            enc_weight_valid <= 1'b0;
            enc_param_valid  <= 1'b0;
            enc_index        <= highest_q;
            state            <= HB_ENCODE;
          end
        end

        HB_ENCODE: begin
          if (!stall) begin
            // Read the next weight, last symbol first
            if (enc_index != 8'd0) begin
              enc_issue_valid <= 1'b1;
              enc_issue_index <= read_index;
              enc_index       <= enc_index - 8'd1;
              read_index      <= read_index - 8'd1;
            end else begin
              enc_issue_valid <= 1'b0;
            end
            enc_read_valid   <= enc_issue_valid;
            enc_read_index   <= enc_issue_index;
            enc_weight_valid <= enc_read_valid;
            enc_weight_index <= enc_read_index;

            // Parameters of its weight
            enc_param_valid <= enc_weight_valid;
            enc_param_index <= enc_weight_index;
            enc_max_bits    <= param_max_bits;
            enc_min_state   <= param_min_state;
            enc_base        <= param_base;
            enc_cumul       <= weight_cumul;
            enc_absent      <= param_absent;

            // State update
            if (enc_param_valid) begin
              if (enc_absent)
                weight_absent <= 1'b1;
              if (!step_start) begin
                pk_valid <= 1'b1;
                pk_bits  <= 16'(step_bits);
                pk_width <= 7'(step_width);
              end
            end

            if (enc_drained && enc_index == 8'd0)
              state <= HB_FINAL;
          end
        end

        HB_FINAL: begin
          // State of the odd symbols first, then the even ones, then the end mark
          if (!stall) begin
            pk_valid      <= 1'b1;
            pk_bits       <= 16'((17'd1 << (2 * weight_log))
                                 | (17'(enc_state[0][5:0] & state_mask) << weight_log)
                                 | 17'(enc_state[1][5:0] & state_mask));
            pk_width      <= 7'(2 * weight_log) + 7'd1;
            pk_align      <= 1'b1;
            pk_flush      <= 1'b1;
            restore_index <= '0;
            restore_data  <= 1'b0;
            state         <= HB_RESTORE;
          end
        end

        HB_RESTORE: begin
          // Codes of the state rows, from lane 0 to the odd lanes
          if (!pk_valid)
            pk_flush <= 1'b0;
          restore_index <= restore_index + 7'd1;
          restore_data  <= code_ce[0];
          if (!code_ce[0] && !restore_data)
            state <= HB_ROW_ONE;
        end

        HB_FLUSH: begin
          if (!stall) begin
            pk_valid <= 1'b1;
            pk_bits  <= '0;
            pk_width <= '0;
            pk_align <= 1'b1;
            pk_flush <= 1'b1;
            state    <= HB_ROW_ONE;
          end
        end

        HB_ROW_ONE: begin
          if (!pk_valid)
            pk_flush <= 1'b0;
          if (!pk_valid && packer_idle && !tree_row_valid && row_one_full) begin
            tree_bytes <= 8'(total_bytes);
            if (tree_fse_q && total_bytes > 9'd128)
              tree_long <= 1'b1;
            state <= HB_DONE;
          end
        end

        default: state <= HB_IDLE;
      endcase
    end
  end

  assign done = (state == HB_DONE) & ~tree_row_valid & ~row_one_full;

  // The weight table is built only as fast as its description is taken, so
  // a tree that ends early still takes and drops the description.
  assign desc_ready = (desc_table == TABLE_WEIGHT)
                    & (((state == HB_DESC) & ~stall)
                       | (tree_fse_q & ((state == HB_FLUSH) | (state == HB_ROW_ONE)
                                        | (state == HB_DONE))));

  // ==========================================================================
  // Tree rows: row 1 waits for its header byte
  // ==========================================================================

  logic [7:0] header_byte;
  logic       row_one_out;

  assign header_byte = tree_fse_q ? 8'(total_bytes - 9'd1) : 8'd127 + highest_q;
  assign row_one_out = (state == HB_DONE) & row_one_full;

  // Rows beyond row 4 belong to a rejected tree and are dropped
  always_comb begin
    packer_row_ack = 1'b0;
    if (packer_row_valid) begin
      if (rows_out == 4'd0)
        packer_row_ack = ~row_one_full;
      else if (rows_out < 4'd4)
        packer_row_ack = row_ack;
      else
        packer_row_ack = 1'b1;
    end
  end

  assign tree_row_valid = row_one_out | (packer_row_valid & (rows_out != 4'd0) & (rows_out < 4'd4));
  assign row_valid      = tree_row_valid;
  assign row_index      = row_one_out ? 8'd1 : 8'd1 + 8'(rows_out);
  assign row_data       = row_one_out ? {row_one, header_byte} : packer_row_data;

  always_ff @(posedge clk) begin
    if (packer_row_ack && rows_out == 4'd0)
      row_one <= packer_row_data[255:8];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_one_full <= 1'b0;
      rows_out     <= '0;
    end else begin
      if (blk_start)
        rows_out <= '0;
      if (packer_row_ack) begin
        rows_out <= rows_out + 4'd1;
        if (rows_out == 4'd0)
          row_one_full <= 1'b1;
      end else if (row_one_out && row_ack) begin
        row_one_full <= 1'b0;
      end
    end
  end

endmodule
