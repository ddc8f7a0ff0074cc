// ============================================================================
// evl_fse_table.sv  FSE decode table build into one table macro
// ============================================================================

module evl_fse_table
  import evl_ver_pkg::*;
#(
  parameter int KIND    = KIND_LL,
  parameter int SYMBOLS = 12
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  clear,
  input  logic                  halt,

  // Counts from the description parser
  input  logic                  count_we,
  input  logic [5:0]            count_symbol,
  input  logic [7:0]            count_value,

  // Build request
  input  logic                  start,
  input  logic [2:0]            accuracy,
  input  logic [5:0]            low_count,
  input  logic [6:0]            symbols,
  output logic                  busy,
  output logic                  ready,

  // Table macro
  output logic                  mem_ce,
  output logic                  mem_we,
  output logic [5:0]            mem_addr,
  output logic [ENTRY_BITS-1:0] mem_wdata,
  input  logic [ENTRY_BITS-1:0] mem_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    SPREAD,
    FILL,
    DONE
  } state_t;

  localparam int INDEX_BITS = $clog2(SYMBOLS);

  state_t     state;
  logic [2:0] table_accuracy;
  logic [6:0] table_symbols;
  logic [7:0] counts [SYMBOLS];
  logic [6:0] size;
  logic [5:0] mask;
  logic [5:0] step;
  logic [5:0] high;
  logic [5:0] top;
  logic [6:0] symbol;
  logic [6:0] occurrence;
  logic [5:0] position;
  logic       position_ok;
  logic [5:0] advanced;

  logic [7:0] count;
  logic [5:0] read_symbol;
  logic [7:0] read_count;
  logic       count_write;
  logic [5:0] write_symbol;
  logic [7:0] write_value;
  logic       spread_write;
  logic       low_write;
  logic [6:0] next_symbol;
  logic       fill_go;

  logic       phase;
  logic [6:0] read_index;
  logic [5:0] write_index;
  logic       read_issue;
  logic       capture_valid;
  logic       entry_valid;
  logic       write_valid;
  logic [5:0] fill_symbol;
  logic [7:0] next_state;
  logic [2:0] high_bit;
  logic [2:0] entry_bits;
  fse_entry_t entry;
  fse_entry_t entry_q;

  // Table geometry
  assign size     = (table_accuracy == 3'd6) ? 7'd64 : 7'd32;
  assign mask     = size[5:0] - 6'd1;
  assign step     = (table_accuracy == 3'd6) ? 6'd43 : 6'd23;
  assign advanced = (position + step) & mask;

  // Spread
  assign count        = read_count;
  assign low_write    = (state == SPREAD) && (symbol < table_symbols) && (count == 8'hFF);
  assign spread_write = (state == SPREAD) && (symbol < table_symbols) && !count[7] && (count != 8'd0)
                        && position_ok;

  assign next_symbol = symbol + 7'd1;

  // Fill: read each state, then write its entry two cycles later
  assign read_issue  = (state == FILL) && !phase && (read_index < size);
  assign fill_go     = entry_valid;
  assign fill_symbol = entry_q.symbol;

  // One read and one write port on the counts
  assign read_symbol = (state == FILL) ? fill_symbol : symbol[5:0];
  assign read_count  = (read_symbol < 6'(SYMBOLS)) ? counts[read_symbol[INDEX_BITS-1:0]] : 8'd0;

  always_comb begin
    next_state = read_count;
    if (next_state == 8'hFF)
      next_state = 8'd1;
  end

  always_comb begin
    high_bit = '0;
    for (int i = 1; i < 7; i++)
      if (next_state[i])
        high_bit = 3'(i);
  end

  assign entry_bits = table_accuracy - high_bit;

  always_comb begin
    entry        = '0;
    entry.symbol = fill_symbol;
    entry.extra  = code_extra(KIND, fill_symbol);
    entry.bits   = entry_bits;
    entry.base   = 6'((next_state << entry_bits) - {1'b0, size});
  end

  // Macro port
  always_comb begin
    mem_ce    = 1'b0;
    mem_we    = 1'b0;
    mem_addr  = '0;
    mem_wdata = '0;
    if (low_write) begin
      mem_ce    = 1'b1;
      mem_we    = 1'b1;
      mem_addr  = high;
      mem_wdata = ENTRY_BITS'({symbol[5:0], 9'd0});
    end else if (spread_write) begin
      mem_ce    = 1'b1;
      mem_we    = 1'b1;
      mem_addr  = position;
      mem_wdata = ENTRY_BITS'({symbol[5:0], 9'd0});
    end else if (write_valid) begin
      mem_ce    = 1'b1;
      mem_we    = 1'b1;
      mem_addr  = write_index;
      mem_wdata = entry_q;
    end else if (read_issue) begin
      mem_ce    = 1'b1;
      mem_addr  = read_index[5:0];
    end
  end

  assign busy  = (state == SPREAD) || (state == FILL);
  assign ready = (state == DONE);

  always_ff @(posedge clk) begin
    // Data registers are loaded on entry to the state that uses them
    if (rst || halt) begin
      state         <= IDLE;
      capture_valid <= 1'b0;
      entry_valid   <= 1'b0;
      write_valid   <= 1'b0;
    end else if (clear) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state          <= SPREAD;
            table_accuracy <= accuracy;
            table_symbols  <= symbols;
            high           <= (accuracy == 3'd6) ? 6'd63 : 6'd31;
            top            <= ((accuracy == 3'd6) ? 6'd63 : 6'd31) - low_count;
            symbol      <= '0;
            occurrence  <= '0;
            position    <= '0;
            position_ok <= 1'b1;
          end
        end
        SPREAD: begin
          if (symbol >= table_symbols) begin
            state       <= FILL;
            phase       <= 1'b0;
            read_index  <= '0;
            write_index <= '0;
          end else if (count == 8'hFF) begin
            high   <= high - 6'd1;
            symbol <= next_symbol;
          end else if (count == 8'd0 || count[7]) begin
            symbol <= next_symbol;
          end else begin
            position    <= advanced;
            position_ok <= advanced <= top;
            if (position_ok) begin
              if (occurrence + 7'd1 == count[6:0]) begin
                occurrence <= '0;
                symbol     <= next_symbol;
              end else begin
                occurrence <= occurrence + 7'd1;
              end
            end
          end
        end
        FILL: begin
          phase <= !phase;
          if (read_issue)
            read_index <= read_index + 7'd1;
          capture_valid <= read_issue;
          entry_valid   <= capture_valid;
          write_valid   <= fill_go;
          if (capture_valid)
            entry_q <= fse_entry_t'(mem_rdata);
          if (fill_go)
            entry_q <= entry;
          if (write_valid) begin
            write_index <= write_index + 6'd1;
            if (write_index == mask)
              state <= DONE;
          end
        end
        default: ;
      endcase
    end
  end

  // Counts, then the next state of each symbol during the fill
  assign count_write  = count_we || (state == FILL && fill_go);
  assign write_symbol = count_we ? count_symbol : fill_symbol;
  assign write_value  = count_we ? count_value : next_state + 8'd1;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      for (int i = 0; i < SYMBOLS; i++)
        counts[i] <= '0;
    end else if (count_write && write_symbol < 6'(SYMBOLS)) begin
      counts[write_symbol[INDEX_BITS-1:0]] <= write_value;
    end
  end

endmodule
