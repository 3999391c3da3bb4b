// ============================================================================
// lnb_rowsum.sv : Interleaved row sums S1 and S2
// ============================================================================

module lnb_rowsum
  import lnb_fp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // channel 0 is S1 (g), channel 1 is S2 (gx), tags one cycle ahead
  input  logic [1:0]       tag_valid,
  input  logic [1:0]       tag_hole,
  input  logic [1:0]       tag_start,
  input  logic [1:0]       tag_last,
  input  logic [1:0][1:0]  tag_lane,
  input  logic [1:0][31:0] value,

  output logic             sum_valid,
  output logic [31:0]      sum_data
);

  localparam int A = ADD_LAT;

  logic gclk;

  // ==========================================================================
  // Per channel accumulate and combine
  // ==========================================================================
  logic [1:0]       acc_active;
  logic [1:0]       combine_active;
  logic             s2_near;
  logic [1:0]       final_done;
  logic [1:0][31:0] final_sum;

  for (genvar c = 0; c < 2; c++) begin : g_chan

    // ------------------------------------------------------------------------
    // Issue tags and adder tag pipeline
    // ------------------------------------------------------------------------
    // Index 0 is the issue register, index A is aligned with the adder output.
    logic [A:0]  op_valid;
    logic [A:0]  op_write;
    logic [A:0]  op_last;
    logic [1:0]  op_lane [A+1];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        op_valid <= '0;
        op_write <= '0;
        op_last  <= '0;
      end else begin
        op_valid <= {op_valid[A-1:0], tag_valid[c]};
        op_write <= {op_write[A-1:0], tag_valid[c] && !tag_hole[c]};
        op_last  <= {op_last[A-1:0], tag_valid[c] && tag_last[c]};
      end
    end

    always_ff @(posedge gclk) begin
      op_lane[0] <= tag_lane[c];
      for (int k = 1; k <= A; k++) begin
        op_lane[k] <= op_lane[k-1];
      end
    end

    // ------------------------------------------------------------------------
    // Accumulators
    // ------------------------------------------------------------------------
    // A lane's value is its register, or the adder output in the cycle that
    // writes it back.
    logic [31:0] acc [4];
    logic [31:0] acc_now [4];
    logic [31:0] acc_y;
    logic [31:0] acc_b;
    logic [31:0] acc_operand;

    for (genvar k = 0; k < 4; k++) begin : g_lane
      assign acc_now[k] = (op_write[A] && (op_lane[A] == 2'(k))) ? acc_y : acc[k];
    end

    always_ff @(posedge gclk) begin
      if (op_write[A]) begin
        acc[op_lane[A]] <= acc_y;
      end
    end

    // The partner operand is chosen a cycle early from the tags. With a
    // four-cycle adder the previous result of the same lane arrives in the
    // issue cycle itself, so it is forwarded there.
    always_ff @(posedge gclk) begin
      acc_b <= tag_start[c] ? 32'h0000_0000 : acc_now[tag_lane[c]];
    end

    if (A >= 4) begin : g_forward
      logic op_start;

      always_ff @(posedge gclk) begin
        op_start <= tag_start[c];
      end

      assign acc_operand = (!op_start && op_write[A] && (op_lane[A] == op_lane[0])) ? acc_y : acc_b;
    end else begin : g_direct
      assign acc_operand = acc_b;
    end

    lnb_fp_add u_acc (
      .clk (gclk),
      .a   (acc_operand),
      .b   (value[c]),
      .y   (acc_y)
    );

    assign acc_active[c] = |op_valid;

    // ------------------------------------------------------------------------
    // Row end snapshot
    // ------------------------------------------------------------------------
    // The pair without the last lane is final one cycle before the last
    // result and is taken first, so the pair adds need a single adder.
    logic        early_lo;
    logic [31:0] pair_a;
    logic [31:0] pair_b;
    logic        last_lane_hi;

    assign last_lane_hi = op_lane[A-1][1];

    always_ff @(posedge gclk) begin
      if (op_last[A-1]) begin
        early_lo <= last_lane_hi;
        pair_a   <= last_lane_hi ? acc_now[0] : acc_now[2];
        pair_b   <= last_lane_hi ? acc_now[1] : acc_now[3];
      end else if (op_last[A]) begin
        pair_a   <= early_lo ? acc_now[2] : acc_now[0];
        pair_b   <= early_lo ? acc_now[3] : acc_now[1];
      end
    end

    // ------------------------------------------------------------------------
    // Combine (P[0] + P[1]) + (P[2] + P[3])
    // ------------------------------------------------------------------------
    // pair_pipe[0] issues the early pair, pair_pipe[1] the late pair and
    // pair_pipe[A+1] the final add, whose result is at final_pipe[A].
    logic [A+1:0] pair_pipe;
    logic [A:0]   final_pipe;
    logic         issue_final;
    logic [31:0]  comb_a;
    logic [31:0]  comb_b;
    logic [31:0]  comb_y;
    logic [31:0]  early_sum;

    assign pair_pipe[0]  = op_last[A];
    assign issue_final   = pair_pipe[A+1];
    assign final_pipe[0] = issue_final;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_pipe[A+1:1]  <= '0;
        final_pipe[A:1]   <= '0;
      end else begin
        pair_pipe[A+1:1]  <= pair_pipe[A:0];
        final_pipe[A:1]   <= final_pipe[A-1:0];
      end
    end

    always_comb begin
      if (issue_final) begin
        comb_a = early_lo ? early_sum : comb_y;
        comb_b = early_lo ? comb_y : early_sum;
      end else begin
        comb_a = pair_a;
        comb_b = pair_b;
      end
    end

    always_ff @(posedge gclk) begin
      if (pair_pipe[A]) begin
        early_sum <= comb_y;
      end
    end

    lnb_fp_add u_comb (
      .clk (gclk),
      .a   (comb_a),
      .b   (comb_b),
      .y   (comb_y)
    );

    assign combine_active[c] = (|pair_pipe) || (|final_pipe[A-1:0]);
    assign final_done[c]     = final_pipe[A];
    assign final_sum[c]      = comb_y;

    if (c == 1) begin : g_near
      assign s2_near = final_pipe[A-1];
    end

  end

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  lnb_icg u_icg (
    .clk     (clk),
    .enable  ((|tag_valid) || (|acc_active) || (|combine_active)),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ==========================================================================
  // Output, S1 then S2 on consecutive cycles
  // ==========================================================================
  // S2 always finishes after S1, so S1 waits in a hold register and leaves
  // one cycle before S2 appears at the adder output.
  logic [31:0] s1_hold;
  logic [31:0] s1_now;

  always_ff @(posedge clk) begin
    if (final_done[0]) begin
      s1_hold <= final_sum[0];
    end
  end

  assign s1_now = final_done[0] ? final_sum[0] : s1_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= s2_near || final_done[1];
    end
  end

  always_ff @(posedge clk) begin
    if (final_done[1]) begin
      sum_data <= final_sum[1];
    end else if (s2_near) begin
      sum_data <= s1_now;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // S1 of a row must be ready when its S2 is one cycle from the output.
  logic s1_fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_fresh <= 1'b0;
    end else if (final_done[0]) begin
      s1_fresh <= 1'b1;
    end else if (s2_near) begin
      s1_fresh <= 1'b0;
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
      reset_cycles <= rst_n ? 3'd0 : reset_cycles + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(s2_near && !s1_fresh && !final_done[0]));
    end
  end

endmodule
