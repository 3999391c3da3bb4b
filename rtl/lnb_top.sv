// ============================================================================
// lnb_top.sv : residual-add and LayerNorm backward unit top
// ============================================================================

module lnb_top #(
  parameter int NUM_PARTS = 6,
  parameter int K         = 4 * NUM_PARTS + 3
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          hclk,
  input  logic          hresetn,

  input  logic          in_valid,
  output logic          in_ready,
  input  logic [383:0]  in_data,

  input  logic          stat_valid,
  output logic          stat_ready,
  input  logic [63:0]   stat_data,

  output logic          dx_valid,
  input  logic          dx_ready,
  output logic [127:0]  dx_data,

  output logic          drain_valid,
  input  logic          drain_ready,
  output logic [63:0]   drain_data,
  output logic          drain_last,

  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [2:0]    ahb_hburst,
  input  logic [3:0]    ahb_hprot,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hresp,

  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [K-1:0]  scan_in,
  output logic [K-1:0]  scan_out
);

  localparam int P = NUM_PARTS;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // The synchronized core reset is registered once more for the top logic and,
  // with the same latency, once per partition.
  logic         core_rst_n_async;
  logic         rst_sync_n;
  logic         top_rst_n;
  logic [P-1:0] part_rst_n;
  logic         fabric_rst_n;

  assign core_rst_n_async = rst_n | test_mode;
  assign fabric_rst_n     = hresetn | test_mode;

  lnb_rst_sync u_rst_sync (
    .clk         (clk),
    .rst_n_async (core_rst_n_async),
    .rst_n_sync  (rst_sync_n)
  );

  always_ff @(posedge clk) begin
    top_rst_n <= rst_sync_n;
  end

  // One flop per partition, kept apart in synthesis, so each reset net
  // leaves from its own flop.
  for (genvar p = 0; p < P; p++) begin : g_rst
    (* keep *) logic rst_q;

    always_ff @(posedge clk) begin
      rst_q <= rst_sync_n;
    end

    assign part_rst_n[p] = rst_q;
  end

  // --------------------------------------------------------------------------
  // Partition boundary
  // --------------------------------------------------------------------------
  logic                 col_valid;
  logic                 col_first;
  logic                 col_last;
  logic [P-1:0]         col_hole;
  logic [P*48-1:0]      col_data;
  logic [31:0]          row_mean;
  logic [31:0]          row_rstd;
  logic [P-1:0]         gam_we;
  logic [8:0]           gam_addr;
  logic [15:0]          gam_wdata;
  logic                 cst_valid;
  logic [31:0]          cst_data;
  logic                 cst_last;
  logic                 app_stall;
  logic [P-1:0]         drn_valid;
  logic [8:0]           drn_addr;
  logic [P-1:0]         sum_valid;
  logic [P*32-1:0]      sum_data;
  logic [P-1:0]         part_dx_valid;
  logic [P*16-1:0]      part_dx_data;
  logic [P-1:0]         app_rd;
  logic [P-1:0]         drn_rvalid;
  logic [P*32-1:0]      drn_rdata;
  logic [P-1:0]         part_idle;

  // --------------------------------------------------------------------------
  // Control wiring
  // --------------------------------------------------------------------------
  logic         dist_in_ready;
  logic         dist_stat_ready;
  logic         gather_dx_valid;
  logic         drain_out_valid;
  logic [12:0]  row_cols;
  logic [31:0]  invn;
  logic         invn_ready;
  logic         ready;
  logic         cfg_hold;
  logic         clear_done;
  logic         drain_pending;
  logic         drain_active;
  logic [3:0]   rows_finished;
  logic [3:0]   rows_accepted;
  logic         step_open;
  logic         in_idle;
  logic         drain_start;
  logic         draining;
  logic         drain_done;
  logic         parts_idle;
  logic         row_done;

  // --------------------------------------------------------------------------
  // Distributor
  // --------------------------------------------------------------------------
  lnb_dist #(
    .NUM_PARTS (P)
  ) u_dist (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_ready      (dist_in_ready),
    .stat_valid    (stat_valid),
    .stat_data     (stat_data),
    .stat_ready    (dist_stat_ready),
    .row_cols      (row_cols),
    .cfg_ready     (ready),
    .cfg_hold      (cfg_hold),
    .invn_ready    (invn_ready),
    .drain_active  (drain_active),
    .step_close    (drain_done),
    .step_open     (step_open),
    .in_idle       (in_idle),
    .rows_accepted (rows_accepted),
    .col_valid     (col_valid),
    .col_first     (col_first),
    .col_last      (col_last),
    .col_hole      (col_hole),
    .col_data      (col_data),
    .row_mean      (row_mean),
    .row_rstd      (row_rstd),
    .app_rd        (app_rd[0])
  );

  // --------------------------------------------------------------------------
  // Row merge
  // --------------------------------------------------------------------------
  lnb_merge #(
    .NUM_PARTS (P)
  ) u_merge (
    .clk       (clk),
    .rst_n     (top_rst_n),
    .sum_valid (sum_valid),
    .sum_data  (sum_data),
    .row_start (col_valid & col_first),
    .row_rstd  (row_rstd),
    .invn      (invn),
    .cst_valid (cst_valid),
    .cst_data  (cst_data),
    .cst_last  (cst_last)
  );

  // --------------------------------------------------------------------------
  // Output gather
  // --------------------------------------------------------------------------
  lnb_gather #(
    .NUM_PARTS (P)
  ) u_gather (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .part_dx_valid (part_dx_valid),
    .part_dx_data  (part_dx_data),
    .app_stall     (app_stall),
    .row_cols      (row_cols),
    .dx_valid      (gather_dx_valid),
    .dx_data       (dx_data),
    .dx_ready      (dx_ready),
    .row_done      (row_done)
  );

  // --------------------------------------------------------------------------
  // Drain sequencer
  // --------------------------------------------------------------------------
  lnb_drain #(
    .NUM_PARTS (P)
  ) u_drain (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .drain_pending (drain_pending),
    .clear_done    (clear_done),
    .in_idle       (in_idle),
    .rows_accepted (rows_accepted),
    .rows_finished (rows_finished),
    .row_cols      (row_cols),
    .drain_start   (drain_start),
    .draining      (draining),
    .drain_done    (drain_done),
    .part_idle     (part_idle),
    .parts_idle    (parts_idle),
    .drn_valid     (drn_valid),
    .drn_addr      (drn_addr),
    .drn_rvalid    (drn_rvalid),
    .drn_rdata     (drn_rdata),
    .drain_valid   (drain_out_valid),
    .drain_data    (drain_data),
    .drain_last    (drain_last),
    .drain_ready   (drain_ready)
  );

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------
  logic        capture_addr;
  logic [2:0]  capture_index;
  logic        capture_write;
  logic        capture_data;
  logic [31:0] capture_wdata;
  logic        request;
  logic        core_up;
  logic        done;
  logic        done_error;
  logic [31:0] done_rdata;
  logic        reg_req;
  logic        reg_write;
  logic [2:0]  reg_index;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic        reg_error;
  logic [31:0] reg_rdata;

  lnb_ahb u_ahb (
    .hclk          (hclk),
    .hresetn       (fabric_rst_n),
    .hsel          (ahb_hsel),
    .haddr         (ahb_haddr),
    .htrans        (ahb_htrans),
    .hwrite        (ahb_hwrite),
    .hsize         (ahb_hsize),
    .hwdata        (ahb_hwdata),
    .hready        (ahb_hready),
    .hreadyout     (ahb_hreadyout),
    .hrdata        (ahb_hrdata),
    .hresp         (ahb_hresp),
    .capture_addr  (capture_addr),
    .capture_index (capture_index),
    .capture_write (capture_write),
    .capture_data  (capture_data),
    .capture_wdata (capture_wdata),
    .request       (request),
    .core_up       (core_up),
    .done          (done),
    .done_error    (done_error),
    .done_rdata    (done_rdata)
  );

  lnb_bridge u_bridge (
    .hclk             (hclk),
    .hresetn          (fabric_rst_n),
    .clk              (clk),
    .rst_n            (top_rst_n),
    .core_rst_n_async (core_rst_n_async),
    .capture_addr     (capture_addr),
    .capture_index    (capture_index),
    .capture_write    (capture_write),
    .capture_data     (capture_data),
    .capture_wdata    (capture_wdata),
    .request          (request),
    .core_up          (core_up),
    .done             (done),
    .done_error       (done_error),
    .done_rdata       (done_rdata),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_index        (reg_index),
    .reg_wdata        (reg_wdata),
    .reg_done         (reg_done),
    .reg_error        (reg_error),
    .reg_rdata        (reg_rdata)
  );

  lnb_regs #(
    .NUM_PARTS (P)
  ) u_regs (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .req           (reg_req),
    .req_write     (reg_write),
    .req_index     (reg_index),
    .req_wdata     (reg_wdata),
    .resp_done     (reg_done),
    .resp_error    (reg_error),
    .resp_rdata    (reg_rdata),
    .step_open     (step_open),
    .draining      (draining),
    .drain_start   (drain_start),
    .row_done      (row_done),
    .parts_idle    (parts_idle),
    .row_cols      (row_cols),
    .invn          (invn),
    .invn_ready    (invn_ready),
    .ready         (ready),
    .cfg_hold      (cfg_hold),
    .clear_done    (clear_done),
    .drain_pending (drain_pending),
    .drain_active  (drain_active),
    .rows_finished (rows_finished),
    .gam_we        (gam_we),
    .gam_addr      (gam_addr),
    .gam_wdata     (gam_wdata)
  );

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------
  for (genvar p = 0; p < P; p++) begin : g_part
    lnb_part u_part (
      .clk        (clk),
      .rst_n      (part_rst_n[p]),
      .col_valid  (col_valid),
      .col_hole   (col_hole[p]),
      .col_first  (col_first),
      .col_last   (col_last),
      .col_data   (col_data[48*p +: 48]),
      .row_mean   (row_mean),
      .row_rstd   (row_rstd),
      .gam_we     (gam_we[p]),
      .gam_addr   (gam_addr),
      .gam_wdata  (gam_wdata),
      .cst_valid  (cst_valid),
      .cst_data   (cst_data),
      .app_stall  (app_stall),
      .drn_valid  (drn_valid[p]),
      .drn_addr   (drn_addr),
      .scan_en    (scan_en),
      .scan_in    (scan_in[4*p +: 4]),
      .sum_valid  (sum_valid[p]),
      .sum_data   (sum_data[32*p +: 32]),
      .dx_valid   (part_dx_valid[p]),
      .dx_data    (part_dx_data[16*p +: 16]),
      .app_rd     (app_rd[p]),
      .drn_rvalid (drn_rvalid[p]),
      .drn_rdata  (drn_rdata[32*p +: 32]),
      .idle       (part_idle[p]),
      .scan_out   (scan_out[4*p +: 4])
    );
  end

  // Top chains are stitched in the flow.
  assign scan_out[K-1:4*P] = '0;

  // --------------------------------------------------------------------------
  // Stream outputs
  // --------------------------------------------------------------------------
  // Handshake outputs fall at once with rst_n, before the synchronized reset
  // reaches their flops.
  assign in_ready    = dist_in_ready & rst_n;
  assign stat_ready  = dist_stat_ready & rst_n;
  assign dx_valid    = gather_dx_valid & rst_n;
  assign drain_valid = drain_out_valid & rst_n;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Row merge round trip, from the first sum beat at a partition output to
  // the third constant beat in the partition input registers.
  logic       sum_seen;
  logic       trip_active;
  logic [5:0] trip_cycles;

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      sum_seen    <= 1'b0;
      trip_active <= 1'b0;
      trip_cycles <= '0;
    end else begin
      sum_seen <= sum_valid[0];
      if (sum_valid[0] && !sum_seen) begin
        trip_active <= 1'b1;
        trip_cycles <= 6'd1;
      end else if (trip_active) begin
        trip_cycles <= trip_cycles + 6'd1;
        if (cst_last) begin
          trip_active <= 1'b0;
        end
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
      reset_cycles <= top_rst_n ? 3'd0 : reset_cycles + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && top_rst_n && trip_active && cst_last) begin
      assert (trip_cycles + 6'd1 <= 6'd32);
    end
  end

endmodule
