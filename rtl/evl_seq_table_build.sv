// ============================================================================
// evl_seq_table_build.sv  Sequence decode tables from one count bank
// ============================================================================

module evl_seq_table_build
  import evl_ver_pkg::*;
#(
  parameter int SYMBOLS = 53
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  clear,
  input  logic                  halt,

  // Counts from the description parser
  input  logic                  count_we,
  input  logic [5:0]            count_symbol,
  input  logic [7:0]            count_value,
  output logic                  count_hold,

  // Build requests in table order
  input  logic                  start,
  input  logic [1:0]            start_kind,
  input  logic [2:0]            accuracy,
  input  logic [5:0]            low_count,
  input  logic [6:0]            symbols,
  output logic [2:0]            ready,

  // Table macros
  output logic [2:0]            mem_write,
  output logic [5:0]            mem_addr,
  output logic [ENTRY_BITS-1:0] mem_wdata
);

  localparam logic [6:0] LOW = 7'd127;

  // Positions with each bit of the position set
  localparam logic [63:0] POSITION_BIT0 = 64'hAAAA_AAAA_AAAA_AAAA;
  localparam logic [63:0] POSITION_BIT1 = 64'hCCCC_CCCC_CCCC_CCCC;
  localparam logic [63:0] POSITION_BIT2 = 64'hF0F0_F0F0_F0F0_F0F0;
  localparam logic [63:0] POSITION_BIT3 = 64'hFF00_FF00_FF00_FF00;
  localparam logic [63:0] POSITION_BIT4 = 64'hFFFF_0000_FFFF_0000;
  localparam logic [63:0] POSITION_BIT5 = 64'hFFFF_FFFF_0000_0000;

  // Lowest set bit and its position
  function automatic logic [63:0] lowest(input logic [63:0] vector);
    logic [63:0] below;
    below = vector;
    for (int k = 0; k < 6; k++)
      below = below | (below << (1 << k));
    return vector & ~(below << 1);
  endfunction

  function automatic logic [5:0] encode(input logic [63:0] one_hot);
    encode[0] = |(one_hot & POSITION_BIT0);
    encode[1] = |(one_hot & POSITION_BIT1);
    encode[2] = |(one_hot & POSITION_BIT2);
    encode[3] = |(one_hot & POSITION_BIT3);
    encode[4] = |(one_hot & POSITION_BIT4);
    encode[5] = |(one_hot & POSITION_BIT5);
  endfunction

  // Count bank
  logic [6:0]  bank [SYMBOLS];
  logic [6:0]  write_value;
  logic [6:0]  read_count;

  // Waiting request
  logic        pending;
  logic [1:0]  pending_kind;
  logic        pending_log6;
  logic [5:0]  pending_top;
  logic [6:0]  pending_symbols;

  // Build in progress
  logic        active;
  logic [1:0]  kind;
  logic        log6;
  logic [5:0]  top;
  logic [6:0]  table_symbols;
  logic [6:0]  symbol;
  logic        begin_build;
  logic        reading;
  logic        read_take;
  logic        finish;
  logic [63:0] present;
  logic [6:0]  following;

  // Walk
  logic        walk_valid;
  logic        walk_low;
  logic [5:0]  walk_symbol;
  logic [6:0]  walk_count;
  logic [6:0]  walk_left;
  logic [63:0] walk_vector;
  logic [5:0]  position;
  logic        position_ok;
  logic [5:0]  advanced;
  logic [5:0]  low_position;
  logic        walk_last;
  logic        walk_step;
  logic        walk_hand;
  logic [63:0] hand_vector;

  // Sort
  logic        sort_valid;
  logic [63:0] sort_vector;
  logic [5:0]  sort_symbol;
  logic [6:0]  sort_state;
  logic [6:0]  sort_left;
  logic        sort_free;
  logic [63:0] sort_lowest;
  logic [5:0]  sort_position;

  // Entry
  logic [2:0]  high_bit;
  logic [2:0]  entry_bits;
  fse_entry_t  entry;

  // ==========================================================================
  // Count bank
  // ==========================================================================

  // An entry is cleared as the build reads it, so that a symbol which the
  // next description skips with a repeat flag reads as zero there
  assign write_value = (count_value == 8'hFF) ? LOW : count_value[6:0];
  assign read_count  = bank[symbol[5:0]];

  // Symbols with a zero count cost no cycle, except the first
  always_comb begin
    present = '0;
    for (int i = 0; i < SYMBOLS; i++)
      present[i] = (bank[i] != 7'd0) && (7'(i) > symbol);
  end

  assign following = (present != 64'd0) ? {1'b0, encode(lowest(present))} : 7'd64;

  always_ff @(posedge clk) begin
    for (int i = 0; i < SYMBOLS; i++) begin
      if (rst || clear)
        bank[i] <= '0;
      else if (count_we && count_symbol == 6'(i))
        bank[i] <= write_value;
      else if (read_take && symbol == 7'(i))
        bank[i] <= '0;
    end
  end

  // The parser may write a symbol only once the build has read it. The hold
  // is registered, so that it stays off the parser's take, and it allows for
  // the parser moving up to three symbols in one cycle.
  always_ff @(posedge clk) begin
    if (rst || clear || halt)
      count_hold <= 1'b0;
    else
      count_hold <= start || pending || (reading && ({1'b0, count_symbol} + 7'd3 >= symbol));
  end

  // ==========================================================================
  // Requests
  // ==========================================================================

  assign begin_build = pending && !active;
  assign reading     = active && (symbol < table_symbols);
  assign read_take   = reading && (!walk_valid || walk_hand);
  assign finish      = active && !reading && !walk_valid && !sort_valid;

  // A request never meets another one waiting, because the hold keeps the
  // next description from its first count until the build takes it
  always_ff @(posedge clk) begin
    if (rst || clear || halt) begin
      pending <= 1'b0;
      active  <= 1'b0;
      ready   <= '0;
    end else begin
      if (start)
        pending <= 1'b1;
      else if (begin_build)
        pending <= 1'b0;
      if (begin_build)
        active <= 1'b1;
      else if (finish)
        active <= 1'b0;
      if (finish)
        ready[kind] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pending_kind    <= start_kind;
      pending_log6    <= (accuracy == 3'd6);
      pending_top     <= ((accuracy == 3'd6) ? 6'd63 : 6'd31) - low_count;
      pending_symbols <= symbols;
    end
    if (begin_build) begin
      kind          <= pending_kind;
      log6          <= pending_log6;
      top           <= pending_top;
      table_symbols <= pending_symbols;
      symbol        <= '0;
    end else if (read_take) begin
      symbol <= following;
    end
  end

  // ==========================================================================
  // Walk
  // ==========================================================================

  // The positions of one symbol in spread order, skipping those above top.
  // A -1 symbol takes the next position down from the top of the table.
  assign advanced  = (position + (log6 ? 6'd43 : 6'd23)) & (log6 ? 6'd63 : 6'd31);
  assign sort_free = !sort_valid || (sort_left == 7'd1);
  assign walk_last = walk_valid && !walk_low && position_ok && (walk_left == 7'd1);
  assign walk_hand = sort_free && (walk_last || (walk_valid && walk_low));
  assign walk_step = walk_valid && !walk_low && (!walk_last || sort_free);

  always_comb begin
    if (walk_low)
      hand_vector = 64'd1 << low_position;
    else
      hand_vector = walk_vector | (64'd1 << position);
  end

  always_ff @(posedge clk) begin
    if (rst || clear || halt)
      walk_valid <= 1'b0;
    else if (read_take)
      walk_valid <= (read_count != 7'd0);
    else if (walk_hand)
      walk_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (begin_build) begin
      position     <= '0;
      position_ok  <= 1'b1;
      low_position <= pending_log6 ? 6'd63 : 6'd31;
    end else begin
      if (walk_step) begin
        position    <= advanced;
        position_ok <= (advanced <= top);
      end
      if (walk_hand && walk_low)
        low_position <= low_position - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      walk_symbol <= symbol[5:0];
      walk_low    <= (read_count == LOW);
      walk_count  <= (read_count == LOW) ? 7'd1 : read_count;
      walk_left   <= read_count;
      walk_vector <= '0;
    end else if (walk_step && position_ok) begin
      walk_vector[position] <= 1'b1;
      walk_left             <= walk_left - 7'd1;
    end
  end

  // ==========================================================================
  // Sort
  // ==========================================================================

  // One entry a cycle at the lowest position left, next states counting up
  // from the symbol's count
  assign sort_lowest   = lowest(sort_vector);
  assign sort_position = encode(sort_lowest);

  always_ff @(posedge clk) begin
    if (rst || clear || halt)
      sort_valid <= 1'b0;
    else if (walk_hand)
      sort_valid <= 1'b1;
    else if (sort_free)
      sort_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (walk_hand) begin
      sort_vector <= hand_vector;
      sort_symbol <= walk_symbol;
      sort_state  <= walk_count;
      sort_left   <= walk_count;
    end else begin
      sort_vector <= sort_vector & ~sort_lowest;
      sort_state  <= sort_state + 7'd1;
      sort_left   <= sort_left - 7'd1;
    end
  end

  // ==========================================================================
  // Entry and macro port
  // ==========================================================================

  always_comb begin
    high_bit = '0;
    for (int i = 1; i < 7; i++)
      if (sort_state[i])
        high_bit = 3'(i);
  end

  assign entry_bits = (log6 ? 3'd6 : 3'd5) - high_bit;

  always_comb begin
    entry        = '0;
    entry.symbol = sort_symbol;
    entry.extra  = code_extra(int'(kind), sort_symbol);
    entry.bits   = entry_bits;
    entry.base   = 6'((8'(sort_state) << entry_bits) - (log6 ? 8'd64 : 8'd32));
  end

  // Registered, so that the position search and the entry arithmetic stay
  // off the macro inputs
  always_ff @(posedge clk) begin
    if (rst || clear || halt)
      mem_write <= '0;
    else
      for (int t = 0; t < 3; t++)
        mem_write[t] <= sort_valid && (kind == 2'(t));
  end

  always_ff @(posedge clk) begin
    mem_addr  <= sort_position;
    mem_wdata <= entry;
  end

endmodule
