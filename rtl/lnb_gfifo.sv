// ============================================================================
// lnb_gfifo.sv : FIFO with clock-gated entries
// ============================================================================

module lnb_gfifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           din,
  input  logic                       pop,
  output logic [WIDTH-1:0]           dout,
  output logic                       empty,
  output logic                       full,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int CNT_W = $clog2(DEPTH + 1);

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  // Each entry loads only through its own clock gate, so no storage bit
  // carries a hold mux. The user must keep push off a full FIFO.
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [CNT_W-1:0] fill;
  logic [WIDTH-1:0] store [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_store
    logic             gclk;
    logic [WIDTH-1:0] entry;

    lnb_icg u_icg (
      .clk     (clk),
      .enable  (push & (write_ptr == PTR_W'(i))),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      entry <= din;
    end

    assign store[i] = entry;
  end

  // --------------------------------------------------------------------------
  // Pointers and fill level
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      fill      <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + PTR_W'(1);
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + PTR_W'(1);
      end
      fill <= fill + CNT_W'(push) - CNT_W'(pop);
    end
  end

  assign dout  = store[read_ptr];
  assign empty = (fill == '0);
  assign full  = (fill == CNT_W'(DEPTH));
  assign count = fill;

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
      assert (!(push && full));
      assert (!(pop && empty));
    end
  end

endmodule
