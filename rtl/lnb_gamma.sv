// ============================================================================
// lnb_gamma.sv : Gamma memory, column reads and lane writes
// ============================================================================

module lnb_gamma (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        col_rd,
  input  logic [6:0]  col_addr,
  output logic [63:0] col_data,

  input  logic        wr_req,
  input  logic [8:0]  wr_col,
  input  logic [15:0] wr_value
);

  // ==========================================================================
  // Lane write, read-modify-write of the 64-bit word
  // ==========================================================================
  logic        rmw_read;
  logic        rmw_merge;
  logic        rmw_write;
  logic [8:0]  rmw_col;
  logic [15:0] rmw_value;
  logic [63:0] rmw_word;

  assign rmw_read = wr_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_merge <= 1'b0;
      rmw_write <= 1'b0;
    end else begin
      rmw_merge <= rmw_read;
      rmw_write <= rmw_merge;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_req) begin
      rmw_col   <= wr_col;
      rmw_value <= wr_value;
    end
  end

  // The lane is merged through constant slices. A variable-offset slice
  // write leaves Yosys as a part-select with a negative base, which Verilator
  // misreads in the written netlist.
  always_ff @(posedge clk) begin
    if (rmw_merge) begin
      for (int lane = 0; lane < 4; lane++) begin
        rmw_word[16*lane +: 16] <= (rmw_col[1:0] == 2'(lane)) ? rmw_value : col_data[16*lane +: 16];
      end
    end
  end

  // ==========================================================================
  // Memory
  // ==========================================================================
  logic [6:0] mem_addr;

  always_comb begin
    if (rmw_read) begin
      mem_addr = wr_col[8:2];
    end else if (rmw_write) begin
      mem_addr = rmw_col[8:2];
    end else begin
      mem_addr = col_addr;
    end
  end

  lnb_mem_gamma u_mem (
    .clk   (clk),
    .ce    (col_rd || rmw_read || rmw_write),
    .we    (rmw_write),
    .addr  (mem_addr),
    .wdata (rmw_word),
    .rdata (col_data)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  // The checks start after four reset cycles in a row. The reset
  // synchronizers ahead of this point are shorter, so their random start
  // state cannot pass for a reset. The counter feeds nothing else and is
  // dropped in synthesis, and its start value exists only for simulation.
  /* verilator lint_off PROCASSINIT */
  logic [2:0] reset_cycles = 3'd0;
  /* verilator lint_on PROCASSINIT */
  logic       reset_seen;

  assign reset_seen = reset_cycles == 3'd4;

  always_ff @(posedge clk) begin
    if (!reset_seen) begin
      reset_cycles <= rst_n ? 3'd0 : reset_cycles + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(col_rd && (rmw_read || rmw_merge || rmw_write)));
      assert (!(wr_req && (rmw_merge || rmw_write)));
    end
  end

endmodule
