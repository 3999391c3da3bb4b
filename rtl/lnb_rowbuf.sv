// ============================================================================
// lnb_rowbuf.sv : Ping-pong row buffer between input and apply passes
// ============================================================================

module lnb_rowbuf (
  input  logic            clk,
  input  logic            rst_n,

  // slot from the input pass
  input  logic            in_valid,
  input  logic            in_last,
  input  logic [8:0]      in_col,
  input  logic [63:0]     in_slot,

  // row records for the apply
  output logic [1:0]      row_ready,
  output logic [1:0][7:0] row_end_word,
  output logic [1:0]      row_end_half,
  input  logic [1:0]      row_release,

  // apply read port
  input  logic            rd_en,
  input  logic            rd_sel,
  input  logic [7:0]      rd_addr,
  output logic [127:0]    rd_data
);

  // ==========================================================================
  // Word assembly
  // ==========================================================================
  // An even local column waits in half_low. A word is complete with the odd
  // column, or with a row's last column when that one is even (half word).
  logic [63:0] half_low;
  logic        word_done;
  logic        full_done;
  logic        half_done;
  logic        write_row;

  assign word_done = in_valid && (in_col[0] || in_last);
  assign full_done = word_done && in_col[0];
  assign half_done = word_done && !in_col[0];

  always_ff @(posedge clk) begin
    if (in_valid && !in_col[0]) begin
      half_low <= in_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_row <= 1'b0;
    end else if (in_valid && in_last) begin
      write_row <= ~write_row;
    end
  end

  // ==========================================================================
  // Write holding registers
  // ==========================================================================
  // A write waits while the apply reads its macro. Reads of one macro are at
  // least two cycles apart and full words come at least two cycles apart, so
  // a full word waits at most one cycle. A half word can follow the row's
  // last full word in the next cycle, so it has its own register and can
  // wait two cycles behind that word and a read of the same macro.
  logic         full_pending;
  logic [127:0] full_word;
  logic [7:0]   full_addr;
  logic         full_sel;
  logic         full_last;
  logic         full_now;

  logic         half_pending;
  logic [63:0]  half_slot;
  logic [7:0]   half_addr;
  logic         half_sel;
  logic         half_now;

  logic [1:0]   read_here;

  assign read_here[0] = rd_en && !rd_sel;
  assign read_here[1] = rd_en && rd_sel;
  assign full_now     = full_pending && !read_here[full_sel];
  assign half_now     = half_pending && !read_here[half_sel] && !(full_pending && (full_sel == half_sel));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_pending <= 1'b0;
      half_pending <= 1'b0;
    end else begin
      if (full_done) begin
        full_pending <= 1'b1;
      end else if (full_now) begin
        full_pending <= 1'b0;
      end
      if (half_done) begin
        half_pending <= 1'b1;
      end else if (half_now) begin
        half_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (full_done) begin
      full_word <= {in_slot, half_low};
      full_addr <= in_col[8:1];
      full_sel  <= write_row;
      full_last <= in_last;
    end
    if (half_done) begin
      half_slot <= in_slot;
      half_addr <= in_col[8:1];
      half_sel  <= write_row;
    end
  end

  // ==========================================================================
  // Row records
  // ==========================================================================
  // A row is ready once its last word is in the macro.
  logic [1:0] row_end_full;
  logic [1:0] row_end_halfw;

  for (genvar p = 0; p < 2; p++) begin : g_row
    assign row_end_full[p]  = full_now && full_last && (full_sel == 1'(p));
    assign row_end_halfw[p] = half_now && (half_sel == 1'(p));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_ready <= 2'b00;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (row_end_full[p] || row_end_halfw[p]) begin
          row_ready[p] <= 1'b1;
        end else if (row_release[p]) begin
          row_ready[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (row_end_full[p]) begin
        row_end_word[p] <= full_addr;
        row_end_half[p] <= 1'b0;
      end else if (row_end_halfw[p]) begin
        row_end_word[p] <= half_addr;
        row_end_half[p] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Buffer macros
  // ==========================================================================
  logic [127:0] rdata [2];
  logic         rd_sel_q;
  logic         rd_last;

  for (genvar p = 0; p < 2; p++) begin : g_mem
    logic full_here;
    logic half_here;

    assign full_here = full_pending && (full_sel == 1'(p));
    assign half_here = half_pending && (half_sel == 1'(p));

    lnb_mem_rowbuf u_mem (
      .clk   (clk),
      .ce    (read_here[p] || full_here || half_here),
      .we    (!read_here[p] && (full_here || half_here)),
      .addr  (read_here[p] ? rd_addr : (full_here ? full_addr : half_addr)),
      .wdata (full_here ? full_word : {half_slot, half_slot}),
      .rdata (rdata[p])
    );
  end

  always_ff @(posedge clk) begin
    if (rd_en) begin
      rd_sel_q <= rd_sel;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_last <= 1'b0;
    end else begin
      rd_last <= rd_en;
    end
  end

  assign rd_data = rdata[rd_sel_q];

  // ==========================================================================
  // Checks
  // ==========================================================================
  // A full word waits at most one cycle and a half word at most two.
  logic [1:0] full_age;
  logic [1:0] half_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_age <= '0;
      half_age <= '0;
    end else begin
      full_age <= (full_pending && !full_now && (full_age != 2'd3)) ? full_age + 2'd1 : 2'd0;
      half_age <= (half_pending && !half_now && (half_age != 2'd3)) ? half_age + 2'd1 : 2'd0;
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
      assert (full_age <= 2'd1);
      assert (half_age <= 2'd2);
      assert (!(full_done && full_pending && !full_now));
      assert (!(half_done && half_pending && !half_now));
      assert (!(rd_en && rd_last && (rd_sel == rd_sel_q)));
      assert (!(full_now && row_ready[full_sel]));
      assert (!(half_now && row_ready[half_sel]));
    end
  end

endmodule
