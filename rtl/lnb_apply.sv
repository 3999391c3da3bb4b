// ============================================================================
// lnb_apply.sv : Apply pass, dx + s per column, output FIFO
// ============================================================================

module lnb_apply
  import lnb_fp_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            cst_valid,
  input  logic [31:0]     cst_data,
  input  logic            app_stall,

  // row buffer
  input  logic [1:0]      row_ready,
  input  logic [1:0][7:0] row_end_word,
  input  logic [1:0]      row_end_half,
  output logic [1:0]      row_release,
  output logic            rd_en,
  output logic            rd_sel,
  output logic [7:0]      rd_addr,
  input  logic [127:0]    rd_data,

  output logic            dx_valid,
  output logic [15:0]     dx_data,
  output logic            app_rd
);

  localparam int A = ADD_LAT;
  localparam int M = MUL_LAT;

  // Slot stage 0 presents g and xn to the multipliers, stage T_PUSH has t5.
  localparam int T_T2   = M;
  localparam int T_T5   = M + 2 * A;
  localparam int T_PUSH = M + 3 * A;

  // Room for every result in flight at one slot per cycle, with the head
  // entry, so that an unstalled stream runs at full rate.
  localparam int FIFO_DEPTH = 24;
  localparam int COUNT_W    = $clog2(FIFO_DEPTH + 1);

  logic gclk;

  // ==========================================================================
  // Constant sets
  // ==========================================================================
  // Beats A, B, C fill the set of the next row in order. B is kept negated
  // for the subtract.
  logic [1:0]  cst_beat;
  logic        cst_set;
  logic [1:0]  cst_ready;
  logic [31:0] cst_a [2];
  logic [31:0] cst_b_neg [2];
  logic [31:0] cst_c [2];
  logic        row_start;
  logic        apply_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cst_beat <= 2'd0;
      cst_set  <= 1'b0;
    end else if (cst_valid) begin
      cst_beat <= (cst_beat == 2'd2) ? 2'd0 : cst_beat + 2'd1;
      if (cst_beat == 2'd2) begin
        cst_set <= ~cst_set;
      end
    end else begin
      cst_beat <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (cst_valid) begin
      case (cst_beat)
        2'd0:    cst_a[cst_set]     <= cst_data;
        2'd1:    cst_b_neg[cst_set] <= {~cst_data[31], cst_data[30:0]};
        default: cst_c[cst_set]     <= cst_data;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cst_ready <= 2'b00;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (cst_valid && (cst_beat == 2'd2) && (cst_set == 1'(p))) begin
          cst_ready[p] <= 1'b1;
        end else if (row_start && (apply_parity == 1'(p))) begin
          cst_ready[p] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Word read sequencer
  // ==========================================================================
  // A full word is read every two cycles and a row's closing half word takes
  // one. A row's first word is read in its start cycle, so a half word is
  // followed at once by the next row.
  logic               active;
  logic               cur_sel;
  logic [7:0]         cur_word;
  logic [7:0]         end_word;
  logic               end_half;
  logic               seq_sel;
  logic [7:0]         seq_word;
  logic               word_is_end;
  logic [5:0]         word_slots;
  logic               rd_block;
  logic               credit_ok;
  logic [COUNT_W-1:0] fifo_count;
  logic [5:0]         pending;
  logic               push;

  assign row_start   = !active && cst_ready[apply_parity] && row_ready[apply_parity];
  assign row_release = row_start ? (apply_parity ? 2'b10 : 2'b01) : 2'b00;
  assign seq_sel     = active ? cur_sel : apply_parity;
  assign seq_word    = active ? cur_word : 8'd0;
  assign word_is_end = active ? (cur_word == end_word) : (row_end_word[apply_parity] == 8'd0);
  assign word_slots  = (word_is_end && (active ? end_half : row_end_half[apply_parity])) ? 6'd1 : 6'd2;
  assign credit_ok   = (6'(fifo_count) + pending + 6'd2) <= 6'(FIFO_DEPTH);
  assign rd_en       = (active || row_start) && !rd_block && credit_ok;
  assign rd_sel      = seq_sel;
  assign rd_addr     = seq_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active       <= 1'b0;
      apply_parity <= 1'b0;
      rd_block     <= 1'b0;
    end else begin
      if (row_start) begin
        apply_parity <= ~apply_parity;
      end
      if (rd_en && word_is_end) begin
        active <= 1'b0;
      end else if (row_start) begin
        active <= 1'b1;
      end
      rd_block <= rd_en && (word_slots == 6'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (row_start) begin
      cur_sel  <= apply_parity;
      end_word <= row_end_word[apply_parity];
      end_half <= row_end_half[apply_parity];
    end
    if (rd_en) begin
      cur_word <= seq_word + 8'd1;
    end else if (row_start) begin
      cur_word <= 8'd0;
    end
  end

  // Entries promised to the FIFO by words already read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending + (rd_en ? word_slots : 6'd0) - (push ? 6'd1 : 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      app_rd <= 1'b0;
    end else begin
      app_rd <= rd_en;
    end
  end

  // ==========================================================================
  // Word to slots
  // ==========================================================================
  // Both halves are taken in the cycle after the read, because a write in
  // the next cycle can reload the macro output.
  logic        read_1;
  logic        read_two;
  logic        read_first;
  logic        read_sel;
  logic        high_valid;
  logic        high_sel;
  logic [63:0] high_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_1     <= 1'b0;
      high_valid <= 1'b0;
    end else begin
      read_1     <= rd_en;
      high_valid <= read_1 && read_two;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_en) begin
      read_two   <= (word_slots == 6'd2);
      read_first <= (seq_word == 8'd0);
      read_sel   <= seq_sel;
    end
    if (read_1) begin
      high_sel <= read_sel;
    end
  end

  // ==========================================================================
  // Slot pipeline
  // ==========================================================================
  logic [T_PUSH:0] slot_valid;
  logic            slot_first [T_T2+1];
  logic            slot_sel   [T_T2+1];
  logic [63:0]     slot_word;
  logic [15:0]     s_pipe [1:T_T5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= {slot_valid[T_PUSH-1:0], read_1 || high_valid};
    end
  end

  lnb_icg u_icg (
    .clk     (clk),
    .enable  (read_1 || high_valid || (|slot_valid[T_PUSH-1:0])),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (read_1) begin
      high_slot <= rd_data[127:64];
    end
    slot_word     <= read_1 ? rd_data[63:0] : high_slot;
    slot_first[0] <= read_1 && read_first;
    slot_sel[0]   <= read_1 ? read_sel : high_sel;
    for (int k = 1; k <= T_T2; k++) begin
      slot_first[k] <= slot_first[k-1];
      slot_sel[k]   <= slot_sel[k-1];
    end
  end

  always_ff @(posedge gclk) begin
    s_pipe[1] <= slot_word[15:0];
    for (int k = 2; k <= T_T5; k++) begin
      s_pipe[k] <= s_pipe[k-1];
    end
  end

  // ==========================================================================
  // Row constants in use
  // ==========================================================================
  // Each is loaded when the row's first slot reaches the unit that uses it,
  // so the previous row's last slots still see their own values.
  logic [31:0] use_a;
  logic [31:0] use_b_neg;
  logic [31:0] use_c;

  always_ff @(posedge gclk) begin
    if (read_1 && read_first) begin
      use_a <= cst_a[read_sel];
      use_c <= cst_c[read_sel];
    end
    if (slot_valid[T_T2-1] && slot_first[T_T2-1]) begin
      use_b_neg <= cst_b_neg[slot_sel[T_T2-1]];
    end
  end

  // ==========================================================================
  // t1 = A * g, t3 = C * xn
  // ==========================================================================
  logic [31:0] t1;
  logic [31:0] t3;

  lnb_fp_mul u_t1 (
    .clk (gclk),
    .a   (use_a),
    .b   (f24_to_fp32(slot_word[63:40])),
    .y   (t1)
  );

  lnb_fp_mul u_t3 (
    .clk (gclk),
    .a   (use_c),
    .b   (f24_to_fp32(slot_word[39:16])),
    .y   (t3)
  );

  // ==========================================================================
  // t2 = t1 - B, t4 = t2 - t3, t5 = t4 + s
  // ==========================================================================
  logic [31:0] t2;
  logic [31:0] t4;
  logic [31:0] t5;
  logic [31:0] t3_neg [1:A];

  always_ff @(posedge gclk) begin
    t3_neg[1] <= {~t3[31], t3[30:0]};
    for (int k = 2; k <= A; k++) begin
      t3_neg[k] <= t3_neg[k-1];
    end
  end

  lnb_fp_add u_t2 (
    .clk (gclk),
    .a   (t1),
    .b   (use_b_neg),
    .y   (t2)
  );

  lnb_fp_add u_t4 (
    .clk (gclk),
    .a   (t2),
    .b   (t3_neg[A]),
    .y   (t4)
  );

  lnb_fp_add u_t5 (
    .clk (gclk),
    .a   (t4),
    .b   (bf16_to_fp32(s_pipe[T_T5])),
    .y   (t5)
  );

  // ==========================================================================
  // Output FIFO
  // ==========================================================================
  logic        fifo_empty;
  logic        fifo_full;
  logic        pop;
  logic [15:0] fifo_head;

  assign push = slot_valid[T_PUSH];
  assign pop  = !fifo_empty && !app_stall;

  lnb_fifo #(
    .WIDTH (16),
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk   (clk),
    .rst_n (rst_n),
    .push  (push),
    .din   (fp32_to_bf16(t5)),
    .pop   (pop),
    .dout  (fifo_head),
    .empty (fifo_empty),
    .full  (fifo_full),
    .count (fifo_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dx_valid <= 1'b0;
    end else begin
      dx_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      dx_data <= fifo_head;
    end
  end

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
      assert (!(push && fifo_full && !pop));
      assert ((6'(fifo_count) + pending) <= 6'(FIFO_DEPTH));
      assert (!(cst_valid && (cst_beat == 2'd0) && cst_ready[cst_set]));
    end
  end

endmodule
