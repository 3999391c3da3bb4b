// ============================================================================
// lnb_recip.sv : sequential 1/N divider, FP32 result
// ============================================================================

module lnb_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [12:0] row_cols,
  output logic [31:0] invn,
  output logic        invn_ready
);

  logic        load_pending;
  logic        running;
  logic        finishing;
  logic [4:0]  step;
  logic [12:0] divisor;
  logic [13:0] remainder;
  logic [25:0] quotient;
  logic [3:0]  log2n;

  // --------------------------------------------------------------------------
  // Normalize N to [2^12, 2^13)
  // --------------------------------------------------------------------------
  logic [12:0] norm_cols;
  logic [3:0]  norm_log2;

  always_comb begin
    if (row_cols[12]) begin
      norm_cols = row_cols;
      norm_log2 = 4'd12;
    end else if (row_cols[11]) begin
      norm_cols = {row_cols[11:0], 1'b0};
      norm_log2 = 4'd11;
    end else if (row_cols[10]) begin
      norm_cols = {row_cols[10:0], 2'b0};
      norm_log2 = 4'd10;
    end else begin
      norm_cols = {row_cols[9:0], 3'b0};
      norm_log2 = 4'd9;
    end
  end

  // --------------------------------------------------------------------------
  // Restoring division of 2^37 by the normalized N, one bit per cycle
  // --------------------------------------------------------------------------
  // The remainder stays below twice the divisor, so the sign of the 14-bit
  // difference is the quotient bit.
  logic        quotient_bit;
  logic [13:0] difference;
  logic [12:0] rem_kept;

  assign difference   = remainder - {1'b0, divisor};
  assign quotient_bit = !difference[13];
  assign rem_kept     = quotient_bit ? difference[12:0] : remainder[12:0];

  // A start only arms the load, so the divisor is loaded from the row_cols
  // register a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pending <= 1'b1;
      running      <= 1'b0;
      finishing    <= 1'b0;
      step         <= '0;
    end else begin
      finishing <= 1'b0;
      if (start) begin
        load_pending <= 1'b1;
        running      <= 1'b0;
      end else if (load_pending) begin
        load_pending <= 1'b0;
        running      <= 1'b1;
        step         <= '0;
      end else if (running) begin
        step <= step + 5'd1;
        if (step == 5'd25) begin
          running   <= 1'b0;
          finishing <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_pending) begin
      divisor   <= norm_cols;
      log2n     <= norm_log2;
      remainder <= 14'h1000;
      quotient  <= '0;
    end else if (running) begin
      remainder <= {rem_kept[12:0], 1'b0};
      quotient  <= {quotient[24:0], quotient_bit};
    end
  end

  // --------------------------------------------------------------------------
  // Round to nearest even and pack
  // --------------------------------------------------------------------------
  logic        round_up;
  logic [23:0] rounded;
  logic [7:0]  exponent;
  logic [31:0] packed_result;

  assign round_up = quotient[0] & ((|remainder) | quotient[1]);
  assign rounded  = {1'b0, quotient[23:1]} + {23'd0, round_up};

  always_comb begin
    if (quotient[25] || rounded[23]) begin
      exponent      = 8'd127 - {4'd0, log2n};
      packed_result = {1'b0, exponent, 23'd0};
    end else begin
      exponent      = 8'd126 - {4'd0, log2n};
      packed_result = {1'b0, exponent, rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (finishing) begin
      invn <= packed_result;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invn_ready <= 1'b0;
    end else if (start || load_pending) begin
      invn_ready <= 1'b0;
    end else if (finishing) begin
      invn_ready <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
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
    if (reset_seen && rst_n && finishing) begin
      assert (quotient[25] ^ quotient[24]);
    end
  end

endmodule
