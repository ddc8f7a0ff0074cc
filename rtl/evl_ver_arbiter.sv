// ============================================================================
// evl_ver_arbiter.sv  Verify read port arbiter and return routing
// ============================================================================

module evl_ver_arbiter
  import evl_ver_pkg::*;
#(
  parameter int CLIENTS = 6
) (
  input  logic                              clk,
  input  logic                              rst,

  // Clients, index 0 has the highest priority
  input  logic [CLIENTS-1:0]                req,
  input  logic [CLIENTS-1:0][7:0]           row,
  input  logic [CLIENTS-1:0][PART_INDEX-1:0] part,
  output logic [CLIENTS-1:0]                grant,
  output logic [CLIENTS-1:0]                valid,
  output logic [PART_BITS-1:0]              data,

  // Buffer read port
  output logic                              ver_rd_en,
  output logic [7:0]                        ver_rd_row,
  output logic [PART_INDEX-1:0]             ver_rd_part,
  input  logic                              ver_rd_valid,
  input  logic [PART_BITS-1:0]              ver_rd_data,

  output logic                              idle
);

  localparam int ID_BITS = $clog2(CLIENTS);
  localparam int DEPTH   = 4;

  logic [ID_BITS-1:0]    winner;
  logic                  any;
  logic [ID_BITS-1:0]    owner [DEPTH];
  logic [1:0]            head;
  logic [1:0]            tail;
  logic [2:0]            inflight;

  // Fixed priority
  always_comb begin
    any    = 1'b0;
    winner = '0;
    for (int i = CLIENTS - 1; i >= 0; i--) begin
      if (req[i]) begin
        any    = 1'b1;
        winner = ID_BITS'(i);
      end
    end
  end

  always_comb begin
    grant = '0;
    if (any)
      grant[winner] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      ver_rd_en <= 1'b0;
    else
      ver_rd_en <= any;
  end

  // The buffer selects the requested part of the row before its read
  // register, so the part travels with the row address
  always_ff @(posedge clk) begin
    if (any) begin
      ver_rd_row  <= row[winner];
      ver_rd_part <= part[winner];
    end
  end

  // Owners of the reads in flight, oldest at head
  always_ff @(posedge clk) begin
    if (rst) begin
      head     <= '0;
      tail     <= '0;
      inflight <= '0;
    end else begin
      if (any)
        tail <= tail + 2'd1;
      if (ver_rd_valid)
        head <= head + 2'd1;
      inflight <= inflight + {2'd0, any} - {2'd0, ver_rd_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (any)
      owner[tail] <= winner;
  end

  always_comb begin
    valid = '0;
    if (ver_rd_valid)
      valid[owner[head]] = 1'b1;
  end

  assign data = ver_rd_data;

  // A grant in this cycle is a read in flight from the next, so the group
  // must not halt its clock on it
  assign idle = (inflight == 3'd0) && !any;

endmodule
