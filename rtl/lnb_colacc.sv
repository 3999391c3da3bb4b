// ============================================================================
// lnb_colacc.sv : Column partials dgamma and dbeta, clear and drain
// ============================================================================

module lnb_colacc
  import lnb_fp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // update request two cycles ahead of its operands
  input  logic        upd_req,
  input  logic [8:0]  upd_col,
  input  logic [31:0] upd_dyxn,
  input  logic [31:0] upd_dy,

  input  logic        drn_valid,
  input  logic [8:0]  drn_addr,
  output logic        drn_rvalid,
  output logic [31:0] drn_rdata,

  output logic        busy
);

  localparam int A = ADD_LAT;

  logic gclk;

  // ==========================================================================
  // Clear pass after reset
  // ==========================================================================
  logic       clearing;
  logic [6:0] clear_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing    <= 1'b1;
      clear_entry <= '0;
    end else if (clearing) begin
      clear_entry <= clear_entry + 7'd1;
      if (clear_entry == 7'd127) begin
        clearing <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Update pipeline
  // ==========================================================================
  // Stage 0 reads, stage 1 has the read data, stage 2 issues the adders and
  // stage 2 + A writes back. A column is updated once a row, far apart, so no
  // forwarding is needed.
  localparam int T_WR = 2 + A;

  logic [T_WR:0] upd_pipe;
  logic [8:0]    col_pipe [1:T_WR];

  assign upd_pipe[0] = upd_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_pipe[T_WR:1] <= '0;
    end else begin
      upd_pipe[T_WR:1] <= upd_pipe[T_WR-1:0];
    end
  end

  always_ff @(posedge gclk) begin
    col_pipe[1] <= upd_col;
    for (int k = 2; k <= T_WR; k++) begin
      col_pipe[k] <= col_pipe[k-1];
    end
  end

  lnb_icg u_icg (
    .clk     (clk),
    .enable  (|upd_pipe[T_WR-1:0]),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ==========================================================================
  // Partial memories
  // ==========================================================================
  // Column l lives in memory l mod 4 at entry l div 4.
  logic        read_drain;
  logic [1:0]  read_lane;
  logic [6:0]  read_entry;
  logic [1:0]  read_lane_q;
  logic [63:0] read_word;

  logic        drain_1;
  logic        drain_2;
  logic [8:0]  drain_col_1;

  logic [3:0]  write_en;
  logic [6:0]  write_entry;
  logic [63:0] write_word;
  logic [31:0] dgamma_sum;
  logic [31:0] dbeta_sum;

  logic [63:0] rdata [4];

  assign read_drain = drn_valid;
  assign read_lane  = read_drain ? drn_addr[1:0] : upd_col[1:0];
  assign read_entry = read_drain ? drn_addr[8:2] : upd_col[8:2];

  always_ff @(posedge clk) begin
    read_lane_q <= read_lane;
  end

  assign read_word = rdata[read_lane_q];

  // Writes: clear pass, zero behind a drain read, or the update result.
  always_comb begin
    write_en    = 4'b0000;
    write_entry = col_pipe[T_WR][8:2];
    write_word  = {dbeta_sum, dgamma_sum};
    if (clearing) begin
      write_en    = 4'b1111;
      write_entry = clear_entry;
      write_word  = '0;
    end else if (drain_1) begin
      write_en[drain_col_1[1:0]] = 1'b1;
      write_entry = drain_col_1[8:2];
      write_word  = '0;
    end else if (upd_pipe[T_WR]) begin
      write_en[col_pipe[T_WR][1:0]] = 1'b1;
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_mem
    lnb_mem_partial u_mem (
      .clk   (clk),
      .ren   ((read_drain || upd_req) && (read_lane == 2'(m))),
      .raddr (read_entry),
      .rdata (rdata[m]),
      .wen   (write_en[m]),
      .waddr (write_entry),
      .wdata (write_word)
    );
  end

  // ==========================================================================
  // Read-add-write
  // ==========================================================================
  logic [63:0] old_word;

  always_ff @(posedge gclk) begin
    old_word <= read_word;
  end

  lnb_fp_add u_dgamma (
    .clk (gclk),
    .a   (old_word[31:0]),
    .b   (upd_dyxn),
    .y   (dgamma_sum)
  );

  lnb_fp_add u_dbeta (
    .clk (gclk),
    .a   (old_word[63:32]),
    .b   (upd_dy),
    .y   (dbeta_sum)
  );

  // ==========================================================================
  // Drain response, dgamma then dbeta
  // ==========================================================================
  logic [31:0] dbeta_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_1    <= 1'b0;
      drain_2    <= 1'b0;
      drn_rvalid <= 1'b0;
    end else begin
      drain_1    <= drn_valid;
      drain_2    <= drain_1;
      drn_rvalid <= drain_1 || drain_2;
    end
  end

  always_ff @(posedge clk) begin
    drain_col_1 <= drn_addr;
    if (drain_1) begin
      drn_rdata  <= read_word[31:0];
      dbeta_hold <= read_word[63:32];
    end else if (drain_2) begin
      drn_rdata  <= dbeta_hold;
    end
  end

  assign busy = clearing || (|upd_pipe);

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
      assert (!(drn_valid && upd_req));
      assert (!(drn_valid && (drain_1 || clearing)));
      assert (!(upd_pipe[T_WR] && (drain_1 || clearing)));
      assert (!(upd_req && clearing));
    end
  end

endmodule
