// ============================================================================
// evl_buffer.sv  Bit buffer regions, rotation and port routing
// ============================================================================

module evl_buffer
  import evl_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  // Fill port
  input  logic          fill_wake,
  input  logic          fill_req,
  output logic          fill_grant,
  output logic [1:0]    fill_region,
  input  logic          fill_wr_en,
  input  logic [7:0]    fill_wr_row,
  input  logic [255:0]  fill_wr_data,
  input  logic          fill_done,
  input  evl_desc_t     fill_desc,

  // Verify port
  output logic          ver_start,
  output evl_desc_t     ver_desc,
  input  logic          ver_rd_en,
  input  logic [7:0]    ver_rd_row,
  input  logic [1:0]    ver_rd_part,
  output logic          ver_rd_valid,
  output logic [63:0]   ver_rd_data,
  input  logic          ver_done,
  input  logic          ver_pass,

  // Drain port
  output logic          drain_start,
  output evl_desc_t     drain_desc,
  output logic          drain_verified,
  input  logic          drain_rd_en,
  input  logic [7:0]    drain_rd_row,
  output logic [255:0]  drain_rd_data,
  input  logic          drain_free,

  // Region status and group clock enables
  output logic          regions_empty,
  output logic [2:0]    regions_in_use,
  output logic          fill_clock_enable,
  output logic          verify_clock_enable,
  output logic          drain_clock_enable,

  // Memory BIST
  input  evl_bist_cmd_t bist,
  output logic [2:0]    bist_fail
);

  typedef enum logic [1:0] {
    REGION_FREE   = 2'd0,
    REGION_FILL   = 2'd1,
    REGION_VERIFY = 2'd2,
    REGION_DRAIN  = 2'd3
  } region_state_t;

  function automatic logic [1:0] next_region(logic [1:0] region);
    return (region == 2'd2) ? 2'd0 : region + 2'd1;
  endfunction

  region_state_t state [3];
  evl_desc_t     desc [3];
  logic [2:0]    verified;

  logic [1:0]    fill_ptr;
  logic [1:0]    verify_ptr;
  logic [1:0]    drain_ptr;
  logic [2:0]    fill_sel;
  logic [2:0]    ver_sel;
  logic [2:0]    drain_sel;

  logic          grant_ok;
  logic          verify_begin;
  logic          verify_skip;
  logic          drain_begin;

  logic [2:0]    in_fill;
  logic [2:0]    in_verify;
  logic [2:0]    in_drain;

  logic [2:0]    wr_sel_q;
  logic [7:0]    wr_row_q;
  logic [255:0]  wr_data_q;
  logic [2:0]    ver_rd_sel_q;
  logic [1:0]    ver_rd_part_q;
  logic [255:0]  ver_row;
  logic [2:0]    drain_rd_sel_q;

  logic [2:0]    macro_ce;
  logic [7:0]    macro_addr [3];
  logic [255:0]  macro_rdata [3];

  // ==========================================================================
  // Region states
  // ==========================================================================

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      in_fill[r]   = (state[r] == REGION_FILL);
      in_verify[r] = (state[r] == REGION_VERIFY);
      in_drain[r]  = (state[r] == REGION_DRAIN);
    end
  end

  assign grant_ok     = fill_req && !fill_grant && !(|in_fill) &&
                        (state[fill_ptr] == REGION_FREE) && !bist.active;
  assign verify_begin = !(|ver_sel) && !ver_start &&
                        (state[verify_ptr] == REGION_VERIFY);
  assign drain_begin  = !(|drain_sel) && !drain_start &&
                        (state[drain_ptr] == REGION_DRAIN);

  // A block that skipped verification waits in DRAIN under the verify
  // pointer, and a region that has already been drained and freed behind it
  // is passed over as well, so the pointer keeps fill order.
  assign verify_skip  = !(|ver_sel) &&
                        ((state[verify_ptr] == REGION_DRAIN) ||
                         ((state[verify_ptr] == REGION_FREE) && (verify_ptr != fill_ptr)));

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int r = 0; r < 3; r++)
        state[r] <= REGION_FREE;
      verified    <= '0;
      fill_ptr    <= '0;
      verify_ptr  <= '0;
      drain_ptr   <= '0;
      fill_sel    <= '0;
      ver_sel     <= '0;
      drain_sel   <= '0;
      fill_grant  <= 1'b0;
      fill_region <= '0;
      ver_start   <= 1'b0;
      drain_start <= 1'b0;
    end else begin
      fill_grant  <= 1'b0;
      ver_start   <= 1'b0;
      drain_start <= 1'b0;

      // Fill grant, oldest free region
      if (grant_ok) begin
        state[fill_ptr] <= REGION_FILL;
        fill_sel        <= 3'b001 << fill_ptr;
        fill_region     <= fill_ptr;
        fill_grant      <= 1'b1;
        fill_ptr        <= next_region(fill_ptr);
      end

      // Fill end
      if (fill_done) begin
        for (int r = 0; r < 3; r++) begin
          if (fill_sel[r]) begin
            if (fill_desc.outcome == OUTCOME_PASS)
              state[r] <= REGION_VERIFY;
            else
              state[r] <= REGION_DRAIN;
            verified[r] <= 1'b0;
          end
        end
        fill_sel <= '0;
      end

      // Verify start and end
      if (verify_begin) begin
        ver_sel   <= 3'b001 << verify_ptr;
        ver_start <= 1'b1;
      end else if (verify_skip) begin
        verify_ptr <= next_region(verify_ptr);
      end

      if (ver_done) begin
        for (int r = 0; r < 3; r++) begin
          if (ver_sel[r]) begin
            state[r]    <= REGION_DRAIN;
            verified[r] <= ver_pass;
          end
        end
        ver_sel    <= '0;
        verify_ptr <= next_region(verify_ptr);
      end

      // Drain start and release
      if (drain_begin) begin
        drain_sel   <= 3'b001 << drain_ptr;
        drain_start <= 1'b1;
      end

      if (drain_free) begin
        for (int r = 0; r < 3; r++) begin
          if (drain_sel[r])
            state[r] <= REGION_FREE;
        end
        drain_sel <= '0;
        drain_ptr <= next_region(drain_ptr);
      end
    end
  end

  // Descriptors
  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      if (fill_done && fill_sel[r])
        desc[r] <= fill_desc;
    end
  end

  always_comb begin
    ver_desc       = '0;
    drain_desc     = '0;
    drain_verified = 1'b0;
    for (int r = 0; r < 3; r++) begin
      if (ver_sel[r])
        ver_desc = desc[r];
      if (drain_sel[r]) begin
        drain_desc     = desc[r];
        drain_verified = verified[r];
      end
    end
  end

  // ==========================================================================
  // Status and clock enables
  // ==========================================================================

  always_comb begin
    for (int r = 0; r < 3; r++)
      regions_in_use[r] = (state[r] != REGION_FREE);
  end

  assign regions_empty       = !(|regions_in_use);
  assign fill_clock_enable   = rst || bist.active || fill_wake || (|in_fill);
  assign verify_clock_enable = rst || bist.active || (|in_verify);
  assign drain_clock_enable  = rst || bist.active || (|in_drain);

  // ==========================================================================
  // Macro ports
  // ==========================================================================

  // Fill writes are registered here, next to the macros
  always_ff @(posedge clk) begin
    if (rst)
      wr_sel_q <= '0;
    else
      wr_sel_q <= fill_wr_en ? fill_sel : 3'b000;
  end

  always_ff @(posedge clk) begin
    wr_row_q  <= fill_wr_row;
    wr_data_q <= fill_wr_data;
  end

  // Read addresses come straight from the requesting unit's registers, so
  // that read data can be registered here two cycles after the request.
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      macro_ce[r] = wr_sel_q[r] ||
                    (ver_rd_en && ver_sel[r]) ||
                    (drain_rd_en && drain_sel[r]);
      if (wr_sel_q[r])
        macro_addr[r] = wr_row_q;
      else if (ver_sel[r])
        macro_addr[r] = ver_rd_row;
      else
        macro_addr[r] = drain_rd_row;
    end
  end

  for (genvar r = 0; r < 3; r++) begin : g_region
    evl_sram_256x256 u_region (
      .clk       (clk),
      .rst       (rst),
      .ce        (macro_ce[r]),
      .we        (wr_sel_q[r]),
      .addr      (macro_addr[r]),
      .wdata     (wr_data_q),
      .rdata     (macro_rdata[r]),
      .bist      (bist),
      .bist_fail (bist_fail[r])
    );
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      ver_rd_sel_q   <= '0;
      drain_rd_sel_q <= '0;
      ver_rd_valid   <= 1'b0;
    end else begin
      ver_rd_sel_q   <= ver_rd_en ? ver_sel : 3'b000;
      drain_rd_sel_q <= drain_rd_en ? drain_sel : 3'b000;
      ver_rd_valid   <= |ver_rd_sel_q;
    end
  end

  always_ff @(posedge clk)
    ver_rd_part_q <= ver_rd_part;

  // Unselected macros are masked to 0, which also keeps their X out. The
  // verify side takes only the part of the row that was requested.
  assign ver_row = ({256{ver_rd_sel_q[0]}} & macro_rdata[0]) |
                   ({256{ver_rd_sel_q[1]}} & macro_rdata[1]) |
                   ({256{ver_rd_sel_q[2]}} & macro_rdata[2]);

  always_ff @(posedge clk) begin
    ver_rd_data   <= ver_row[64*ver_rd_part_q +: 64];
    drain_rd_data <= ({256{drain_rd_sel_q[0]}} & macro_rdata[0]) |
                     ({256{drain_rd_sel_q[1]}} & macro_rdata[1]) |
                     ({256{drain_rd_sel_q[2]}} & macro_rdata[2]);
  end

endmodule
