// ============================================================================
// lnb_part.sv : Partition with input pass, row sums, partials, apply
// ============================================================================

module lnb_part (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        col_valid,
  input  logic        col_hole,
  input  logic        col_first,
  input  logic        col_last,
  input  logic [47:0] col_data,
  input  logic [31:0] row_mean,
  input  logic [31:0] row_rstd,

  input  logic        gam_we,
  input  logic [8:0]  gam_addr,
  input  logic [15:0] gam_wdata,

  input  logic        cst_valid,
  input  logic [31:0] cst_data,
  input  logic        app_stall,

  input  logic        drn_valid,
  input  logic [8:0]  drn_addr,

  input  logic        scan_en,
  input  logic [3:0]  scan_in,

  output logic        sum_valid,
  output logic [31:0] sum_data,
  output logic        dx_valid,
  output logic [15:0] dx_data,
  output logic        app_rd,
  output logic        drn_rvalid,
  output logic [31:0] drn_rdata,
  output logic        idle,
  output logic [3:0]  scan_out
);

  // ==========================================================================
  // Input registers
  // ==========================================================================
  logic        rst_q;
  logic        col_valid_q;
  logic        col_hole_q;
  logic        col_first_q;
  logic        col_last_q;
  logic [47:0] col_data_q;
  logic [31:0] row_mean_q;
  logic [31:0] row_rstd_q;
  logic        gam_we_q;
  logic [8:0]  gam_addr_q;
  logic [15:0] gam_wdata_q;
  logic        cst_valid_q;
  logic [31:0] cst_data_q;
  logic        app_stall_q;
  logic        drn_valid_q;
  logic [8:0]  drn_addr_q;

  // The reset is registered like every other input, so its fan-out starts
  // at a flop inside the partition.
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      col_valid_q <= 1'b0;
      gam_we_q    <= 1'b0;
      cst_valid_q <= 1'b0;
      app_stall_q <= 1'b0;
      drn_valid_q <= 1'b0;
    end else begin
      col_valid_q <= col_valid;
      gam_we_q    <= gam_we;
      cst_valid_q <= cst_valid;
      app_stall_q <= app_stall;
      drn_valid_q <= drn_valid;
    end
  end

  always_ff @(posedge clk) begin
    col_hole_q  <= col_hole;
    col_first_q <= col_first;
    col_last_q  <= col_last;
    col_data_q  <= col_data;
    row_mean_q  <= row_mean;
    row_rstd_q  <= row_rstd;
    gam_addr_q  <= gam_addr;
    gam_wdata_q <= gam_wdata;
    cst_data_q  <= cst_data;
    drn_addr_q  <= drn_addr;
  end

  // ==========================================================================
  // Input pass
  // ==========================================================================
  logic        gam_rd;
  logic [6:0]  gam_rd_addr;
  logic [63:0] gam_rd_data;

  logic [1:0]       tag_valid;
  logic [1:0]       tag_hole;
  logic [1:0]       tag_start;
  logic [1:0]       tag_last;
  logic [1:0][1:0]  tag_lane;
  logic [1:0][31:0] sum_value;

  logic        rb_valid;
  logic        rb_last;
  logic [8:0]  rb_col;
  logic [63:0] rb_slot;

  logic        ca_req;
  logic [8:0]  ca_col;
  logic [31:0] ca_dyxn;
  logic [31:0] ca_dy;

  logic        norm_busy;
  logic        colacc_busy;

  lnb_norm u_norm (
    .clk          (clk),
    .rst_n        (rst_q),
    .scan_en      (scan_en),
    .in_valid     (col_valid_q),
    .in_first     (col_first_q),
    .in_last      (col_last_q),
    .in_hole      (col_hole_q),
    .in_data      (col_data_q),
    .in_mean      (row_mean_q),
    .in_rstd      (row_rstd_q),
    .gam_rd       (gam_rd),
    .gam_rd_addr  (gam_rd_addr),
    .gam_rd_data  (gam_rd_data),
    .g_tag_valid  (tag_valid[0]),
    .g_tag_hole   (tag_hole[0]),
    .g_tag_start  (tag_start[0]),
    .g_tag_last   (tag_last[0]),
    .g_tag_lane   (tag_lane[0]),
    .g_value      (sum_value[0]),
    .gx_tag_valid (tag_valid[1]),
    .gx_tag_hole  (tag_hole[1]),
    .gx_tag_start (tag_start[1]),
    .gx_tag_last  (tag_last[1]),
    .gx_tag_lane  (tag_lane[1]),
    .gx_value     (sum_value[1]),
    .rb_valid     (rb_valid),
    .rb_last      (rb_last),
    .rb_col       (rb_col),
    .rb_slot      (rb_slot),
    .ca_req       (ca_req),
    .ca_col       (ca_col),
    .ca_dyxn      (ca_dyxn),
    .ca_dy        (ca_dy),
    .busy         (norm_busy)
  );

  lnb_gamma u_gamma (
    .clk      (clk),
    .rst_n    (rst_q),
    .col_rd   (gam_rd),
    .col_addr (gam_rd_addr),
    .col_data (gam_rd_data),
    .wr_req   (gam_we_q),
    .wr_col   (gam_addr_q),
    .wr_value (gam_wdata_q)
  );

  lnb_rowsum u_rowsum (
    .clk       (clk),
    .rst_n     (rst_q),
    .scan_en   (scan_en),
    .tag_valid (tag_valid),
    .tag_hole  (tag_hole),
    .tag_start (tag_start),
    .tag_last  (tag_last),
    .tag_lane  (tag_lane),
    .value     (sum_value),
    .sum_valid (sum_valid),
    .sum_data  (sum_data)
  );

  lnb_colacc u_colacc (
    .clk        (clk),
    .rst_n      (rst_q),
    .scan_en    (scan_en),
    .upd_req    (ca_req),
    .upd_col    (ca_col),
    .upd_dyxn   (ca_dyxn),
    .upd_dy     (ca_dy),
    .drn_valid  (drn_valid_q),
    .drn_addr   (drn_addr_q),
    .drn_rvalid (drn_rvalid),
    .drn_rdata  (drn_rdata),
    .busy       (colacc_busy)
  );

  // ==========================================================================
  // Row buffer and apply pass
  // ==========================================================================
  logic [1:0]       row_ready;
  logic [1:0][7:0]  row_end_word;
  logic [1:0]       row_end_half;
  logic [1:0]       row_release;
  logic             rd_en;
  logic             rd_sel;
  logic [7:0]       rd_addr;
  logic [127:0]     rd_data;

  lnb_rowbuf u_rowbuf (
    .clk          (clk),
    .rst_n        (rst_q),
    .in_valid     (rb_valid),
    .in_last      (rb_last),
    .in_col       (rb_col),
    .in_slot      (rb_slot),
    .row_ready    (row_ready),
    .row_end_word (row_end_word),
    .row_end_half (row_end_half),
    .row_release  (row_release),
    .rd_en        (rd_en),
    .rd_sel       (rd_sel),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data)
  );

  lnb_apply u_apply (
    .clk          (clk),
    .rst_n        (rst_q),
    .scan_en      (scan_en),
    .cst_valid    (cst_valid_q),
    .cst_data     (cst_data_q),
    .app_stall    (app_stall_q),
    .row_ready    (row_ready),
    .row_end_word (row_end_word),
    .row_end_half (row_end_half),
    .row_release  (row_release),
    .rd_en        (rd_en),
    .rd_sel       (rd_sel),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .dx_valid     (dx_valid),
    .dx_data      (dx_data),
    .app_rd       (app_rd)
  );

  // ==========================================================================
  // Idle and scan
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      idle <= 1'b0;
    end else begin
      idle <= !norm_busy && !colacc_busy;
    end
  end

  // Chains are stitched after synthesis.
  assign scan_out = 4'b0000;

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Sum latency: a row's last slot in the input register to its first sum
  // beat in the output register.
  logic       sum_wait;
  logic [5:0] sum_cycles;
  logic       sum_valid_d;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      sum_wait    <= 1'b0;
      sum_cycles  <= '0;
      sum_valid_d <= 1'b0;
    end else begin
      sum_valid_d <= sum_valid;
      if (col_valid_q && col_last_q) begin
        sum_wait   <= 1'b1;
        sum_cycles <= 6'd1;
      end else if (sum_valid && !sum_valid_d) begin
        sum_wait   <= 1'b0;
      end else if (sum_wait && (sum_cycles != 6'd63)) begin
        sum_cycles <= sum_cycles + 6'd1;
      end
    end
  end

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
      reset_cycles <= rst_q ? 3'd0 : reset_cycles + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_q) begin
      assert (!(sum_valid && !sum_valid_d && !(sum_wait && (sum_cycles <= 6'd20))));
      assert (!(col_valid_q && col_last_q && sum_wait));
    end
  end

endmodule
