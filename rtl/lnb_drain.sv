// ============================================================================
// lnb_drain.sv : column partial drain sequencer
// ============================================================================

module lnb_drain #(
  parameter int NUM_PARTS = 6
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    drain_pending,
  input  logic                    clear_done,
  input  logic                    in_idle,
  input  logic [3:0]              rows_accepted,
  input  logic [3:0]              rows_finished,
  input  logic [12:0]             row_cols,
  output logic                    drain_start,
  output logic                    draining,
  output logic                    drain_done,

  input  logic [NUM_PARTS-1:0]    part_idle,
  output logic                    parts_idle,

  output logic [NUM_PARTS-1:0]    drn_valid,
  output logic [8:0]              drn_addr,
  input  logic [NUM_PARTS-1:0]    drn_rvalid,
  input  logic [NUM_PARTS*32-1:0] drn_rdata,

  output logic                    drain_valid,
  output logic [63:0]             drain_data,
  output logic                    drain_last,
  input  logic                    drain_ready
);

  localparam int P           = NUM_PARTS;
  // Issue to push takes six cycles and a pop returns its credit through a
  // flop, so nine entries keep one column per cycle.
  localparam int DRAIN_DEPTH = 9;
  localparam int CNTW        = $clog2(DRAIN_DEPTH + 1);

  // --------------------------------------------------------------------------
  // Start condition
  // --------------------------------------------------------------------------
  logic idle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= &part_idle;
    end
  end

  // The start drives single flops only. The column counters return to zero
  // at the end of each drain instead of being cleared here.
  assign parts_idle  = idle_q;
  assign drain_start = drain_pending & !draining & clear_done & in_idle & parts_idle
                     & (rows_accepted == rows_finished);

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------
  // Column c is local column c / P of partition c mod P. Reads are issued
  // only against free FIFO entries, so no response is ever dropped.
  logic [12:0]   last_col;
  logic [12:0]   issue_col;
  logic          issue_end;
  logic          draining_q;
  logic          done_q;
  logic          pop_q;
  logic          issuing;
  logic [2:0]    part_index;
  logic [8:0]    local_col;
  logic [CNTW:0] credit;
  logic          issue;
  logic          fifo_pop;

  assign issue     = issuing & (credit != '0);
  assign issue_end = (issue_col == last_col);

  // The drain ends in the cycle drain_last is taken. The flag is registered
  // for the counters and the step state, and draining falls at once.
  assign draining   = draining_q & !done_q;
  assign drain_done = done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining_q <= 1'b0;
      issuing    <= 1'b0;
      issue_col  <= '0;
      part_index <= '0;
      local_col  <= '0;
      credit     <= (CNTW+1)'(DRAIN_DEPTH);
      drn_valid  <= '0;
    end else begin
      credit <= credit - {CNTW'(0), issue} + {CNTW'(0), pop_q};
      if (drain_start) begin
        draining_q <= 1'b1;
        issuing    <= 1'b1;
      end else if (done_q) begin
        draining_q <= 1'b0;
      end
      drn_valid <= '0;
      if (issue) begin
        drn_valid[part_index] <= 1'b1;
        if (issue_end) begin
          issuing    <= 1'b0;
          issue_col  <= '0;
          part_index <= '0;
          local_col  <= '0;
        end else begin
          issue_col <= issue_col + 13'd1;
          if (part_index == 3'(P - 1)) begin
            part_index <= '0;
            local_col  <= local_col + 9'd1;
          end else begin
            part_index <= part_index + 3'd1;
          end
        end
      end
    end
  end

  // N is latched by holding it while no drain runs.
  always_ff @(posedge clk) begin
    if (!draining_q) begin
      last_col <= row_cols - 13'd1;
    end
    if (issue) begin
      drn_addr <= local_col;
    end
  end

  // --------------------------------------------------------------------------
  // Response collection
  // --------------------------------------------------------------------------
  // Each response is dgamma then dbeta from one partition; consecutive
  // columns come from different partitions, so the dbeta of column c and the
  // dgamma of column c+1 can arrive in the same cycle. Both words are picked
  // straight from the partition output registers; dgamma is always exactly
  // one cycle ahead of its dbeta, so no enables are needed.
  logic [P-1:0]    rvalid_q;
  logic [P-1:0]    gamma_beat;
  logic [P-1:0]    beta_beat;
  logic [31:0]     gamma_word;
  logic [31:0]     beta_word;
  logic [31:0]     gamma_held;
  logic [63:0]     pair;
  logic [12:0]     resp_col;
  logic            push;
  logic            push_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid_q <= '0;
      push     <= 1'b0;
    end else begin
      rvalid_q <= drn_rvalid;
      push     <= |beta_beat;
    end
  end

  assign gamma_beat = drn_rvalid & ~rvalid_q;
  assign beta_beat  = drn_rvalid & rvalid_q;

  always_comb begin
    gamma_word = '0;
    beta_word  = '0;
    for (int p = 0; p < P; p++) begin
      gamma_word = gamma_word | (drn_rdata[32*p +: 32] & {32{gamma_beat[p]}});
      beta_word  = beta_word  | (drn_rdata[32*p +: 32] & {32{beta_beat[p]}});
    end
  end

  always_ff @(posedge clk) begin
    gamma_held <= gamma_word;
    pair       <= {beta_word, gamma_held};
  end

  assign push_last = (resp_col == last_col);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_col <= '0;
    end else if (push) begin
      resp_col <= push_last ? 13'd0 : resp_col + 13'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Output FIFO and register
  // --------------------------------------------------------------------------
  // Reads are issued against free entries only, so push never meets a full
  // FIFO.
  logic [64:0]     fifo_head;
  logic            fifo_empty;
  logic            fifo_full;
  logic [CNTW-1:0] fifo_count;
  logic            load;

  lnb_gfifo #(
    .WIDTH (65),
    .DEPTH (DRAIN_DEPTH)
  ) u_fifo (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .push    (push),
    .din     ({push_last, pair}),
    .pop     (fifo_pop),
    .dout    (fifo_head),
    .empty   (fifo_empty),
    .full    (fifo_full),
    .count   (fifo_count)
  );

  assign load     = drain_ready | !drain_valid;
  assign fifo_pop = load & !fifo_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_last  <= 1'b0;
    end else if (load) begin
      drain_valid <= !fifo_empty;
      drain_last  <= fifo_head[64] & !fifo_empty;
    end
  end

  // drain_ready arrives late in the cycle, so it selects a plain load mux
  // rather than a clock gate enable.
  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      drain_data <= fifo_head[63:0];
    end
  end

  // Pop and end of drain, registered off drain_ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_q  <= 1'b0;
      done_q <= 1'b0;
    end else begin
      pop_q  <= fifo_pop;
      done_q <= drain_valid & drain_ready & drain_last;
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
      assert (!(push && fifo_full));
      assert (!(fifo_pop && fifo_empty));
      assert ({1'b0, fifo_count} + credit <= (CNTW+1)'(DRAIN_DEPTH));
    end
  end

endmodule
