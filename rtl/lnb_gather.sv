// ============================================================================
// lnb_gather.sv : dx slot gather and beat packing
// ============================================================================

module lnb_gather #(
  parameter int NUM_PARTS = 6
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [NUM_PARTS-1:0]    part_dx_valid,
  input  logic [NUM_PARTS*16-1:0] part_dx_data,
  output logic                    app_stall,

  input  logic [12:0]             row_cols,

  output logic                    dx_valid,
  output logic [127:0]            dx_data,
  input  logic                    dx_ready,
  output logic                    row_done
);

  localparam int P        = NUM_PARTS;
  localparam bit ALIGNED  = (P == 8);
  // Slots still in flight when the stall reaches the partitions: top stall
  // register, partition input register, partition output register, top
  // input register. The FIFO holds one beat at full rate, so the stall is
  // raised at two.
  localparam int STALL_AT = 2;
  localparam int DX_DEPTH = STALL_AT + 4;
  localparam int CNTW     = $clog2(DX_DEPTH + 1);

  // Slots start at a multiple of gcd(P, 8) inside a beat.
  localparam int         GRAIN     = (P % 2 != 0) ? 1 : ((P % 4 != 0) ? 2 : ((P % 8 != 0) ? 4 : 8));
  localparam logic [2:0] FILL_MASK = 3'(8 - GRAIN);

  // --------------------------------------------------------------------------
  // Partition inputs
  // --------------------------------------------------------------------------
  logic [P-1:0]    slot_valid_q;
  logic [P*16-1:0] slot_data_q;
  logic            slot_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q <= '0;
    end else begin
      slot_valid_q <= part_dx_valid;
    end
  end

  always_ff @(posedge clk) begin
    slot_data_q <= part_dx_data;
  end

  assign slot_valid = slot_valid_q[0];

  // --------------------------------------------------------------------------
  // Row position
  // --------------------------------------------------------------------------
  // cols_left counts the columns of the row from the next slot on.
  logic        first_slot;
  logic        last_slot;
  logic [12:0] cols_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_slot <= 1'b1;
      last_slot  <= 1'b0;
    end else if (slot_valid) begin
      first_slot <= last_slot;
      last_slot  <= !last_slot & (cols_left <= 13'(2 * P));
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid && !last_slot) begin
      cols_left <= cols_left - 13'(P);
    end else if (first_slot || slot_valid) begin
      cols_left <= row_cols;
    end
  end

  // --------------------------------------------------------------------------
  // Beat packing
  // --------------------------------------------------------------------------
  // Holes at the end of a row are dropped; a row always ends on a beat
  // boundary because N is a multiple of 8.
  logic         emit;
  logic [127:0] beat;

  if (ALIGNED) begin : g_direct
    assign emit = slot_valid;
    assign beat = slot_data_q;
  end else begin : g_pack
    logic [2:0]  fill;
    logic [15:0] held [7];
    logic [15:0] window [15];
    logic [3:0]  fill_sum;
    logic [3:0]  slot_cols;

    assign slot_cols = last_slot ? cols_left[3:0] : 4'(P);
    assign fill_sum = {1'b0, fill} + slot_cols;
    assign emit     = slot_valid & (fill_sum >= 4'd8);

    for (genvar i = 0; i < 15; i++) begin : g_window
      logic [15:0] from_slot;
      always_comb begin
        from_slot = '0;
        for (int p = 0; p < P; p++) begin
          if (4'(i) == {1'b0, fill} + 4'(p)) begin
            from_slot = slot_data_q[16*p +: 16];
          end
        end
      end
      if (i < 7) begin : g_low
        assign window[i] = (3'(i) < fill) ? held[i] : from_slot;
      end else begin : g_high
        assign window[i] = from_slot;
      end
    end

    for (genvar i = 0; i < 8; i++) begin : g_beat
      assign beat[16*i +: 16] = window[i];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill <= '0;
      end else if (slot_valid) begin
        fill <= fill_sum[2:0] & FILL_MASK;
      end
    end

    always_ff @(posedge clk) begin
      if (slot_valid) begin
        for (int i = 0; i < 7; i++) begin
          held[i] <= emit ? window[i + 8] : window[i];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat FIFO and apply stall
  // --------------------------------------------------------------------------
  // The stall keeps emit off a full FIFO.
  logic            fifo_pop;
  logic [128:0]    fifo_head;
  logic            fifo_empty;
  logic            fifo_full;
  logic [CNTW-1:0] fifo_count;

  lnb_gfifo #(
    .WIDTH (129),
    .DEPTH (DX_DEPTH)
  ) u_fifo (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .push    (emit),
    .din     ({last_slot, beat}),
    .pop     (fifo_pop),
    .dout    (fifo_head),
    .empty   (fifo_empty),
    .full    (fifo_full),
    .count   (fifo_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      app_stall <= 1'b0;
    end else begin
      app_stall <= (fifo_count >= CNTW'(STALL_AT));
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  // dx_ready enables the output register directly, so a beat can be replaced
  // in the cycle it is taken. It arrives late in the cycle, so it selects a
  // plain load mux rather than a clock gate enable.
  logic load;
  logic dx_last;

  assign load     = dx_ready | !dx_valid;
  assign fifo_pop = load & !fifo_empty;

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      dx_data <= fifo_head[127:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dx_valid <= 1'b0;
      dx_last  <= 1'b0;
    end else if (load) begin
      dx_valid <= !fifo_empty;
      dx_last  <= fifo_head[128] & !fifo_empty;
    end
  end

  // The row count is fed from a flop, a cycle after the last beat is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_done <= 1'b0;
    end else begin
      row_done <= dx_valid & dx_ready & dx_last;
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
    if (reset_seen && rst_n) begin
      assert (slot_valid_q == {P{slot_valid}});
      assert (!(emit && fifo_full));
      assert (!(fifo_pop && fifo_empty));
    end
  end

endmodule
