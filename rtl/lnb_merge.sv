// ============================================================================
// lnb_merge.sv : row sum merge and row constants
// ============================================================================

module lnb_merge #(
  parameter int NUM_PARTS = 6
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [NUM_PARTS-1:0]    sum_valid,
  input  logic [NUM_PARTS*32-1:0] sum_data,

  input  logic                    row_start,
  input  logic [31:0]             row_rstd,
  input  logic [31:0]             invn,

  output logic                    cst_valid,
  output logic [31:0]             cst_data,
  output logic                    cst_last
);

  import lnb_fp_pkg::ADD_LAT;
  import lnb_fp_pkg::MUL_LAT;

  localparam int P    = NUM_PARTS;
  localparam int NOPS = 2 * (P - 1);

  // --------------------------------------------------------------------------
  // Tree schedule
  // --------------------------------------------------------------------------
  // Both pairwise trees are walked level by level on one adder, S1 and S2
  // operations alternating; S2 starts a cycle behind S1. An operation issues
  // as soon as both operands exist; a result needed in the cycle it leaves
  // the adder is taken from the adder output.
  localparam int SEL_LEFT      = 0;
  localparam int SEL_RIGHT     = 1;
  localparam int SEL_ISSUE     = 2;
  localparam int SEL_FWD_LEFT  = 3;
  localparam int SEL_FWD_RIGHT = 4;
  localparam int SEL_TREE      = 5;

  function automatic int schedule(input int op, input int what);
    int ready [16];
    bit made  [16];
    int count;
    int last_issue;
    int start;
    int result;
    result     = 0;
    count      = 0;
    last_issue = -1;
    for (int i = 0; i < 16; i++) begin
      ready[i] = i / 8;
      made[i]  = 1'b0;
    end
    for (int stride = 1; stride < P; stride = stride * 2) begin
      for (int left = 0; left + stride < P; left = left + 2 * stride) begin
        for (int t = 0; t < 2; t++) begin
          start = last_issue + 1;
          if (ready[8*t + left] > start) begin
            start = ready[8*t + left];
          end
          if (ready[8*t + left + stride] > start) begin
            start = ready[8*t + left + stride];
          end
          if (count == op) begin
            case (what)
              SEL_LEFT:      result = left;
              SEL_RIGHT:     result = left + stride;
              SEL_ISSUE:     result = start;
              SEL_TREE:      result = t;
              SEL_FWD_LEFT:  result = (made[8*t + left] && ready[8*t + left] == start) ? 1 : 0;
              default:       result = (made[8*t + left + stride] && ready[8*t + left + stride] == start) ? 1 : 0;
            endcase
          end
          ready[8*t + left] = start + 1 + ADD_LAT;
          made[8*t + left]  = 1'b1;
          last_issue        = start;
          count             = count + 1;
        end
      end
    end
    return result;
  endfunction

  function automatic logic [NOPS-1:0] leaf_ops(input int leaf, input int tree);
    leaf_ops = '0;
    for (int k = 0; k < NOPS; k++) begin
      if (schedule(k, SEL_LEFT) == leaf && (schedule(k, SEL_TREE) != 0) == (tree != 0)) begin
        leaf_ops[k] = 1'b1;
      end
    end
  endfunction

  // Operand sources: tree1[0..P-1], then tree2[0..P-1], then the adder output
  localparam int NSRC = 2 * P + 1;

  function automatic int operand_source(input int op, input bit right);
    int element;
    bit forward;
    element = schedule(op, right ? SEL_RIGHT : SEL_LEFT);
    forward = (schedule(op, right ? SEL_FWD_RIGHT : SEL_FWD_LEFT) != 0);
    if (forward) begin
      return 2 * P;
    end
    return (schedule(op, SEL_TREE) != 0) ? P + element : element;
  endfunction

  function automatic logic [NOPS-1:0] source_ops(input int source, input bit right);
    source_ops = '0;
    for (int k = 0; k < NOPS; k++) begin
      if (operand_source(k, right) == source) begin
        source_ops[k] = 1'b1;
      end
    end
  endfunction

  // The S2 root leaves the adder in the cycle after the S1 root.
  localparam int ROOT_DONE = schedule(NOPS - 2, SEL_ISSUE) + 1 + ADD_LAT;
  localparam int BEAT_A    = ROOT_DONE + MUL_LAT;
  localparam int BEAT_C    = BEAT_A + 2;
  localparam int K_DONE    = 1 + MUL_LAT;
  localparam int CW        = 6;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  logic [P-1:0]  valid_q;
  logic [P-1:0]  first_beat;
  logic [P-1:0]  second_beat;
  logic          active;
  logic [CW-1:0] step;

  assign first_beat  = sum_valid & ~valid_q;
  assign second_beat = sum_valid & valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      active  <= 1'b0;
      step    <= '0;
    end else begin
      valid_q <= sum_valid;
      if (first_beat[0]) begin
        active <= 1'b1;
        step   <= '0;
      end else if (active) begin
        step <= step + CW'(1);
        if (step == CW'(BEAT_C)) begin
          active <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row statistics queue
  // --------------------------------------------------------------------------
  logic [31:0] rstd_queue [2];
  logic        queue_wr;
  logic        queue_rd;
  logic [31:0] rstd_head;
  logic        row_done;

  assign rstd_head = rstd_queue[queue_rd];
  assign row_done  = active & (step == CW'(BEAT_C));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_wr <= 1'b0;
      queue_rd <= 1'b0;
    end else begin
      if (row_start) begin
        queue_wr <= ~queue_wr;
      end
      if (row_done) begin
        queue_rd <= ~queue_rd;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_start) begin
      rstd_queue[queue_wr] <= row_rstd;
    end
  end

  // --------------------------------------------------------------------------
  // Sum trees
  // --------------------------------------------------------------------------
  logic [31:0]     tree1 [P];
  logic [31:0]     tree2 [P];
  logic [31:0]     add_a;
  logic [31:0]     add_b;
  logic [31:0]     add_y;
  logic [NOPS-1:0] issue_next;
  logic [NOPS-1:0] done_next;
  logic [NSRC-1:0] source_a;
  logic [NSRC-1:0] source_b;
  logic [31:0]     source [NSRC];
  logic [31:0]     operand_a;
  logic [31:0]     operand_b;

  // Issue and write-back are decoded a cycle ahead, so the operand and tree
  // registers see one-hot selects from flops. The first operation issues in
  // the cycle after the first sum beat.
  for (genvar k = 0; k < NOPS; k++) begin : g_op
    localparam int ISSUE = schedule(k, SEL_ISSUE);
    localparam int DONE  = ISSUE + 1 + ADD_LAT;

    if (ISSUE == 0) begin : g_first
      assign issue_next[k] = first_beat[0];
    end else begin : g_later
      assign issue_next[k] = active & (step == CW'(ISSUE - 1));
    end
    assign done_next[k] = active & (step == CW'(DONE - 1));
  end

  for (genvar j = 0; j < NSRC; j++) begin : g_source
    localparam logic [NOPS-1:0] OPS_A = source_ops(j, 1'b0);
    localparam logic [NOPS-1:0] OPS_B = source_ops(j, 1'b1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        source_a[j] <= 1'b0;
        source_b[j] <= 1'b0;
      end else begin
        source_a[j] <= |(issue_next & OPS_A);
        source_b[j] <= |(issue_next & OPS_B);
      end
    end

    if (j < P) begin : g_tree1
      assign source[j] = tree1[j];
    end else if (j < 2 * P) begin : g_tree2
      assign source[j] = tree2[j - P];
    end else begin : g_forward
      assign source[j] = add_y;
    end
  end

  always_comb begin
    operand_a = '0;
    operand_b = '0;
    for (int j = 0; j < NSRC; j++) begin
      operand_a = operand_a | (source[j] & {32{source_a[j]}});
      operand_b = operand_b | (source[j] & {32{source_b[j]}});
    end
  end

  // Operands outside an issue cycle are never used, so they carry no hold.
  always_ff @(posedge clk) begin
    add_a <= operand_a;
    add_b <= operand_b;
  end

  for (genvar p = 0; p < P; p++) begin : g_leaf
    logic write1;
    logic write2;

    localparam logic [NOPS-1:0] OPS_1 = leaf_ops(p, 0);
    localparam logic [NOPS-1:0] OPS_2 = leaf_ops(p, 1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write1 <= 1'b0;
        write2 <= 1'b0;
      end else begin
        write1 <= |(done_next & OPS_1);
        write2 <= |(done_next & OPS_2);
      end
    end

    always_ff @(posedge clk) begin
      if (first_beat[p]) begin
        tree1[p] <= sum_data[32*p +: 32];
      end else if (write1) begin
        tree1[p] <= add_y;
      end
      if (second_beat[p]) begin
        tree2[p] <= sum_data[32*p +: 32];
      end else if (write2) begin
        tree2[p] <= add_y;
      end
    end
  end

  lnb_fp_add u_add (
    .clk (clk),
    .a   (add_a),
    .b   (add_b),
    .y   (add_y)
  );

  // --------------------------------------------------------------------------
  // Scaling: k = rstd * invN, B = k * S1, C = k * S2
  // --------------------------------------------------------------------------
  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [31:0] mul_y;
  logic [31:0] scale;

  // invN is taken straight from the divider. It cannot change while a step
  // is open, and a step closes only after its last row has left the merge.
  always_ff @(posedge clk) begin
    if (step == CW'(0)) begin
      mul_a <= rstd_head;
      mul_b <= invn;
    end else begin
      mul_a <= scale;
      mul_b <= add_y;
    end
    if (step == CW'(K_DONE)) begin
      scale <= mul_y;
    end
  end

  lnb_fp_mul u_mul (
    .clk (clk),
    .a   (mul_a),
    .b   (mul_b),
    .y   (mul_y)
  );

  // --------------------------------------------------------------------------
  // Constant broadcast
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cst_valid <= 1'b0;
      cst_last  <= 1'b0;
    end else begin
      cst_valid <= active & (step >= CW'(BEAT_A)) & (step <= CW'(BEAT_C));
      cst_last  <= row_done;
    end
  end

  always_ff @(posedge clk) begin
    if (step == CW'(BEAT_A)) begin
      cst_data <= rstd_head;
    end else begin
      cst_data <= mul_y;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  logic [1:0] queue_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + {1'b0, row_start} - {1'b0, row_done};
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
      assert (sum_valid == {P{sum_valid[0]}});
      assert (!(first_beat[0] && active));
      assert (!(row_start && !row_done && queue_count == 2'd2));
      assert (!(first_beat[0] && queue_count == 2'd0));
    end
  end

endmodule
