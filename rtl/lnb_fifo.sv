// ============================================================================
// lnb_fifo.sv : Small flop FIFO, first-word fall-through
// ============================================================================

module lnb_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 16
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           push,
  input  logic [WIDTH-1:0]               din,
  input  logic                           pop,
  output logic [WIDTH-1:0]               dout,
  output logic                           empty,
  output logic                           full,
  output logic [$clog2(DEPTH+1)-1:0]     count
);

  localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int CNT_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [CNT_W-1:0] fill;

  logic do_pop;
  logic do_push;

  assign do_pop  = pop & (fill != '0);
  assign do_push = push & ((fill != CNT_W'(DEPTH)) | pop);

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (do_push) begin
      storage[write_ptr] <= din;
    end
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
      if (do_push) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (do_pop) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      fill <= fill + CNT_W'(do_push) - CNT_W'(do_pop);
    end
  end

  assign dout  = storage[read_ptr];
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
      assert (!(push && full && !pop));
      assert (!(pop && empty));
    end
  end

endmodule
