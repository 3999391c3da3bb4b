// ============================================================================
// lnb_dist.sv : row stream distributor and slot issue
// ============================================================================

module lnb_dist #(
  parameter int NUM_PARTS = 6
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      in_valid,
  input  logic [383:0]              in_data,
  output logic                      in_ready,

  input  logic                      stat_valid,
  input  logic [63:0]               stat_data,
  output logic                      stat_ready,

  input  logic [12:0]               row_cols,
  input  logic                      cfg_ready,
  input  logic                      cfg_hold,
  input  logic                      invn_ready,
  input  logic                      drain_active,
  input  logic                      step_close,
  output logic                      step_open,
  output logic                      in_idle,
  output logic [3:0]                rows_accepted,

  output logic                      col_valid,
  output logic                      col_first,
  output logic                      col_last,
  output logic [NUM_PARTS-1:0]      col_hole,
  output logic [NUM_PARTS*48-1:0]   col_data,
  output logic [31:0]               row_mean,
  output logic [31:0]               row_rstd,
  input  logic                      app_rd
);

  localparam int P          = NUM_PARTS;
  localparam bit ALIGNED    = (P == 8);
  localparam int STAT_DEPTH = 4;
  localparam int SCW        = $clog2(STAT_DEPTH + 1);

  // A slot starts at a multiple of gcd(P, 8) inside its beat, so the low
  // offset bits below that step are constant zero.
  localparam int          GRAIN       = (P % 2 != 0) ? 1 : ((P % 4 != 0) ? 2 : ((P % 8 != 0) ? 4 : 8));
  localparam logic [2:0]  OFFSET_MASK = 3'(8 - GRAIN);

  // in_ready is decided a cycle ahead from flops and a taken beat waits a
  // cycle in the pin register, so the skid covers two beats in flight
  // besides the ones the slot window needs.
  localparam int SKID_DEPTH = (P == 7) ? 4 : 3;
  localparam int BCW        = $clog2(SKID_DEPTH + 1);

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------
  logic [383:0] pin_data;
  logic         pin_take;
  logic [63:0]  stat_pin_data;
  logic         stat_pin_take;

  always_ff @(posedge clk) begin
    pin_data      <= in_data;
    stat_pin_data <= stat_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_take      <= 1'b0;
      stat_pin_take <= 1'b0;
    end else begin
      pin_take      <= in_valid & in_ready;
      stat_pin_take <= stat_valid & stat_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Input skid
  // --------------------------------------------------------------------------
  // Entry 0 always holds the oldest beat, so the slot mux sees flops only.
  logic [383:0]   beat [SKID_DEPTH];
  logic [BCW-1:0] beat_count;
  logic [BCW-1:0] beat_count_next;
  logic [BCW-1:0] write_index;
  logic           pop_beat;

  assign write_index     = beat_count - BCW'(pop_beat);
  assign beat_count_next = beat_count + BCW'(pin_take) - BCW'(pop_beat);

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_beat
    logic         load;
    logic         take_pin;
    logic         gclk;
    logic [383:0] load_data;
    logic [383:0] entry;

    assign take_pin = pin_take & (write_index == BCW'(i));

    // The data select leaves out the pop, which only gates the clock. Entry i
    // takes the pin beat at a count of i + 1 with a pop or i without one, and
    // in the other case of each pair it does not load.
    if (i < SKID_DEPTH - 1) begin : g_shift
      logic pick_pin;

      assign pick_pin  = pin_take & ((beat_count == BCW'(i)) | (beat_count == BCW'(i + 1)));
      assign load      = take_pin | (pop_beat & (beat_count > BCW'(i + 1)));
      assign load_data = pick_pin ? pin_data : beat[i+1];
    end else begin : g_last
      assign load      = take_pin;
      assign load_data = pin_data;
    end

    lnb_icg u_icg (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      entry <= load_data;
    end

    assign beat[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else begin
      beat_count <= beat_count_next;
    end
  end

  // --------------------------------------------------------------------------
  // Statistics FIFO
  // --------------------------------------------------------------------------
  // stat_ready keeps push off a full FIFO.
  logic           stat_pop;
  logic [63:0]    stat_head;
  logic           stat_empty;
  logic           stat_full;
  logic [SCW-1:0] stat_count;
  logic [SCW:0]   stat_count_next;

  lnb_gfifo #(
    .WIDTH (64),
    .DEPTH (STAT_DEPTH)
  ) u_stat_fifo (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .push    (stat_pin_take),
    .din     (stat_pin_data),
    .pop     (stat_pop),
    .dout    (stat_head),
    .empty   (stat_empty),
    .full    (stat_full),
    .count   (stat_count)
  );

  assign stat_count_next = {1'b0, stat_count} + (SCW+1)'(stat_pin_take) - (SCW+1)'(stat_pop);

  // Room for the beat that may sit in the pin register and one more.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_ready <= 1'b0;
    end else begin
      stat_ready <= (stat_count_next + (SCW+1)'(stat_ready) < (SCW+1)'(STAT_DEPTH));
    end
  end

  // --------------------------------------------------------------------------
  // Row acceptance and step state
  // --------------------------------------------------------------------------
  // Beats are counted as they leave the pin register.
  logic [9:0] beats_last;
  logic [9:0] in_beat;
  logic [9:0] in_beat_next;
  logic       last_beat;
  logic       step_open_q;
  logic       at_boundary;

  always_ff @(posedge clk) begin
    beats_last <= row_cols[12:3] - 10'd1;
  end

  assign last_beat    = (in_beat == beats_last);
  assign in_beat_next = !pin_take ? in_beat : (last_beat ? 10'd0 : in_beat + 10'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_beat       <= '0;
      rows_accepted <= '0;
      step_open_q   <= 1'b0;
    end else begin
      in_beat <= in_beat_next;
      if (pin_take && last_beat) begin
        rows_accepted <= rows_accepted + 4'd1;
      end
      if (pin_take) begin
        step_open_q <= 1'b1;
      end else if (step_close) begin
        step_open_q <= 1'b0;
      end
    end
  end

  // A beat in the pin register already opens the step, and the registered
  // close takes effect at once.
  assign step_open = (step_open_q & !step_close) | pin_take;

  // DRAIN lets the current row finish, then holds the stream off. The beat
  // taken in this cycle is not known yet, so ready is dropped whenever the
  // last beat of a row may be taken.
  assign at_boundary = (in_beat_next == 10'd0) | ((in_beat_next == beats_last) & in_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ((BCW+1)'(beat_count_next) + (BCW+1)'(in_ready) < (BCW+1)'(SKID_DEPTH))
                & cfg_ready
                & !cfg_hold
                & !(drain_active & at_boundary);
    end
  end

  // --------------------------------------------------------------------------
  // Slot state
  // --------------------------------------------------------------------------
  // cols_left counts the columns of the row from the next slot on, and
  // last_slot is kept registered for it.
  logic [2:0]  offset;
  logic [12:0] cols_left;
  logic [8:0]  slot;
  logic        first_slot;
  logic        last_slot;
  logic        need_next;
  logic        have_data;
  logic        have_stat;
  logic        hazard_ok;
  logic        issue;
  logic [3:0]  offset_sum;

  assign offset_sum = {1'b0, offset} + 4'(P);
  assign need_next  = (offset_sum > 4'd8) & !last_slot;
  assign have_data  = (beat_count != '0) & (!need_next | (beat_count >= BCW'(2)));
  assign have_stat  = !first_slot | (!stat_empty & invn_ready);
  assign issue      = have_data & have_stat & hazard_ok;
  assign pop_beat   = issue & ((offset_sum >= 4'd8) | last_slot);
  assign stat_pop   = issue & first_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset     <= '0;
      slot       <= '0;
      first_slot <= 1'b1;
      last_slot  <= 1'b0;
    end else if (issue) begin
      first_slot <= last_slot;
      if (last_slot) begin
        offset    <= '0;
        slot      <= '0;
        last_slot <= 1'b0;
      end else begin
        offset    <= offset_sum[2:0] & OFFSET_MASK;
        slot      <= slot + 9'd1;
        last_slot <= (cols_left <= 13'(2 * P));
      end
    end
  end

  // Row length changes only with no step open, while no beat is held.
  always_ff @(posedge clk) begin
    if (issue && !last_slot) begin
      cols_left <= cols_left - 13'(P);
    end else if (first_slot || issue) begin
      cols_left <= row_cols;
    end
  end

  // --------------------------------------------------------------------------
  // Row buffer hazard
  // --------------------------------------------------------------------------
  // Slot j of row r may overwrite row buffer word j/2 only once the apply of
  // row r-2 has read it. Reads are counted from partition 0's app_rd.
  logic       app_rd_q;
  logic [1:0] rows_buffered;
  logic [8:0] apply_words;
  logic [7:0] row_last_word;
  logic       row_read_done;
  logic [8:0] words_next;
  logic [1:0] buffered_hold;
  logic [1:0] buffered_issue;
  logic [7:0] half_issue;
  logic       ok_hold;
  logic       ok_issue;

  assign row_read_done = app_rd_q & (apply_words == {1'b0, row_last_word});
  assign words_next    = !app_rd_q ? apply_words : (row_read_done ? 9'd0 : apply_words + 9'd1);

  // The check is made a cycle ahead for both outcomes of this cycle's issue,
  // which then only picks one, so the read count stays off the issue path.
  assign buffered_hold  = rows_buffered - {1'b0, row_read_done};
  assign buffered_issue = rows_buffered + {1'b0, first_slot} - {1'b0, row_read_done};
  assign half_issue     = last_slot ? 8'd0 : slot[8:1] + {7'd0, slot[0]};
  assign ok_hold        = !(first_slot ? (buffered_hold == 2'd2) : (buffered_hold == 2'd3))
                        | (words_next > {1'b0, slot[8:1]});
  assign ok_issue       = !(last_slot ? (buffered_issue == 2'd2) : (buffered_issue == 2'd3))
                        | (words_next > {1'b0, half_issue});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      app_rd_q      <= 1'b0;
      rows_buffered <= '0;
      apply_words   <= '0;
      hazard_ok     <= 1'b1;
    end else begin
      app_rd_q      <= app_rd;
      apply_words   <= words_next;
      rows_buffered <= rows_buffered + {1'b0, stat_pop} - {1'b0, row_read_done};
      hazard_ok     <= issue ? ok_issue : ok_hold;
    end
  end

  // Rows of a step share one length, so the last word of the newest row is
  // also the last word of the row being applied.
  always_ff @(posedge clk) begin
    if (issue && last_slot) begin
      row_last_word <= slot[8:1];
    end
  end

  // --------------------------------------------------------------------------
  // Slot repacking
  // --------------------------------------------------------------------------
  // Column k of the two-beat window; a slot starts at column offset.
  logic [47:0] window [16];

  for (genvar k = 0; k < 16; k++) begin : g_window
    localparam int B = k / 8;
    localparam int C = k % 8;
    assign window[k] = {beat[B][256 + 16*C +: 16], beat[B][128 + 16*C +: 16], beat[B][16*C +: 16]};
  end

  logic col_gclk;
  logic row_gclk;

  lnb_icg u_icg_col (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (col_gclk)
  );

  lnb_icg u_icg_row (
    .clk     (clk),
    .enable  (stat_pop),
    .scan_en (scan_en),
    .gclk    (row_gclk)
  );

  for (genvar p = 0; p < P; p++) begin : g_slot
    logic [47:0] column;

    if (ALIGNED) begin : g_direct
      assign column = window[p];
    end else begin : g_shift
      assign column = window[4'(offset) + 4'(p)];
    end

    always_ff @(posedge col_gclk) begin
      col_data[48*p +: 48] <= column;
    end
  end

  always_ff @(posedge row_gclk) begin
    row_mean <= stat_head[31:0];
    row_rstd <= stat_head[63:32];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_valid <= 1'b0;
      col_first <= 1'b0;
      col_last  <= 1'b0;
      col_hole  <= '0;
    end else begin
      col_valid <= issue;
      col_first <= first_slot;
      col_last  <= last_slot;
      for (int p = 0; p < P; p++) begin
        col_hole[p] <= last_slot & (cols_left[3:0] <= 4'(p));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Drain readiness
  // --------------------------------------------------------------------------
  logic [2:0] quiet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= '0;
    end else if (issue) begin
      quiet <= '0;
    end else if (quiet != 3'd7) begin
      quiet <= quiet + 3'd1;
    end
  end

  assign in_idle = (beat_count == '0) & !pin_take & (in_beat == 10'd0) & (quiet == 3'd7);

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
      assert (!(pin_take && write_index >= BCW'(SKID_DEPTH)));
      assert (!(stat_pin_take && stat_full));
      assert (!(stat_pop && stat_empty));
      assert (!(stat_pop && rows_buffered == 2'd3));
    end
  end

endmodule
