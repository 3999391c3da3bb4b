// ==============================================================================
// lnb_tb.sv : self-checking top-level testbench of lnb_top
// ==============================================================================

module lnb_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import lnb_ref_pkg::*;

  // ----------------------------------------------------------------------------
  // Specification figures
  // ----------------------------------------------------------------------------

  localparam real         CLK_PERIOD_NS    = 0.943;
  localparam real         HCLK_PERIOD_NS   = 2.5;
  localparam int          RST_CLK_CYCLES   = 16;
  localparam int          RST_HCLK_CYCLES  = 4;
  localparam int          HRST_HCLK_CYCLES = 4;
  localparam int          STAT_HOLD_CYCLES = 3;
  localparam int          CORE_UP_HCYCLES  = 3;
  localparam int          CLEAR_CYCLES     = 128;
  localparam int          BEAT_COLS        = 8;
  localparam int          COL_STEP         = 8;
  localparam int          MIN_COLS         = 512;
  localparam int          MIN_PARTS        = 6;
  localparam int          FIGURE_ROWS      = 8;
  localparam int          SWEEP_ROWS       = 28;
  localparam int          ODD_ROWS         = 16;
  localparam int          HAZARD_ROWS      = 6;
  localparam int          HAZARD_BURSTS    = 40;
  localparam logic [31:0] ID_VALUE         = 32'h4C4E_4200;

  // Register map
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CMD        = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_ROW_COLS   = 12'h00C;
  localparam logic [11:0] REG_GAMMA_IDX  = 12'h010;
  localparam logic [11:0] REG_GAMMA_DATA = 12'h014;
  localparam logic [11:0] REG_ROW_COUNT  = 12'h018;
  localparam logic [11:0] REG_END        = 12'h01C;
  localparam int          ST_STEP_OPEN   = 0;
  localparam int          ST_PENDING     = 1;
  localparam int          ST_DRAINING    = 2;
  localparam int          ST_READY       = 3;
  localparam logic [31:0] CMD_DRAIN      = 32'h1;

  // AHB-Lite encodings
  localparam logic [1:0]  TRANS_IDLE     = 2'b00;
  localparam logic [1:0]  TRANS_NONSEQ   = 2'b10;
  localparam logic [1:0]  TRANS_SEQ      = 2'b11;
  localparam logic [2:0]  SIZE_WORD      = 3'b010;
  localparam logic [2:0]  BURST_SINGLE   = 3'b000;
  localparam logic [2:0]  BURST_INCR     = 3'b001;
  localparam bit          RESP_OKAY      = 1'b0;
  localparam bit          RESP_ERROR     = 1'b1;

  // Bench limits
  localparam int          ERROR_LIMIT    = 5;
  localparam int          AHB_TIMEOUT    = 2000;
  localparam real         WATCHDOG_NS    = 300000.0;

  // ----------------------------------------------------------------------------
  // Ports of the design
  // ----------------------------------------------------------------------------

  logic         clk           = 1'b0;
  logic         rst_n;
  logic         hclk          = 1'b0;
  logic         hresetn;
  logic         in_valid;
  logic         in_ready;
  logic [383:0] in_data;
  logic         stat_valid;
  logic         stat_ready;
  logic [63:0]  stat_data;
  logic         dx_valid;
  logic         dx_ready;
  logic [127:0] dx_data;
  logic         drain_valid;
  logic         drain_ready;
  logic [63:0]  drain_data;
  logic         drain_last;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  lnb_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .stat_valid    (stat_valid),
    .stat_ready    (stat_ready),
    .stat_data     (stat_data),
    .dx_valid      (dx_valid),
    .dx_ready      (dx_ready),
    .dx_data       (dx_data),
    .drain_valid   (drain_valid),
    .drain_ready   (drain_ready),
    .drain_data    (drain_data),
    .drain_last    (drain_last),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // ----------------------------------------------------------------------------
  // Run settings and common state
  // ----------------------------------------------------------------------------

  string    test_name;
  int       seed;
  real      clk_period;
  int       parts             = 0;
  int       max_cols          = 0;
  lnb_model model;
  longint   cycle             = 0;
  longint   hcycle            = 0;
  int       errors            = 0;
  realtime  clk_rise_time     = 0;
  bit       checking          = 0;
  bit       trace             = 0;
  bit       clk_hold          = 0;
  int       rst_epoch         = 0;
  longint   rst_release_hcycle = 64'sh3FFF_FFFF_FFFF_FFFF;
  int       cases_run         = 0;

  function automatic void fail(string msg);
    errors++;
    $display("BENCH FAIL [%0.3f ns, cycle %0d] %s", $realtime, cycle, msg);
    if (errors >= ERROR_LIMIT) begin
      $error("lnb_tb: %0d mismatches, stopping", errors);
      $finish;
    end
  endfunction

  // Stimulus functions live in classes: Verilator inlines every module task at
  // each call, while class methods stay single functions.
  class rng;
    static function int range(int low, int high);
      return int'($urandom_range(high, low));
    endfunction

    static function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  function automatic int rand_range(int low, int high);
    return rng::range(low, high);
  endfunction

  function automatic bit chance(int percent);
    return rng::chance(percent);
  endfunction

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  initial begin
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = CLK_PERIOD_NS;
    period_ps = int'(clk_period * 1000.0);
    high_ps   = period_ps / 2;
    clk       = 1'b0;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      if (clk_hold)
        wait (!clk_hold);
      clk           = 1'b1;
      clk_rise_time = $realtime;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // The fabric clock starts at a random phase to the core clock
  initial begin
    hclk = 1'b0;
    #(real'($urandom_range(2000, 100)) / 1000.0);
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = ~hclk;
    end
  end

  // ----------------------------------------------------------------------------
  // Row stimulus
  // ----------------------------------------------------------------------------

  typedef enum int {DATA_NORMAL, DATA_SPECIAL, DATA_SUMS, DATA_NEAR} data_kind_t;

  // Row sums: the first slots of a DATA_SUMS row carry gamma 1.0
  localparam int    SUM_SLOTS     = 4;
  localparam logic [15:0] GAMMA_ONE = 16'h3F80;

  class row_plan;
    int          cols;
    logic [31:0] mean;
    logic [31:0] rstd;
    logic [15:0] dy [];
    logic [15:0] x  [];
    logic [15:0] s  [];

    function logic [383:0] beat(int k);
      logic [383:0] data;
      for (int i = 0; i < BEAT_COLS; i++) begin
        data[16*i +: 16]       = dy[k*BEAT_COLS + i];
        data[128 + 16*i +: 16] = x[k*BEAT_COLS + i];
        data[256 + 16*i +: 16] = s[k*BEAT_COLS + i];
      end
      return data;
    endfunction

    // Value generators
    static function logic [15:0] rand_bf16(int exp_low, int exp_high);
      return {1'(rng::range(0, 1)), 8'(rng::range(exp_low, exp_high)), 7'(rng::range(0, 127))};
    endfunction

    static function logic [31:0] rand_fp32(int exp_low, int exp_high);
      return {1'(rng::range(0, 1)), 8'(rng::range(exp_low, exp_high)), 23'($urandom)};
    endfunction

    static function logic [15:0] special_bf16();
      logic sign = 1'(rng::range(0, 1));
      case (rng::range(0, 9))
        0:       return {sign, 8'h00, 7'(rng::range(1, 127))};
        1:       return {sign, 15'h0000};
        2:       return {sign, 8'hFF, 7'h00};
        3:       return {sign, 8'hFF, 7'(rng::range(1, 127))};
        4:       return {sign, 8'hFE, 7'(rng::range(0, 127))};
        5:       return {sign, 8'h01, 7'(rng::range(0, 127))};
        6:       return {sign, 8'(rng::range(200, 254)), 7'(rng::range(0, 127))};
        7:       return {sign, 8'(rng::range(1, 40)), 7'(rng::range(0, 127))};
        default: return rand_bf16(118, 130);
      endcase
    endfunction

    static function logic [31:0] special_fp32();
      logic sign = 1'(rng::range(0, 1));
      case (rng::range(0, 7))
        0:       return {sign, 8'h00, 23'(rng::range(1, 32'h7FFFFF))};
        1:       return {sign, 31'h0};
        2:       return {1'b0, 8'hFF, 23'h0};
        3:       return {sign, 8'hFF, 23'(rng::range(1, 32'h7FFFFF))};
        4:       return {1'b0, 8'(rng::range(200, 254)), 23'($urandom)};
        5:       return {1'b0, 8'(rng::range(1, 30)), 23'($urandom)};
        default: return rand_fp32(124, 130);
      endcase
    endfunction

    // Cancelling pairs of large values leave a row sum that depends on the
    // exact accumulation order, and x = mean turns every zero-dy column into
    // -B, so dx shows that order.
    function void sums_row(int parts);
      logic [15:0] big;
      int          part;
      int          first;
      int          second;
      mean = {rand_bf16(120, 130), 16'h0000};
      for (int c = 0; c < cols; c++) begin
        dy[c] = rng::chance(30) ? rand_bf16(127, 130) : 16'h0000;
        x[c]  = mean[31:16];
        s[c]  = 16'h0000;
      end
      for (int pair = 0; pair < 2; pair++) begin
        big    = {1'b0, 8'(127 + rng::range(24, 27)), 7'(rng::range(0, 127))};
        part   = rng::range(0, parts - 1);
        first  = rng::range(0, SUM_SLOTS - 1);
        second = (first + rng::range(1, SUM_SLOTS - 1)) % SUM_SLOTS;
        first  = first * parts + part;
        second = second * parts + ((pair == 0) ? part : rng::range(0, parts - 1));
        if (first != second) begin
          dy[first]  = big;
          dy[second] = {1'b1, big[14:0]};
        end
      end
    endfunction

    // A NaN or infinity in dy or x reaches both row sums and so every dx of
    // the row, so each special row takes one kind of special value only.
    function void special_row();
      int column;
      case (rng::range(0, 4))
        0: for (int c = 0; c < cols; c++)
             if (rng::chance(10))
               s[c] = special_bf16();
        1: for (int c = 0; c < cols; c++) begin
             if (rng::chance(5))
               dy[c] = {dy[c][15], 8'h00, 7'(rng::range(0, 127))};
             if (rng::chance(5))
               x[c] = {x[c][15], 8'h00, 7'(rng::range(0, 127))};
           end
        2: begin
          column = rng::range(0, cols - 1);
          if (rng::chance(50))
            dy[column] = special_bf16();
          else
            x[column] = special_bf16();
        end
        3: if (rng::chance(50))
             mean = special_fp32();
           else
             rstd = special_fp32();
        default: for (int c = 0; c < cols; c++)
                   if (rng::chance(5))
                     s[c] = {s[c][15], 8'(rng::range(200, 254)), s[c][6:0]};
      endcase
    endfunction

    // x within one unit of the upper half of mean in half the columns, so
    // that x - mean cancels down to any of the low bits of mean
    function void near_row();
      logic [15:0] top = rand_bf16(120, 127);
      mean = {top, 16'(rng::range(1, 65535) >> rng::range(4, 15))};
      for (int c = 0; c < cols; c++)
        if (rng::chance(50))
          x[c] = top + 16'(rng::range(0, 2) - 1);
    endfunction

    static function row_plan make(int cols, data_kind_t kind, int parts);
      row_plan row = new();
      row.cols = cols;
      row.dy   = new[cols];
      row.x    = new[cols];
      row.s    = new[cols];
      row.mean = rand_fp32(118, 127);
      row.rstd = {1'b0, 8'(rng::range(125, 129)), 23'($urandom)};
      for (int c = 0; c < cols; c++) begin
        row.dy[c] = rand_bf16(116, 127);
        row.x[c]  = rand_bf16(119, 128);
        row.s[c]  = rand_bf16(116, 127);
      end
      if (kind == DATA_SPECIAL)
        row.special_row();
      if (kind == DATA_SUMS)
        row.sums_row(parts);
      if (kind == DATA_NEAR)
        row.near_row();
      return row;
    endfunction
  endclass

  // ----------------------------------------------------------------------------
  // Stream drivers
  // ----------------------------------------------------------------------------

  row_plan plans [$];
  int      plan_in_row       = 0;
  int      plan_in_beat      = 0;
  int      plan_stat_row     = 0;
  bit      in_hold           = 0;
  int      in_pause_row      = -1;
  int      in_pause_beat     = -1;
  int      in_gap_pct        = 0;
  int      stat_gap_pct      = 0;
  int      dx_stall_pct      = 0;
  bit      dx_hold_low       = 0;
  int      drain_stall_pct   = 0;
  bit      drain_hold_low    = 0;
  int      drain_hold_after  = -1;
  bit      dx_hold_last      = 0;
  bit      dx_release_last   = 0;

  function automatic void reset_drivers();
    plans.delete();
    plan_in_row   = 0;
    plan_in_beat  = 0;
    plan_stat_row = 0;
    in_pause_row  = -1;
    in_pause_beat = -1;
  endfunction

  function automatic void queue_rows(int count, int cols, data_kind_t kind);
    for (int i = 0; i < count; i++)
      plans.push_back(row_plan::make(cols, kind, parts));
  endfunction

  always @(posedge clk) begin
    bit in_taken;
    bit stat_taken;
    bit offer;

    in_taken   = rst_n && in_valid && in_ready;
    stat_taken = rst_n && stat_valid && stat_ready;

    // row beats
    if (in_taken) begin
      plan_in_beat++;
      if (plan_in_beat * BEAT_COLS == plans[plan_in_row].cols) begin
        plan_in_row++;
        plan_in_beat = 0;
      end
    end
    if (!in_valid || in_taken || plan_in_row >= plans.size()) begin
      offer = plan_in_row < plans.size() && !in_hold && !chance(in_gap_pct)
              && !(plan_in_row == in_pause_row && plan_in_beat == in_pause_beat);
      in_valid <= offer;
      if (offer)
        in_data <= plans[plan_in_row].beat(plan_in_beat);
      else
        in_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                    $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end

    // statistics
    if (stat_taken)
      plan_stat_row++;
    if (!stat_valid || stat_taken || plan_stat_row >= plans.size()) begin
      offer      = plan_stat_row < plans.size() && !chance(stat_gap_pct);
      stat_valid <= offer;
      if (offer)
        stat_data <= {plans[plan_stat_row].rstd, plans[plan_stat_row].mean};
      else
        stat_data <= {$urandom, $urandom};
    end
  end

  // ----------------------------------------------------------------------------
  // Expected behaviour of the core
  // ----------------------------------------------------------------------------

  class taken_row;
    int          cols;
    int          beats;
    logic [15:0] dy [];
    logic [15:0] x  [];
    logic [15:0] s  [];
  endclass

  // Register and step state as the bench knows it
  int          reg_row_cols      = 0;
  int          reg_gamma_idx     = 0;
  int          rows_out          = 0;
  bit          step_open         = 0;
  bit          drain_req         = 0;
  bit          drain_confirmed   = 0;
  bit          drain_active      = 0;
  int          drain_cols        = 0;
  int          drain_col         = 0;
  int          drains_done       = 0;
  int          drain_beats       = 0;
  longint      release_cycle     = 0;

  // Rows and expected outputs
  taken_row    cur_row;
  taken_row    rows_taken [$];
  logic [63:0] stats_taken [$];
  logic [127:0] exp_dx [$];
  int          exp_dx_row [$];
  bit          exp_dx_last [$];
  int          rows_in           = 0;
  int          rows_modelled     = 0;
  int          in_beats          = 0;
  longint      last_in_cycle     = 0;
  longint      row_end_cycle [$];

  // Previous sample for the stream rules
  bit           prev_valid_dx     = 0;
  bit           prev_ready_dx     = 0;
  logic [127:0] prev_dx_data;
  bit           prev_valid_drain  = 0;
  bit           prev_ready_drain  = 0;
  logic [64:0]  prev_drain;
  bit           prev_rst_n        = 0;

  function automatic void core_reset_model();
    reset_drivers();
    cur_row       = null;
    rows_taken.delete();
    stats_taken.delete();
    exp_dx.delete();
    exp_dx_row.delete();
    exp_dx_last.delete();
    row_end_cycle.delete();
    if (model != null)
      model.clear_partials();
    reg_row_cols    = max_cols;
    reg_gamma_idx   = 0;
    rows_out        = 0;
    rows_in         = 0;
    rows_modelled   = 0;
    step_open       = 1'b0;
    drain_req       = 1'b0;
    drain_confirmed = 1'b0;
    drain_active    = 1'b0;
  endfunction

  function automatic void take_in(logic [383:0] data);
    if (cycle - release_cycle < CLEAR_CYCLES)
      fail($sformatf("in beat accepted %0d cycles after core reset, before the clear pass can end",
                     cycle - release_cycle));
    if (drain_active)
      fail("in beat accepted during a drain");
    if (cur_row == null) begin
      if (drain_confirmed)
        fail("first beat of a row accepted while DRAIN was pending");
      cur_row       = new();
      cur_row.cols  = reg_row_cols;
      cur_row.beats = 0;
      cur_row.dy    = new[reg_row_cols];
      cur_row.x     = new[reg_row_cols];
      cur_row.s     = new[reg_row_cols];
      step_open     = 1'b1;
    end
    for (int i = 0; i < BEAT_COLS; i++) begin
      cur_row.dy[cur_row.beats*BEAT_COLS + i] = data[16*i +: 16];
      cur_row.x[cur_row.beats*BEAT_COLS + i]  = data[128 + 16*i +: 16];
      cur_row.s[cur_row.beats*BEAT_COLS + i]  = data[256 + 16*i +: 16];
    end
    cur_row.beats++;
    in_beats++;
    last_in_cycle = cycle;
    if (cur_row.beats * BEAT_COLS == cur_row.cols) begin
      rows_taken.push_back(cur_row);
      cur_row = null;
      rows_in++;
    end
  endfunction

  // Rows pair with statistics in order; the model runs once both are in
  function automatic void model_rows();
    taken_row    row;
    logic [63:0] stat;
    logic [15:0] dx [];
    logic [127:0] beat;
    while (rows_taken.size() > 0 && stats_taken.size() > 0) begin
      row  = rows_taken.pop_front();
      stat = stats_taken.pop_front();
      model.row(row.cols, fp_recip(row.cols), stat[31:0], stat[63:32], row.dy, row.x, row.s, dx);
      for (int k = 0; k < row.cols / BEAT_COLS; k++) begin
        for (int i = 0; i < BEAT_COLS; i++)
          beat[16*i +: 16] = dx[k*BEAT_COLS + i];
        exp_dx.push_back(beat);
        exp_dx_row.push_back(rows_modelled);
        exp_dx_last.push_back((k + 1) * BEAT_COLS == row.cols);
      end
      rows_modelled++;
    end
  endfunction

  function automatic void take_dx(logic [127:0] data);
    logic [127:0] want;
    int           row;
    bit           last;
    if (exp_dx.size() == 0) begin
      fail($sformatf("dx beat %h with no row waiting for output", data));
      return;
    end
    want = exp_dx.pop_front();
    row  = exp_dx_row.pop_front();
    last = exp_dx_last.pop_front();
    if (data !== want)
      fail($sformatf("dx row %0d: got %h, expected %h", row, data, want));
    if (last) begin
      rows_out++;
      row_end_cycle.push_back(cycle);
      dx_release_last = 1'b0;
    end
  endfunction

  function automatic void drain_start();
    if (!drain_req)
      fail("drain_valid without a DRAIN request");
    if (cur_row != null)
      fail($sformatf("drain started with a row partly accepted (%0d beats)", cur_row.beats));
    if (rows_taken.size() != 0)
      fail("drain started before a row had its statistics");
    if (exp_dx.size() != 0)
      fail($sformatf("drain started with %0d dx beats of accepted rows still to come", exp_dx.size()));
    if (cycle - release_cycle < CLEAR_CYCLES)
      fail("drain started before the clear pass can end");
    drain_active = 1'b1;
    drain_cols   = reg_row_cols;
    drain_col    = 0;
  endfunction

  function automatic void take_drain(logic [63:0] data, logic last);
    logic [63:0] want;
    bit          want_last;
    want      = {model.dbeta[drain_col], model.dgamma[drain_col]};
    want_last = drain_col == drain_cols - 1;
    if (data !== want || last !== want_last)
      fail($sformatf("drain column %0d: got %h last %b, expected %h last %b",
                     drain_col, data, last, want, want_last));
    model.dgamma[drain_col] = 32'd0;
    model.dbeta[drain_col]  = 32'd0;
    drain_col++;
    drain_beats++;
    if (last || want_last) begin
      drain_active    = 1'b0;
      drain_req       = 1'b0;
      drain_confirmed = 1'b0;
      step_open       = 1'b0;
      drains_done++;
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Core-side monitor
  // ----------------------------------------------------------------------------

  always @(posedge clk) begin
    cycle++;
    if (checking) begin
      if (!rst_n) begin
        if (in_ready || stat_ready || dx_valid || drain_valid)
          fail($sformatf("handshake output high during rst_n (in_ready %b stat_ready %b dx_valid %b drain_valid %b)",
                         in_ready, stat_ready, dx_valid, drain_valid));
      end else begin
        if ($isunknown({in_ready, stat_ready, dx_valid, drain_valid}))
          fail("unknown handshake output after reset");
        if (dx_valid && $isunknown(dx_data))
          fail("unknown dx_data with dx_valid");
        if (drain_valid && $isunknown({drain_data, drain_last}))
          fail("unknown drain data with drain_valid");
        if (in_ready && cycle - release_cycle < CLEAR_CYCLES)
          fail($sformatf("in_ready high %0d cycles after rst_n, before the clear pass can end",
                         cycle - release_cycle));
        if (stat_ready && cycle - release_cycle <= STAT_HOLD_CYCLES)
          fail($sformatf("stat_ready high in cycle %0d after rst_n", cycle - release_cycle));

        // stream rules: a beat waits unchanged until taken
        if (prev_rst_n && prev_valid_dx && !prev_ready_dx
            && (!dx_valid || dx_data !== prev_dx_data))
          fail("dx beat withdrawn or changed before it was taken");
        if (prev_rst_n && prev_valid_drain && !prev_ready_drain
            && (!drain_valid || {drain_last, drain_data} !== prev_drain))
          fail("drain beat withdrawn or changed before it was taken");

        if (in_valid && in_ready)
          take_in(in_data);
        if (stat_valid && stat_ready)
          stats_taken.push_back(stat_data);
        model_rows();
        if (dx_valid && exp_dx.size() == 0)
          fail("dx_valid with no accepted row waiting for output");
        else if (dx_valid && dx_ready)
          take_dx(dx_data);
        if (drain_valid && !drain_active)
          drain_start();
        if (drain_valid && drain_ready)
          take_drain(drain_data, drain_last);
      end
    end
    prev_rst_n       = rst_n;
    prev_valid_dx    = dx_valid;
    prev_ready_dx    = dx_ready;
    prev_dx_data     = dx_data;
    prev_valid_drain = drain_valid;
    prev_ready_drain = drain_ready;
    prev_drain       = {drain_last, drain_data};

    // output backpressure, with each row's last dx beat held while asked
    dx_ready    <= !dx_hold_low && !chance(dx_stall_pct)
                   && !(dx_hold_last && !dx_release_last && exp_dx_last.size() > 0 && exp_dx_last[0]);
    drain_ready <= !drain_hold_low && !chance(drain_stall_pct);
  end

  // Once enough drain beats have gone, hold drain_ready low
  always @(posedge clk)
    if (drain_hold_after >= 0 && drain_active && drain_col >= drain_hold_after)
      drain_hold_low = 1'b1;

  // ----------------------------------------------------------------------------
  // AHB-Lite master and a second slave on the same bus
  // ----------------------------------------------------------------------------

  class ahb_op;
    bit          sel      = 1'b1;
    logic [1:0]  trans    = TRANS_NONSEQ;
    logic [2:0]  burst    = BURST_SINGLE;
    bit          write;
    logic [11:0] addr;
    logic [2:0]  size     = SIZE_WORD;
    logic [31:0] wdata;
    int          gap;
    int          cut_at;
    bit          hold;
    bit          expect_resp_known;
    bit          expect_resp;
    bit          expect_data_known;
    logic [31:0] expect_data;
    logic [31:0] expect_mask  = 32'hFFFF_FFFF;
    bit          apply        = 1'b1;
    bit          defer_check;
    string       what         = "register";
    bit          launched;
    bit          done;
    bit          cut;
    bit          resp;
    logic [31:0] rdata;
    longint      launch_hcycle;
    longint      done_hcycle;
    longint      launch_cycle;
    longint      done_cycle;
    int          launch_epoch;
    int          done_epoch;
    int          rows_at_launch;
    int          rows_at_settle;
  endclass

  ahb_op   ahb_queue [$];
  ahb_op   addr_op;
  ahb_op   data_op;
  bit      fabric_reset_request = 0;
  longint  fabric_reset_at      = -1;
  bit      in_fabric_reset      = 0;
  longint  fabric_release_hcycle = -1;
  bit      fabric_known         = 0;
  int      fabric_reset_edges   = 0;
  bit      data_owner           = 0;
  bit      data_idle_sel        = 0;
  bit      other_ready          = 1;
  bit      error_first          = 0;
  event    fabric_reset_begin;

  // Rows out at each of the last hclk edges. Read data cross to hclk
  // without a synchronizer, so they must have settled before the two edges
  // in which the acknowledge crosses.
  localparam int ROWS_HISTORY   = 8;
  localparam int SETTLE_HCYCLES = 3;
  int      rows_at_hcycle [ROWS_HISTORY];

  assign ahb_hready = data_owner ? ahb_hreadyout : other_ready;

  task automatic drive_idle();
    ahb_hsel   <= 1'(rand_range(0, 1));
    ahb_haddr  <= 12'($urandom);
    ahb_htrans <= TRANS_IDLE;
    ahb_hwrite <= 1'(rand_range(0, 1));
    ahb_hsize  <= 3'($urandom);
    ahb_hburst <= 3'($urandom);
    ahb_hprot  <= 4'($urandom);
  endtask

  function automatic void finish_op(ahb_op op);
    if (trace)
      $display("ahb [%0.3f ns hcycle %0d] %s %s %h size %0d data %h: %s %h (launched hcycle %0d)",
               $realtime, hcycle, op.what, op.write ? "write" : "read", op.addr, op.size, op.wdata,
               op.cut ? "cut" : op.resp ? "ERROR" : "OKAY", op.rdata, op.launch_hcycle);
    op.done        = 1'b1;
    op.done_cycle  = cycle;
    op.done_hcycle = hcycle;
    op.done_epoch  = rst_epoch;
    op.rows_at_settle = rows_at_hcycle[(hcycle - SETTLE_HCYCLES) % ROWS_HISTORY];
    if (!op.defer_check)
      ahb_check(op);
  endfunction

  always @(posedge hclk) begin
    bit bus_ready;
    bit advance;
    bit owner_next;
    hcycle++;
    rows_at_hcycle[hcycle % ROWS_HISTORY] = rows_out;
    bus_ready  = ahb_hready;
    advance    = 1'b0;
    owner_next = 1'b0;

    // data phase: response checks, completion, next address phase taken.
    // The slave's responses are judged only once hresetn has cleared it,
    // since a run that starts with rst_n alone leaves it in its start state.
    if (!in_fabric_reset) begin
      if (data_owner && fabric_known) begin
        if ($isunknown({ahb_hreadyout, ahb_hresp}))
          fail("unknown HREADYOUT or HRESP");
        if (data_idle_sel && (!ahb_hreadyout || ahb_hresp))
          fail("IDLE transfer did not get a zero-wait OKAY");
        if (error_first && !(ahb_hreadyout && ahb_hresp))
          fail("ERROR response not completed in its second cycle");
        if (ahb_hreadyout && ahb_hresp && !error_first)
          fail("one-cycle ERROR response");
        if (data_op != null)
          if (ahb_hreadyout && !ahb_hresp && !data_op.write && $isunknown(ahb_hrdata))
            fail("unknown HRDATA on an OKAY read");
        error_first = !ahb_hreadyout && ahb_hresp;
      end
      if (bus_ready) begin
        if (data_op != null) begin
          data_op.resp  = data_op.sel ? ahb_hresp : RESP_OKAY;
          data_op.rdata = ahb_hrdata;
          finish_op(data_op);
        end
        error_first   = 1'b0;
        data_idle_sel = ahb_hsel && ahb_htrans == TRANS_IDLE;
        data_op       = null;
        if (addr_op != null) begin
          if (addr_op.trans != TRANS_IDLE)
            data_op = addr_op;
          else
            finish_op(addr_op);
        end
        addr_op    = null;
        advance    = 1'b1;
        owner_next = ahb_hsel;
      end
    end

    // fabric reset asserted on this edge: whatever is still on the bus is lost
    if (!in_fabric_reset && (fabric_reset_request || hcycle == fabric_reset_at)) begin
      fabric_reset_request = 1'b0;
      fabric_reset_at      = -1;
      in_fabric_reset      = 1'b1;
      fabric_reset_edges   = 0;
      if (addr_op != null) begin
        addr_op.cut = 1'b1;
        finish_op(addr_op);
      end
      if (data_op != null) begin
        data_op.cut = 1'b1;
        finish_op(data_op);
      end
      addr_op = null;
      data_op = null;
      if (trace)
        $display("hresetn driven low at hcycle %0d", hcycle);
      -> fabric_reset_begin;
    end

    // held low for its minimum length, outputs idle from the second edge on
    if (in_fabric_reset) begin
      if (fabric_reset_edges >= 2 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== RESP_OKAY))
        fail($sformatf("HREADYOUT %b HRESP %b during hresetn", ahb_hreadyout, ahb_hresp));
      fabric_reset_edges++;
      if (fabric_reset_edges > HRST_HCLK_CYCLES) begin
        in_fabric_reset = 1'b0;
        fabric_known    = 1'b1;
        fabric_release_hcycle = hcycle;
        hresetn        <= 1'b1;
        advance         = 1'b1;
      end else begin
        hresetn       <= 1'b0;
        data_owner    <= 1'b0;
        other_ready   <= 1'b1;
        data_idle_sel  = 1'b0;
        error_first    = 1'b0;
        ahb_hwdata    <= $urandom;
        advance        = 1'b0;
        drive_idle();
      end
    end

    // drive the data phase and the next address phase
    if (advance) begin
      data_owner  <= owner_next;
      other_ready <= 1'b1;
      ahb_hwdata  <= $urandom;
      if (data_op != null) begin
        if (!data_op.sel)
          other_ready <= chance(50);
        if (data_op.write)
          ahb_hwdata <= data_op.wdata;
      end
      if (ahb_queue.size() > 0 && !ahb_queue[0].hold) begin
        if (ahb_queue[0].gap > 0)
          ahb_queue[0].gap--;
        else
          addr_op = ahb_queue.pop_front();
      end
      if (addr_op != null) begin
        addr_op.launched       = 1'b1;
        addr_op.launch_hcycle  = hcycle;
        addr_op.launch_cycle   = cycle;
        addr_op.launch_epoch   = rst_epoch;
        addr_op.rows_at_launch = rows_out;
        if (addr_op.cut_at > 0)
          fabric_reset_at = hcycle + addr_op.cut_at;
        ahb_hsel   <= addr_op.sel;
        ahb_haddr  <= addr_op.addr;
        ahb_htrans <= addr_op.trans;
        ahb_hwrite <= addr_op.write;
        ahb_hsize  <= addr_op.size;
        ahb_hburst <= addr_op.burst;
        ahb_hprot  <= 4'($urandom);
      end else begin
        drive_idle();
      end
    end else if (!in_fabric_reset && data_op != null) begin
      if (!data_op.sel)
        other_ready <= chance(50);
    end
  end

  // ----------------------------------------------------------------------------
  // Register accesses
  // ----------------------------------------------------------------------------

  function automatic bit legal_cols(logic [31:0] value);
    return value >= MIN_COLS && value <= max_cols && value % COL_STEP == 0;
  endfunction

  // Response of the unit to a transfer, from the register state the bench holds
  function automatic bit predict_error(bit write, logic [11:0] addr, logic [2:0] size,
                                       logic [31:0] wdata, bit open);
    if (addr[1:0] != 2'b00 || size != SIZE_WORD || addr >= REG_END)
      return RESP_ERROR;
    if (!write)
      return RESP_OKAY;
    case (addr)
      REG_ID, REG_STATUS, REG_ROW_COUNT: return RESP_ERROR;
      REG_ROW_COLS:                      return open || !legal_cols(wdata);
      REG_GAMMA_IDX:                     return open || wdata >= max_cols;
      REG_GAMMA_DATA:                    return open;
      default:                           return RESP_OKAY;
    endcase
  endfunction

  function automatic void apply_write(logic [11:0] addr, logic [31:0] wdata);
    case (addr)
      REG_ROW_COLS:  reg_row_cols  = int'(wdata[12:0]);
      REG_GAMMA_IDX: reg_gamma_idx = int'(wdata[11:0]);
      REG_GAMMA_DATA: begin
        model.gamma[reg_gamma_idx] = wdata[15:0];
        reg_gamma_idx              = (reg_gamma_idx + 1) % max_cols;
      end
      default: ;
    endcase
  endfunction

  function automatic ahb_op new_op(bit write, logic [11:0] addr, logic [31:0] wdata);
    ahb_op op = new();
    op.write = write;
    op.addr  = addr;
    op.wdata = wdata;
    if (write && addr == REG_CMD && wdata[0])
      drain_req = 1'b1;
    return op;
  endfunction

  task automatic ahb_wait(ahb_op op);
    int count = 0;
    while (!op.done) begin
      @(posedge hclk);
      count++;
      if (count > AHB_TIMEOUT) begin
        fail($sformatf("AHB transfer to %h not answered", op.addr));
        return;
      end
    end
  endtask

  // Compare a finished transfer with what was expected of it, then apply it
  function automatic void ahb_check(ahb_op op);
    if (op.cut || !op.sel || op.trans == TRANS_IDLE)
      return;
    if (op.expect_resp_known && op.resp != op.expect_resp)
      fail($sformatf("%s %s %h: response %s, expected %s", op.what, op.write ? "write" : "read",
                     op.addr, op.resp ? "ERROR" : "OKAY", op.expect_resp ? "ERROR" : "OKAY"));
    if (!op.write && op.resp == RESP_OKAY && op.expect_data_known
        && (op.rdata & op.expect_mask) !== (op.expect_data & op.expect_mask))
      fail($sformatf("%s read %h: got %h, expected %h (mask %h)", op.what, op.addr,
                     op.rdata, op.expect_data, op.expect_mask));
    if (!op.write && op.resp == RESP_ERROR && op.launch_epoch == op.done_epoch
        && op.launch_hcycle + 1 - rst_release_hcycle > CORE_UP_HCYCLES
        && predict_error(1'b0, op.addr, op.size, 32'd0, 1'b0) == RESP_OKAY)
      fail($sformatf("%s read %h refused at hclk edge %0d after rst_n", op.what, op.addr,
                     op.launch_hcycle + 1 - rst_release_hcycle));
    if (!op.write && op.resp == RESP_OKAY && op.addr == REG_ROW_COUNT
        && !(op.rdata >= op.rows_at_launch && op.rdata <= op.rows_at_settle))
      fail($sformatf("ROW_COUNT %0d outside %0d..%0d", op.rdata, op.rows_at_launch, op.rows_at_settle));
    if (op.write && op.resp == RESP_OKAY && op.apply)
      apply_write(op.addr, op.wdata);
    if (op.write && op.addr == REG_CMD && op.wdata[0] && op.resp == RESP_OKAY && drain_req)
      drain_confirmed = 1'b1;
  endfunction

  task automatic ahb_do(ahb_op op);
    ahb_queue.push_back(op);
    ahb_wait(op);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] wdata, int want, output bit resp);
    ahb_op op = new_op(1'b1, addr, wdata);
    op.what = "register";
    if (want >= 0) begin
      op.expect_resp_known = 1'b1;
      op.expect_resp       = 1'(want);
    end
    ahb_do(op);
    resp = op.resp;
  endtask

  // Write with the response the register state predicts
  task automatic reg_write_checked(logic [11:0] addr, logic [31:0] wdata);
    bit resp;
    reg_write(addr, wdata, int'(predict_error(1'b1, addr, SIZE_WORD, wdata, step_open)), resp);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data, output bit resp);
    ahb_op op = new_op(1'b0, addr, 32'd0);
    op.what = "register";
    ahb_do(op);
    data = op.rdata;
    resp = op.resp;
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] value, logic [31:0] mask, string what);
    ahb_op op = new_op(1'b0, addr, 32'd0);
    op.what              = what;
    op.expect_resp_known = 1'b1;
    op.expect_resp       = RESP_OKAY;
    op.expect_data_known = 1'b1;
    op.expect_data       = value;
    op.expect_mask       = mask;
    ahb_do(op);
  endtask

  function automatic logic [31:0] status_word(bit open, bit pending, bit draining, bit ready);
    logic [31:0] word = 32'd0;
    word[ST_STEP_OPEN] = open;
    word[ST_PENDING]   = pending;
    word[ST_DRAINING]  = draining;
    word[ST_READY]     = ready;
    return word;
  endfunction

  // Registers after a core reset, STATUS while the unit is idle and ready
  task automatic check_idle_registers(string what);
    reg_expect(REG_ID,        ID_VALUE + 32'(parts),    32'hFFFF_FFFF, what);
    reg_expect(REG_ROW_COLS,  32'(reg_row_cols),        32'hFFFF_FFFF, what);
    reg_expect(REG_GAMMA_IDX, 32'(reg_gamma_idx),       32'hFFFF_FFFF, what);
    reg_expect(REG_ROW_COUNT, 32'(rows_out),            32'hFFFF_FFFF, what);
    reg_expect(REG_STATUS,    status_word(0, 0, 0, 1), 32'hFFFF_FFFF, what);
  endtask

  // Poll STATUS until the bridge answers and READY is set
  task automatic wait_ready();
    logic [31:0] data;
    bit          resp;
    for (int i = 0; i < 400; i++) begin
      reg_read(REG_STATUS, data, resp);
      if (resp == RESP_OKAY && data[ST_READY])
        return;
    end
    fail("STATUS.READY never rose");
  endtask

  // Gamma of consecutive columns from the index register on, written back to back
  task automatic load_gamma(int first, int count);
    ahb_op ops [$];
    ahb_op op;
    reg_write_checked(REG_GAMMA_IDX, 32'(first));
    for (int i = 0; i < count; i++) begin
      op                   = new_op(1'b1, REG_GAMMA_DATA,
                                    {16'($urandom), {1'(rand_range(0, 1)), 8'(rand_range(124, 129)),
                                                     7'(rand_range(0, 127))}});
      op.what              = "gamma";
      op.expect_resp_known = 1'b1;
      op.expect_resp       = RESP_OKAY;
      ops.push_back(op);
      ahb_queue.push_back(op);
    end
    foreach (ops[i])
      ahb_wait(ops[i]);
  endtask

  // One gamma value, written with no step open
  task automatic write_gamma(int column, logic [15:0] value);
    bit resp;
    reg_write(REG_GAMMA_IDX, 32'(column), RESP_OKAY, resp);
    reg_write(REG_GAMMA_DATA, {16'h0000, value}, RESP_OKAY, resp);
  endtask

  // Gamma 1.0 on the first slots, for DATA_SUMS rows
  task automatic load_unit_gamma();
    ahb_op op;
    reg_write_checked(REG_GAMMA_IDX, 32'd0);
    for (int c = 0; c < SUM_SLOTS * parts; c++) begin
      op                   = new_op(1'b1, REG_GAMMA_DATA, {16'h0000, GAMMA_ONE});
      op.what              = "unit gamma";
      op.expect_resp_known = 1'b1;
      op.expect_resp       = RESP_OKAY;
      ahb_queue.push_back(op);
    end
    ahb_wait(op);
  endtask

  task automatic set_row_cols(int cols);
    reg_write_checked(REG_ROW_COLS, 32'(cols));
    wait_ready();
  endtask

  // ----------------------------------------------------------------------------
  // Sequencing
  // ----------------------------------------------------------------------------

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  // Every queued row in, out and checked
  task automatic wait_rows_done(int limit = 200000);
    for (int i = 0; i < limit; i++) begin
      @(posedge clk);
      if (plan_in_row >= plans.size() && plan_stat_row >= plans.size() && cur_row == null
          && rows_taken.size() == 0 && stats_taken.size() == 0 && exp_dx.size() == 0)
        return;
    end
    fail($sformatf("rows not done: %0d of %0d sent, %0d stats, %0d dx beats left",
                   plan_in_row, plans.size(), plan_stat_row, exp_dx.size()));
  endtask

  task automatic wait_drain_done(int drains_before, int limit = 100000);
    for (int i = 0; i < limit; i++) begin
      @(posedge clk);
      if (drains_done > drains_before)
        return;
    end
    fail("drain did not finish");
  endtask

  task automatic drain_step();
    int drains_before = drains_done;
    bit resp;
    reg_write(REG_CMD, CMD_DRAIN, RESP_OKAY, resp);
    wait_drain_done(drains_before);
  endtask

  task automatic wait_in_stalled(int quiet);
    for (int i = 0; i < 100000; i++) begin
      @(posedge clk);
      if (in_valid && cycle - last_in_cycle >= quiet)
        return;
    end
    fail("input never stalled");
  endtask

  task automatic wait_in_paused();
    for (int i = 0; i < 100000; i++) begin
      @(posedge clk);
      if (plan_in_row == in_pause_row && plan_in_beat == in_pause_beat && !in_valid)
        return;
    end
    fail("input never reached its pause point");
  endtask

  function automatic void set_traffic(int in_gap, int stat_gap, int dx_stall, int drain_stall);
    in_gap_pct      = in_gap;
    stat_gap_pct    = stat_gap;
    dx_stall_pct    = dx_stall;
    drain_stall_pct = drain_stall;
  endfunction

  function automatic int rand_cols(int longest);
    case (rand_range(0, 3))
      0:       return MIN_COLS;
      1:       return MIN_COLS + COL_STEP;
      2:       return longest - COL_STEP;
      default: return COL_STEP * rand_range(MIN_COLS / COL_STEP, longest / COL_STEP);
    endcase
  endfunction

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  function automatic void reset_case(string name);
    cases_run++;
    $display("lnb_tb: case %s", name);
  endfunction

  // Reset lengths as driven, each checked against its minimum
  int rst_clk_edges   = 0;
  int rst_hclk_edges  = 0;
  int rst_count       = 0;
  int rst_shortest    = 0;
  int hrst_edges      = 0;
  int hrst_count      = 0;
  int hrst_shortest   = 0;

  always @(negedge rst_n) begin
    rst_epoch++;
    rst_release_hcycle = 64'sh3FFF_FFFF_FFFF_FFFF;
  end

  // a rise at time 0 is the start value, not a release
  always @(posedge rst_n) begin
    if ($realtime > 0) begin
      rst_release_hcycle = hcycle;
      if (rst_clk_edges < RST_CLK_CYCLES || rst_hclk_edges < RST_HCLK_CYCLES)
        fail($sformatf("rst_n held for %0d clk and %0d hclk edges, below its minimum",
                       rst_clk_edges, rst_hclk_edges));
      if (rst_count == 0 || rst_clk_edges < rst_shortest)
        rst_shortest = rst_clk_edges;
      rst_count++;
    end
    rst_clk_edges  = 0;
    rst_hclk_edges = 0;
  end

  always @(posedge clk)
    if (!rst_n)
      rst_clk_edges++;

  always @(posedge hclk) begin
    if (!rst_n)
      rst_hclk_edges++;
    if (!hresetn) begin
      hrst_edges++;
    end else if (hrst_edges > 0) begin
      if (hrst_edges < HRST_HCLK_CYCLES)
        fail($sformatf("hresetn held for %0d hclk edges, below its minimum", hrst_edges));
      if (hrst_count == 0 || hrst_edges < hrst_shortest)
        hrst_shortest = hrst_edges;
      hrst_count++;
      hrst_edges = 0;
    end
  end

  // Set before a core reset: the hclk edge after the release that samples
  // its first access, ID reads queued behind that access, and rows offered
  // from the moment it ends
  int    access_edge  = 1;
  int    follow_reads = 0;
  int    release_rows = 0;
  ahb_op follow_ops [$];

  // Core reset asserted now, released after its minimum length at a random
  // phase. When after_op is given, its address phase lands in the first hclk
  // cycle after the release, or at access_edge.
  task automatic core_reset(ahb_op after_op);
    ahb_op read;
    realtime release_time;
    realtime next_edge;
    int      sample_edge = access_edge;
    // never on a clock edge, where the bench would race the design
    if ($realtime == clk_rise_time)
      #(clk_period * 0.3);
    rst_n = 1'b0;
    if (trace)
      $display("rst_n asserted at %0.3f ns, cycle %0d", $realtime, cycle);
    core_reset_model();
    #0.001;
    if (in_ready || stat_ready || dx_valid || drain_valid)
      fail("handshake outputs did not fall at once with rst_n");
    release_time = clk_rise_time + clk_period * (real'(RST_CLK_CYCLES) + 0.1 + 0.8 * real'(rand_range(0, 100)) / 100.0);
    if (release_time - $realtime < HCLK_PERIOD_NS * RST_HCLK_CYCLES)
      release_time = $realtime + HCLK_PERIOD_NS * (RST_HCLK_CYCLES + 0.5);
    if (after_op != null) begin
      after_op.hold = 1'b1;
      ahb_queue.push_back(after_op);
      follow_ops.delete();
      for (int i = 0; i < follow_reads; i++) begin
        read                   = new_op(1'b0, REG_ID, 32'd0);
        read.what              = "ID read after rst_n";
        read.expect_data_known = 1'b1;
        read.expect_data       = ID_VALUE + 32'(parts);
        follow_ops.push_back(read);
        ahb_queue.push_back(read);
      end
      // a later edge lets the hold go after the release
      fork
        begin
          forever begin
            @(negedge hclk);
            next_edge = $realtime + HCLK_PERIOD_NS / 2.0;
            if (next_edge + HCLK_PERIOD_NS * real'(2 - sample_edge) >= release_time)
              break;
          end
          after_op.hold = 1'b0;
        end
      join_none
    end
    #(release_time - $realtime);
    rst_n         = 1'b1;
    release_cycle = cycle;

    // rows and statistics offered in the first cycle after the release
    if (release_rows > 0) begin
      queue_rows(release_rows, reg_row_cols, DATA_NORMAL);
      in_valid   = 1'b1;
      in_data    = plans[0].beat(0);
      stat_valid = 1'b1;
      stat_data  = {plans[0].rstd, plans[0].mean};
    end
  endtask

  // rst_n asserted with the clock stopped, as at power-up. The clock then
  // runs for the minimum reset length before the release.
  task automatic core_reset_late_clock();
    @(negedge clk);
    clk_hold = 1'b1;
    #(clk_period);
    rst_n = 1'b0;
    core_reset_model();
    #0.001;
    if (in_ready || stat_ready || dx_valid || drain_valid)
      fail("handshake outputs did not fall at once with rst_n");
    #(HCLK_PERIOD_NS * RST_HCLK_CYCLES);
    clk_hold = 1'b0;
    repeat (RST_CLK_CYCLES) @(posedge clk);
    #(clk_period * 0.4);
    rst_n         = 1'b1;
    release_cycle = cycle;
  endtask

  task automatic core_reset_mid_cycle();
    @(posedge clk);
    #(clk_period * (0.15 + 0.7 * real'(rand_range(0, 100)) / 100.0));
    core_reset(null);
  endtask

  // rst_n asserted inside a cycle in which a beat is offered and in_ready is high
  task automatic core_reset_offered_beat();
    for (int i = 0; i < 10000; i++) begin
      @(posedge clk);
      #(clk_period * (0.15 + 0.7 * real'(rand_range(0, 100)) / 100.0));
      if (in_valid && in_ready) begin
        core_reset(null);
        return;
      end
    end
    fail("no cycle with in_valid and in_ready high");
  endtask

  // First access after a core reset: ERROR while the bridge still sees the
  // reset, otherwise the reset value
  task automatic core_reset_with_access();
    ahb_op op = new_op(1'b0, REG_ROW_COLS, 32'd0);
    op.what = "first access after rst_n";
    core_reset(op);
    ahb_wait(op);
    if (op.resp == RESP_OKAY && op.rdata !== 32'(max_cols))
      fail($sformatf("ROW_COLS read %h right after rst_n, expected ERROR or %h", op.rdata, max_cols));
  endtask

  task automatic fabric_reset_with_access(ahb_op after_op);
    if (after_op != null)
      ahb_queue.push_front(after_op);
    fabric_reset_request = 1'b1;
    @(fabric_reset_begin);
    if (after_op != null) begin
      ahb_wait(after_op);
    end
  endtask

  // ----------------------------------------------------------------------------
  // Start and end of every run
  // ----------------------------------------------------------------------------

  // rst_n from time 0, low at exactly its minimum count of clk edges
  task automatic start_core_reset();
    rst_n = 1'b0;
    @(posedge clk);
    checking = 1'b1;
    repeat (RST_CLK_CYCLES - 1) @(posedge clk);
    while (rst_hclk_edges < RST_HCLK_CYCLES) @(posedge clk);
    #(clk_period * (0.1 + 0.8 * real'(rand_range(0, 100)) / 100.0));
    rst_n         = 1'b1;
    release_cycle = cycle;
  endtask

  // hresetn from time 0, sampled low at exactly its minimum count of hclk edges
  function automatic void start_fabric_reset();
    hresetn            = 1'b0;
    in_fabric_reset    = 1'b1;
    fabric_reset_edges = 1;
  endfunction

  function automatic ahb_op id_read(string what);
    ahb_op op = new_op(1'b0, REG_ID, 32'd0);
    op.what        = what;
    op.expect_data = ID_VALUE;
    op.expect_mask = 32'hFFFF_FFF0;
    return op;
  endfunction

  // Both resets from the start state, each at its minimum length. The two
  // single-reset runs start with the resets apart, the others together.
  task automatic start_up();
    ahb_op       op;
    logic [31:0] id;
    bit          resp;
    in_valid             = 1'b0;
    stat_valid           = 1'b0;
    dx_ready             = 1'b0;
    drain_ready          = 1'b0;
    ahb_hsel             = 1'b0;
    ahb_htrans           = TRANS_IDLE;
    data_owner           = 1'b0;
    other_ready          = 1'b1;
    fabric_reset_at      = -1;
    drain_hold_after     = -1;
    max_cols             = MAX_COLS;
    release_cycle        = 0;
    core_reset_model();

    case (test_name)
      // rst_n alone, then hresetn alone with a read in its first cycle
      "core_reset": begin
        reset_case("start_core_first");
        hresetn = 1'b1;
        start_core_reset();
        wait_clk(rand_range(0, 20));
        op = id_read("first access after hresetn, rst_n done");
        op.expect_resp_known = 1'b1;
        op.expect_resp       = RESP_OKAY;
        op.expect_data_known = 1'b1;
        fabric_reset_with_access(op);
      end

      // hresetn alone, then rst_n alone with a read in its first hclk cycle
      "fabric_reset": begin
        reset_case("start_fabric_first");
        rst_n = 1'b1;
        start_fabric_reset();
        while (in_fabric_reset) @(posedge hclk);
        repeat (rand_range(1, 8)) @(posedge hclk);
        #(HCLK_PERIOD_NS * real'(rand_range(5, 95)) / 100.0);
        checking = 1'b1;
        op = id_read("first access after rst_n");
        op.expect_data_known = 1'b1;
        core_reset(op);
        ahb_wait(op);
      end

      // hresetn ends first, while the core is still in reset
      default: begin
        reset_case("start_together");
        op = id_read("first access after hresetn");
        op.expect_resp_known = 1'b1;
        op.expect_resp       = RESP_ERROR;
        ahb_queue.push_back(op);
        start_fabric_reset();
        start_core_reset();
        ahb_wait(op);
      end
    endcase

    // ID gives the partition count the model needs
    op      = new_op(1'b0, REG_ID, 32'd0);
    op.what = "ID";
    for (int i = 0; i < 100 && !(op.done && op.resp == RESP_OKAY); i++) begin
      op      = new_op(1'b0, REG_ID, 32'd0);
      ahb_do(op);
    end
    id = op.rdata;
    if (op.resp != RESP_OKAY || id[31:4] != ID_VALUE[31:4] || id[3:0] < MIN_PARTS || id[3:0] > MAX_PARTS) begin
      fail($sformatf("ID read %h, response %0d", id, op.resp));
      $finish;
    end
    parts    = int'(id[3:0]);
    max_cols = PART_COLS * parts;
    model    = new(parts);
    core_reset_model();
    $display("lnb_tb: test %s, seed %0d, NUM_PARTS %0d, clk %0.3f ns", test_name, seed, parts, clk_period);
    wait_ready();
    check_idle_registers("after reset");
  endtask

  task automatic finish_run();
    wait_rows_done();
    wait_clk(50);
    if (drain_active || exp_dx.size() != 0 || cur_row != null)
      fail("traffic left over at the end of the run");
    reg_expect(REG_ROW_COUNT, 32'(rows_out), 32'hFFFF_FFFF, "final row count");

    // every run holds each reset once at exactly its minimum length
    $display("lnb_tb: rst_n %0d times, shortest %0d clk edges; hresetn %0d times, shortest %0d hclk edges; %0d reset cases",
             rst_count, rst_shortest, hrst_count, hrst_shortest, cases_run);
    if (rst_shortest != RST_CLK_CYCLES || hrst_shortest != HRST_HCLK_CYCLES)
      fail("no reset held at exactly its minimum length");
    if (errors == 0) begin
      $display("lnb_tb: %0d rows out, %0d drains, %0d drain beats, %0d cycles", rows_out, drains_done,
               drain_beats, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("lnb_tb: %0d mismatches", errors);
    end
    $finish;
  endtask

  // Steady-state cycles per row over the last rows of a sustained run. A
  // row of N columns may take one cycle for each of its slots.
  function automatic void print_figure(string name, int cols);
    int     count = row_end_cycle.size();
    int     slots = (cols + parts - 1) / parts;
    int     figure;
    longint span;
    if (count < FIGURE_ROWS + 1) begin
      fail($sformatf("only %0d rows for the figure", count));
      return;
    end
    span   = row_end_cycle[count-1] - row_end_cycle[count-1-FIGURE_ROWS];
    figure = int'((span + FIGURE_ROWS - 1) / FIGURE_ROWS);
    $display("FIGURE %s %0d", name, figure);
    if (figure > slots)
      fail($sformatf("%0d cycles a row of %0d columns, more than its %0d slots", figure, cols, slots));
  endfunction

  // ----------------------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------------------

  // Sustained rows of the largest length, the workload for power. The two
  // time figures bound the window of streaming rows for the power run.
  task automatic test_workload();
    int rows = 12;
    load_gamma(0, max_cols);
    set_traffic(0, 0, 0, 0);
    queue_rows(rows, max_cols, DATA_NORMAL);
    while (in_beats == 0) @(posedge clk);
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    wait_rows_done();
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    print_figure("row_cycles", max_cols);
    drain_step();

    // a row offered from the moment rst_n ends waits for the clear pass
    core_reset_mid_cycle();
    queue_rows(1, max_cols, DATA_NORMAL);
    wait_rows_done();
    drain_step();
  endtask

  // Sustained rows of the shortest length
  task automatic test_short();
    set_row_cols(MIN_COLS);
    load_gamma(0, MIN_COLS);
    set_traffic(0, 0, 0, 0);
    queue_rows(20, MIN_COLS, DATA_NORMAL);
    wait_rows_done();
    print_figure("short_row_cycles", MIN_COLS);
    row_count_sweep();
    hazard_hold();

    // beats far apart, so that slots issue one at a time
    set_traffic(85, 0, 0, 0);
    queue_rows(3, MIN_COLS, DATA_NORMAL);
    wait_rows_done();
    set_traffic(0, 0, 0, 0);
    drain_step();
    odd_slot_rows();
  endtask

  // Sustained 520-column rows, an odd slot count at 6, 7 and 8 partitions.
  // Input is held until the statistics are ahead of the rows.
  task automatic odd_slot_rows();
    int cols = MIN_COLS + COL_STEP;
    set_row_cols(cols);
    load_gamma(MIN_COLS, COL_STEP);
    set_traffic(0, 0, 0, 0);
    in_hold = 1'b1;
    queue_rows(ODD_ROWS, cols, DATA_NORMAL);
    wait_clk(100);
    in_hold = 1'b0;
    wait_rows_done();
    print_figure("odd_row_cycles", cols);
    drain_step();
  endtask

  // ROW_COUNT read while the last dx beat of a row is taken, one clk cycle
  // later in each row, across the whole transfer
  task automatic row_count_sweep();
    ahb_op op;
    set_traffic(0, 0, 0, 0);
    dx_hold_last = 1'b1;
    queue_rows(SWEEP_ROWS, MIN_COLS, DATA_NORMAL);
    for (int offset = 0; offset < SWEEP_ROWS; offset++) begin
      while (!(dx_valid && exp_dx_last.size() > 0 && exp_dx_last[0]))
        @(posedge clk);
      op                   = new_op(1'b0, REG_ROW_COUNT, 32'd0);
      op.what              = "ROW_COUNT as a row ends";
      op.expect_resp_known = 1'b1;
      op.expect_resp       = RESP_OKAY;
      ahb_queue.push_back(op);
      while (!op.launched)
        @(posedge clk);
      wait_clk(offset);
      dx_release_last = 1'b1;
      ahb_wait(op);
      while (dx_release_last)
        @(posedge clk);
    end
    dx_hold_last = 1'b0;
    wait_rows_done();
  endtask

  // Short rows queued behind dx_ready held low, then let out a few beats at
  // a time, so that the row buffer hazard holds the third row back and
  // releases it word by word
  task automatic hazard_hold();
    dx_hold_low = 1'b1;
    queue_rows(HAZARD_ROWS, MIN_COLS, DATA_NORMAL);
    wait_in_stalled(60);
    for (int i = 0; i < HAZARD_BURSTS; i++) begin
      dx_hold_low = 1'b0;
      wait_clk(rand_range(1, 12));
      dx_hold_low = 1'b1;
      wait_clk(rand_range(10, 40));
    end
    dx_hold_low = 1'b0;
    wait_rows_done();
  endtask

  // Random lengths, backpressure and statistics timing; +cols_max=N keeps
  // the rows short and the gamma load small
  task automatic test_random();
    int          steps = 4;
    int          cols;
    int          rows;
    int          longest;
    logic [31:0] data;
    bit          resp;
    if (!$value$plusargs("cols_max=%d", longest) || longest > max_cols)
      longest = max_cols;
    load_gamma(0, longest);
    load_unit_gamma();
    for (int step = 0; step < steps; step++) begin
      cols = (step == 0) ? MIN_COLS + COL_STEP : (step == 1) ? longest - COL_STEP : rand_cols(longest);
      set_row_cols(cols);
      set_traffic(rand_range(0, 30), rand_range(0, 80), rand_range(0, 60), rand_range(0, 60));
      rows = (step == 1) ? 3 : rand_range(2, 12000 / cols + 2);
      for (int row = 0; row < rows; row++)
        queue_rows(1, cols, chance(40) ? DATA_SUMS : DATA_NORMAL);

      // DRAIN at a random point with rows still streaming
      if (chance(60)) begin
        wait_clk(rand_range(10, cols / BEAT_COLS * rows));
        drain_step();
      end
      for (int i = 0; i < 4; i++) begin
        reg_read(REG_ROW_COUNT, data, resp);
        wait_clk(rand_range(0, 200));
      end
      wait_rows_done();
      drain_step();
    end
  endtask

  // Gamma load with half-used last words, single overwrites and wrap
  task automatic test_gamma();
    int          cols = MIN_COLS + COL_STEP;
    int          columns [$];
    bit          resp;
    set_row_cols(cols);
    load_gamma(0, cols);
    reg_expect(REG_GAMMA_IDX, 32'(cols), 32'hFFFF_FFFF, "index after load");

    // single columns, neighbours untouched
    columns = '{1, 2 * parts + 2, 8 * parts - 1, cols - 1, cols - 2};
    foreach (columns[i])
      load_gamma(columns[i], 1);

    // index wraps at the top
    load_gamma(max_cols - 2, 3);
    reg_expect(REG_GAMMA_IDX, 32'd1, 32'hFFFF_FFFF, "index after wrap");
    reg_write(REG_GAMMA_IDX, 32'(max_cols), RESP_ERROR, resp);
    reg_expect(REG_GAMMA_IDX, 32'd1, 32'hFFFF_FFFF, "index after refused write");

    // rows offered straight after the last gamma write
    in_hold = 1'b1;
    queue_rows(4, cols, DATA_NORMAL);
    load_gamma(cols - 3, 3);
    in_hold = 1'b0;
    set_traffic(10, 30, 30, 30);
    wait_rows_done();
    drain_step();

    // two more columns fill a second lane of the last words
    load_gamma(cols, COL_STEP);
    set_row_cols(cols + COL_STEP);
    queue_rows(3, cols + COL_STEP, DATA_NORMAL);
    wait_rows_done();
    drain_step();
  endtask

  // DRAIN mid-row, under dx_ready low, with no rows, and length changes
  task automatic test_drain();
    int          cols = 2 * MIN_COLS;
    int          drains_before;
    bit          resp;
    set_row_cols(cols);
    load_gamma(0, cols);
    set_traffic(0, 0, 20, 20);

    // DRAIN while row 2 is half accepted
    in_pause_row  = 2;
    in_pause_beat = 50;
    queue_rows(3, cols, DATA_NORMAL);
    wait_in_paused();
    drains_before = drains_done;
    reg_write(REG_CMD, CMD_DRAIN, RESP_OKAY, resp);
    reg_expect(REG_STATUS, status_word(1, 1, 0, 0), status_word(1, 1, 1, 0), "pending mid-row");
    queue_rows(2, cols, DATA_NORMAL);
    in_pause_row = -1;
    wait_drain_done(drains_before);
    wait_rows_done();
    drain_step();

    // DRAIN with dx_ready held low and beats waiting at the input
    dx_hold_low = 1'b1;
    queue_rows(3, cols, DATA_NORMAL);
    wait_in_stalled(60);
    drains_before = drains_done;
    reg_write(REG_CMD, CMD_DRAIN, RESP_OKAY, resp);
    reg_expect(REG_STATUS, status_word(1, 1, 0, 0), status_word(1, 1, 1, 0), "pending under dx_ready low");
    reg_write(REG_CMD, CMD_DRAIN, RESP_OKAY, resp);
    wait_clk(cols + 100);
    if (drains_done != drains_before || drain_active)
      fail("drain ran with dx beats still waiting");
    dx_hold_low = 1'b0;
    wait_drain_done(drains_before);
    wait_clk(300);
    wait_rows_done();
    if (step_open)
      drain_step();

    // next step with another length straight after drain_last
    set_row_cols(MIN_COLS);
    queue_rows(2, MIN_COLS, DATA_NORMAL);
    wait_rows_done();
    drain_step();

    // no rows since the last drain: zeros; ROW_COLS written mid-drain keeps the latched length
    drain_hold_after = 5;
    drains_before = drains_done;
    reg_write(REG_CMD, CMD_DRAIN, RESP_OKAY, resp);
    while (!drain_hold_low)
      @(posedge clk);
    reg_expect(REG_STATUS, status_word(0, 0, 1, 0), status_word(1, 0, 1, 0), "draining with no rows");
    reg_write_checked(REG_ROW_COLS, 32'(cols));
    drain_hold_after = -1;
    drain_hold_low   = 1'b0;
    wait_drain_done(drains_before);
    wait_ready();

    // length changes between steps
    queue_rows(2, cols, DATA_NORMAL);
    wait_rows_done();
    drain_step();
    set_row_cols(MIN_COLS);
    queue_rows(1, MIN_COLS, DATA_NORMAL);
    wait_rows_done();
    drain_step();
    set_row_cols(cols);
    queue_rows(1, cols, DATA_NORMAL);
    wait_rows_done();
    drain_step();
  endtask

  // Refused configuration accesses, then random back-to-back transfers
  task automatic test_config();
    int          cols = MIN_COLS;
    bit          resp;
    logic [11:0] addr;
    logic [31:0] bad_cols [$];
    logic [11:0] unmapped [$];
    int          drains_before;
    ahb_op       op;
    ahb_op       ops [$];
    bit          shadow_err;

    reg_expect(REG_CMD,        32'd0, 32'hFFFF_FFFF, "CMD reads zero");
    reg_expect(REG_GAMMA_DATA, 32'd0, 32'hFFFF_FFFF, "GAMMA_DATA reads zero");
    set_row_cols(cols);
    load_gamma(0, cols);
    reg_write_checked(REG_GAMMA_IDX, 32'd7);

    // malformed transfers
    drains_before = drains_done;
    for (int reg_index = 0; reg_index < REG_END / 4; reg_index++) begin
      for (int offset = 1; offset < 4; offset++) begin
        addr = 12'(reg_index * 4 + offset);
        op = new_op(1'b1, addr, (addr[11:2] == REG_CMD[11:2]) ? CMD_DRAIN : 32'(cols + COL_STEP));
        op.what = "misaligned";
        op.expect_resp_known = 1'b1;
        op.expect_resp       = RESP_ERROR;
        drain_req = 1'b0;
        ahb_do(op);
        op = new_op(1'b0, addr, 32'd0);
        op.what = "misaligned";
        op.expect_resp_known = 1'b1;
        op.expect_resp       = RESP_ERROR;
        ahb_do(op);
      end
      for (int size = 0; size < 8; size++) begin
        if (size == SIZE_WORD)
          continue;
        addr = 12'(reg_index * 4);
        op = new_op(1'b1, addr, (addr == REG_CMD) ? CMD_DRAIN : 32'(cols + COL_STEP));
        op.size = 3'(size);
        op.what = "wrong size";
        op.expect_resp_known = 1'b1;
        op.expect_resp       = RESP_ERROR;
        drain_req = 1'b0;
        ahb_do(op);
        op = new_op(1'b0, addr, 32'd0);
        op.size = 3'(size);
        op.what = "wrong size";
        op.expect_resp_known = 1'b1;
        op.expect_resp       = RESP_ERROR;
        ahb_do(op);
      end
    end
    unmapped = '{REG_END, 12'h020, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      addr = unmapped[i];
      reg_write(addr, CMD_DRAIN, RESP_ERROR, resp);
      op = new_op(1'b0, addr, 32'd0);
      op.what = "unmapped";
      op.expect_resp_known = 1'b1;
      op.expect_resp       = RESP_ERROR;
      ahb_do(op);
    end
    reg_write(REG_ID,        32'h0, RESP_ERROR, resp);
    reg_write(REG_STATUS,    32'hF, RESP_ERROR, resp);
    reg_write(REG_ROW_COUNT, 32'h5, RESP_ERROR, resp);
    bad_cols = '{0, 8, MIN_COLS - COL_STEP, MIN_COLS - 1, MIN_COLS + 1, MIN_COLS + 4,
                 max_cols + COL_STEP, max_cols + 1, 8184};
    foreach (bad_cols[i])
      reg_write(REG_ROW_COLS, bad_cols[i], RESP_ERROR, resp);
    reg_write(REG_GAMMA_IDX, 32'(max_cols), RESP_ERROR, resp);
    reg_write(REG_GAMMA_IDX, 32'(max_cols + 1), RESP_ERROR, resp);
    reg_write(REG_GAMMA_IDX, 32'(max_cols + PART_COLS), RESP_ERROR, resp);
    wait_clk(50);
    if (drains_done != drains_before || drain_active)
      fail("a refused CMD write started a drain");
    drain_req = 1'b0;
    check_idle_registers("after refused accesses");

    // writes with a step open
    in_pause_row  = 0;
    in_pause_beat = 10;
    queue_rows(2, cols, DATA_NORMAL);
    wait_in_paused();
    reg_expect(REG_STATUS, status_word(1, 0, 0, 1), 32'hFFFF_FFFF, "step open");
    reg_write(REG_ROW_COLS,   32'(cols + COL_STEP), RESP_ERROR, resp);
    reg_write(REG_GAMMA_IDX,  32'd3,                RESP_ERROR, resp);
    reg_write(REG_GAMMA_DATA, 32'h0000_4000,        RESP_ERROR, resp);
    reg_expect(REG_ROW_COLS,  32'(cols), 32'hFFFF_FFFF, "unchanged with step open");
    reg_expect(REG_GAMMA_IDX, 32'd7,     32'hFFFF_FFFF, "unchanged with step open");
    in_pause_row = -1;
    wait_rows_done();
    reg_write(REG_ROW_COLS,   32'(cols + COL_STEP), RESP_ERROR, resp);
    reg_write(REG_GAMMA_DATA, 32'h0000_4000,        RESP_ERROR, resp);
    drain_hold_after = 7;
    drains_before = drains_done;
    reg_write(REG_CMD, CMD_DRAIN, RESP_OKAY, resp);
    while (!drain_hold_low)
      @(posedge clk);
    reg_expect(REG_STATUS, status_word(1, 0, 1, 0), status_word(1, 0, 1, 0), "draining");
    reg_write(REG_ROW_COLS,  32'(cols + COL_STEP), RESP_ERROR, resp);
    reg_write(REG_GAMMA_IDX, 32'd3,                RESP_ERROR, resp);
    drain_hold_after = -1;
    drain_hold_low   = 1'b0;
    wait_drain_done(drains_before);
    reg_write(REG_GAMMA_IDX, 32'd0, RESP_OKAY, resp);
    reg_write(REG_GAMMA_IDX, 32'd7, RESP_OKAY, resp);

    // random back-to-back transfers, other slaves and bursts in between
    for (int i = 0; i < 300; i++) begin
      int burst_len = chance(15) ? rand_range(2, 4) : 1;
      logic [11:0] base = 12'(4 * rand_range(0, REG_END / 4 - 1));
      for (int beat = 0; beat < burst_len; beat++) begin
        op        = new_op(1'b0, 12'd0, 32'd0);
        op.write  = chance(50);
        op.addr   = base + 12'(4 * beat);
        op.burst  = (burst_len > 1) ? BURST_INCR : BURST_SINGLE;
        op.trans  = (beat > 0) ? TRANS_SEQ : TRANS_NONSEQ;
        op.gap    = (beat > 0) ? 0 : (chance(60) ? 0 : rand_range(1, 3));
        op.what   = "random";
        op.defer_check = 1'b1;
        if (burst_len == 1) case (rand_range(0, 19))
          0:       op.addr = op.addr | 12'(rand_range(1, 3));
          1:       op.size = 3'(rand_range(0, 1));
          2:       op.addr = 12'(4 * rand_range(REG_END / 4, 1023));
          3:       op.sel  = 1'b0;
          4:       op.trans = TRANS_IDLE;
          default: ;
        endcase
        case (op.addr)
          REG_ROW_COLS:   op.wdata = chance(70) ? 32'(COL_STEP * rand_range(MIN_COLS / COL_STEP, max_cols / COL_STEP))
                                                : 32'(rand_range(0, 8191));
          REG_GAMMA_IDX:  op.wdata = chance(90) ? 32'(rand_range(0, max_cols - 1)) : 32'(rand_range(max_cols, max_cols + PART_COLS - 1));
          REG_CMD:        op.wdata = {$urandom} & ~CMD_DRAIN;
          default:        op.wdata = $urandom;
        endcase
        ops.push_back(op);
        ahb_queue.push_back(op);
      end
    end
    foreach (ops[i]) begin
      ahb_wait(ops[i]);
      op = ops[i];
      if (op.cut || !op.sel || op.trans == TRANS_IDLE)
        continue;
      op.expect_resp_known = 1'b1;
      op.expect_resp       = predict_error(op.write, op.addr, op.size, op.wdata, 1'b0);
      op.expect_data_known = 1'b1;
      case (op.addr)
        REG_ID:        op.expect_data = ID_VALUE + 32'(parts);
        REG_STATUS: begin
          op.expect_data = 32'd0;
          op.expect_mask = ~(32'd1 << ST_READY);
        end
        REG_ROW_COLS:  op.expect_data = 32'(reg_row_cols);
        REG_GAMMA_IDX: op.expect_data = 32'(reg_gamma_idx);
        REG_ROW_COUNT: op.expect_data = 32'(rows_out);
        default:       op.expect_data = 32'd0;
      endcase
      ahb_check(op);
    end
    wait_ready();
    check_idle_registers("after random transfers");

    // rows check the gamma and length the random writes left
    set_row_cols(cols);
    queue_rows(2, cols, DATA_NORMAL);
    wait_rows_done();
    drain_step();
  endtask

  // Core reset alone in traffic, DRAIN in the clear pass, and in each cycle of a transfer
  task automatic test_core_reset();
    int          cols = 2 * MIN_COLS;
    int          drains_before;
    int          transfer_cycles;
    int          column;
    logic [15:0] value;
    bit          resp;
    logic [31:0] data;
    ahb_op       op;

    // ROW_COLS resets to the longest row, so gamma covers every column
    load_gamma(0, max_cols);
    set_row_cols(cols);

    // mid-row with in_valid high, mid-apply under stalls, mid-drain
    for (int phase = 0; phase < 3; phase++) begin
      set_traffic(0, 0, (phase == 1) ? 50 : 0, 30);
      queue_rows(3, cols, DATA_NORMAL);
      case (phase)
        0: begin
          reset_case("core_reset_in_row");
          while (rows_in < 1) @(posedge clk);
          core_reset_offered_beat();
        end
        1: begin
          reset_case("core_reset_in_apply");
          while (!(rows_out >= 1 && exp_dx.size() > 0)) @(posedge clk);
          core_reset_mid_cycle();
        end
        default: begin
          reset_case("core_reset_in_drain");
          wait_rows_done();
          reg_write(REG_CMD, CMD_DRAIN, RESP_OKAY, resp);
          while (drain_col < cols / 3) @(posedge clk);
          core_reset_mid_cycle();
        end
      endcase
      wait_ready();
      check_idle_registers("after core reset");
      set_row_cols(cols);
      queue_rows(2, cols, DATA_NORMAL);
      wait_rows_done();
    end
    drain_step();

    // rows and statistics offered from the first cycle after rst_n
    reset_case("core_reset_first_beat");
    set_traffic(0, 0, 0, 0);
    queue_rows(2, cols, DATA_NORMAL);
    while (rows_in < 1) @(posedge clk);
    release_rows = 2;
    core_reset_mid_cycle();
    release_rows = 0;
    wait_rows_done();
    drain_step();
    wait_ready();
    set_row_cols(cols);

    // reads and writes sampled at the first four hclk edges after rst_n,
    // idle and in traffic
    reset_case("core_reset_first_access");
    for (int i = 0; i < 8; i++) begin
      if (i >= 4) begin
        set_traffic(rand_range(0, 20), rand_range(0, 50), rand_range(0, 50), 0);
        queue_rows(2, cols, DATA_NORMAL);
        wait_clk(rand_range(20, 300));
      end
      core_reset_first_access(i % 2 == 1, 1 + (i / 2) % 4);
      wait_ready();
      set_row_cols(cols);
    end

    // DRAIN as early as the bridge takes it after a reset in a step
    reset_case("core_reset_then_drain");
    queue_rows(2, cols, DATA_NORMAL);
    while (rows_out < 1) @(posedge clk);
    core_reset_with_access();
    drains_before = drains_done;
    drain_req = 1'b1;
    for (int i = 0; i < 100; i++) begin
      reg_write(REG_CMD, CMD_DRAIN, -1, resp);
      if (resp == RESP_OKAY)
        break;
    end
    if (resp != RESP_OKAY)
      fail("DRAIN refused long after rst_n");
    wait_drain_done(drains_before);
    wait_ready();
    set_row_cols(cols);
    queue_rows(2, cols, DATA_NORMAL);
    wait_rows_done();
    drain_step();

    // rst_n in each core cycle of a ROW_COLS write
    reset_case("core_reset_transfer_cycles");
    op = new_op(1'b1, REG_ROW_COLS, 32'(MIN_COLS));
    ahb_do(op);
    transfer_cycles = int'(op.done_cycle - op.launch_cycle);
    for (int offset = 0; offset <= transfer_cycles + 1; offset++) begin
      int value = (offset % 2 == 0) ? MIN_COLS + COL_STEP : MIN_COLS + 2 * COL_STEP;
      op       = new_op(1'b1, REG_ROW_COLS, 32'(value));
      op.apply = 1'b0;
      ahb_queue.push_back(op);
      while (!op.launched) @(posedge clk);
      repeat (offset) @(posedge clk);
      #(clk_period * (0.1 + 0.8 * real'(rand_range(0, 100)) / 100.0));
      core_reset_with_access();
      ahb_wait(op);
      for (int i = 0; i < 100; i++) begin
        reg_read(REG_ROW_COLS, data, resp);
        if (resp == RESP_OKAY)
          break;
      end
      if (resp != RESP_OKAY || !(data == 32'(max_cols) || (op.resp == RESP_OKAY && op.done_cycle > release_cycle
                                                          && data == 32'(value))))
        fail($sformatf("rst_n at cycle %0d of a write: ROW_COLS %0d (write %s), expected %0d",
                       offset, data, op.resp ? "ERROR" : "OKAY", max_cols));
      reg_row_cols = int'(data);
    end
    wait_ready();
    set_row_cols(cols);
    queue_rows(2, cols, DATA_NORMAL);
    wait_rows_done();
    drain_step();

    // rst_n in each core cycle of a GAMMA_DATA write. The cut column is
    // written again, since it may hold either value, and every other column
    // must keep its gamma.
    reset_case("core_reset_gamma_cut");
    reg_write_checked(REG_GAMMA_IDX, 32'd0);
    op = new_op(1'b1, REG_GAMMA_DATA, {16'h0000, model.gamma[0]});
    ahb_do(op);
    transfer_cycles = int'(op.done_cycle - op.launch_cycle);
    for (int offset = 0; offset <= transfer_cycles + 1; offset++) begin
      column = rand_range(0, cols - 1);
      value  = row_plan::rand_bf16(124, 129);
      reg_write_checked(REG_GAMMA_IDX, 32'(column));
      op       = new_op(1'b1, REG_GAMMA_DATA, {16'h0000, value});
      op.apply = 1'b0;
      ahb_queue.push_back(op);
      while (!op.launched) @(posedge clk);
      repeat (offset) @(posedge clk);
      #(clk_period * (0.1 + 0.8 * real'(rand_range(0, 100)) / 100.0));
      core_reset_with_access();
      ahb_wait(op);
      wait_ready();
      write_gamma(column, value);
    end
    set_row_cols(cols);
    queue_rows(2, cols, DATA_NORMAL);
    wait_rows_done();
    drain_step();

    // rst_n while the clock is stopped, from a ready unit
    reset_case("core_reset_late_clock");
    while (!in_ready) @(posedge clk);
    core_reset_late_clock();
    wait_ready();
    check_idle_registers("after rst_n with a late clock");
    set_row_cols(cols);
    queue_rows(2, cols, DATA_NORMAL);
    wait_rows_done();
    drain_step();
  endtask

  // A ROW_COLS read or write sampled at hclk edge 1 to 4 after rst_n ends,
  // then ID reads back to back. ERROR may last three hclk edges, and a
  // refused write changes nothing.
  task automatic core_reset_first_access(bit write, int sample_edge);
    int    value  = MIN_COLS + COL_STEP * rand_range(1, 40);
    bit    served = 1'b0;
    ahb_op op     = new_op(write, REG_ROW_COLS, 32'(value));
    op.what  = write ? "first write after rst_n" : "first read after rst_n";
    op.apply = 1'b0;
    access_edge  = sample_edge;
    follow_reads = 3;
    core_reset(op);
    access_edge  = 1;
    follow_reads = 0;
    ahb_wait(op);
    if (op.launch_hcycle + 1 - rst_release_hcycle != sample_edge)
      fail($sformatf("access sampled at hclk edge %0d after rst_n, meant for edge %0d",
                     op.launch_hcycle + 1 - rst_release_hcycle, sample_edge));
    if (!write && op.resp == RESP_OKAY && op.rdata !== 32'(max_cols))
      fail($sformatf("ROW_COLS read %0d at hclk edge %0d after rst_n, expected %0d", op.rdata, sample_edge, max_cols));
    if (write && op.resp == RESP_ERROR && sample_edge > CORE_UP_HCYCLES)
      fail($sformatf("ROW_COLS write refused at hclk edge %0d after rst_n", sample_edge));
    if (write && op.resp == RESP_OKAY)
      reg_row_cols = value;
    foreach (follow_ops[i]) begin
      ahb_wait(follow_ops[i]);
      if (follow_ops[i].resp == RESP_OKAY)
        served = 1'b1;
      else if (served)
        fail("ID read refused after rst_n, behind one that was served");
    end
    if (!served)
      fail("no ID read served behind the first access after rst_n");
    reg_expect(REG_ROW_COLS, 32'(reg_row_cols), 32'hFFFF_FFFF,
               write ? "ROW_COLS after a write in the first hclk cycle" : "ROW_COLS after rst_n");
  endtask

  // hclk edges from the launch of an uncut ROW_COLS write to its response
  task automatic measure_write(output int hcycles, output int cycles);
    ahb_op op = new_op(1'b1, REG_ROW_COLS, 32'(reg_row_cols));
    op.what = "reference write";
    op.expect_resp_known = 1'b1;
    op.expect_resp       = RESP_OKAY;
    ahb_do(op);
    hcycles = int'(op.done_hcycle - op.launch_hcycle);
    cycles  = int'(op.done_cycle - op.launch_cycle);
    $display("lnb_tb: a register write takes %0d hclk and %0d clk cycles", hcycles, cycles);
  endtask

  // Read in the first cycle after a fabric reset, again if the reset cut it
  task automatic read_after_cut(inout ahb_op after);
    ahb_wait(after);
    while (after.cut) begin
      after = new_op(1'b0, after.addr, 32'd0);
      ahb_queue.push_front(after);
      ahb_wait(after);
    end
  endtask

  // hresetn alone in traffic and in each hclk cycle of a write
  task automatic test_fabric_reset();
    int          cols = 2 * MIN_COLS;
    int          transfer_hcycles;
    int          transfer_cycles;
    int          value;
    int          old_value;
    int          drains_before;
    bit          resp;
    bit          index_write;
    logic [11:0] addr;
    ahb_op       op;
    ahb_op       after;

    set_row_cols(cols);
    load_gamma(0, cols);

    // traffic carries on through fabric resets, a read in each first cycle
    reset_case("fabric_reset_in_traffic");
    set_traffic(10, 40, 30, 30);
    queue_rows(6, cols, DATA_NORMAL);
    for (int i = 0; i < 5; i++) begin
      wait_clk(rand_range(20, 300));
      for (int j = 0; j < rand_range(0, 3); j++) begin
        op = new_op(1'b0, (j % 2) ? REG_ROW_COUNT : REG_STATUS, 32'd0);
        op.apply = 1'b0;
        ahb_queue.push_back(op);
      end
      after = new_op(1'b0, REG_ID, 32'd0);
      after.what              = "first access after hresetn";
      after.expect_resp_known = 1'b1;
      after.expect_resp       = RESP_OKAY;
      after.expect_data_known = 1'b1;
      after.expect_data       = ID_VALUE + 32'(parts);
      fabric_reset_with_access(after);
      if (step_open) begin
        after = new_op(1'b1, REG_GAMMA_IDX, 32'd1);
        after.what              = "write after hresetn with a step open";
        after.expect_resp_known = 1'b1;
        after.expect_resp       = RESP_ERROR;
        ahb_do(after);
      end
    end
    reset_case("fabric_reset_in_drain");
    wait_rows_done();
    drains_before = drains_done;
    reg_write(REG_CMD, CMD_DRAIN, RESP_OKAY, resp);
    while (!drain_active) @(posedge clk);
    wait_clk(rand_range(10, 200));
    fabric_reset_with_access(null);
    wait_drain_done(drains_before);
    reg_expect(REG_ROW_COLS, 32'(cols), 32'hFFFF_FFFF, "configuration kept through hresetn");

    // writes in the first hclk cycle after hresetn, each seen in the core
    reset_case("fabric_reset_first_write");
    for (int i = 0; i < 4; i++) begin
      after = new_op(1'b1, REG_GAMMA_IDX, 32'(rand_range(0, max_cols - 1)));
      after.what              = "GAMMA_IDX write after hresetn";
      after.expect_resp_known = 1'b1;
      after.expect_resp       = RESP_OKAY;
      fabric_reset_with_access(after);
      reg_expect(REG_GAMMA_IDX, 32'(reg_gamma_idx), 32'hFFFF_FFFF, "GAMMA_IDX written after hresetn");
    end
    after = new_op(1'b1, REG_ROW_COLS, 32'(cols - COL_STEP));
    after.what              = "ROW_COLS write after hresetn";
    after.expect_resp_known = 1'b1;
    after.expect_resp       = RESP_OKAY;
    fabric_reset_with_access(after);
    wait_ready();
    reg_expect(REG_ROW_COLS, 32'(cols - COL_STEP), 32'hFFFF_FFFF, "ROW_COLS written after hresetn");
    set_row_cols(cols);
    queue_rows(2, cols, DATA_NORMAL);
    wait_rows_done();
    drains_before = drains_done;
    after = new_op(1'b1, REG_CMD, CMD_DRAIN);
    after.what              = "DRAIN write after hresetn";
    after.expect_resp_known = 1'b1;
    after.expect_resp       = RESP_OKAY;
    fabric_reset_with_access(after);
    wait_drain_done(drains_before);

    // hresetn sampled low at each edge of a write from its first data-phase edge:
    // dropped up to the edge that raises the request, written from then on
    reset_case("fabric_reset_transfer_cycles");
    measure_write(transfer_hcycles, transfer_cycles);
    for (int k = 1; k <= transfer_hcycles + 1; k++) begin
      for (int target = 0; target < 2; target++) begin
        index_write = target == 1;
        addr        = index_write ? REG_GAMMA_IDX : REG_ROW_COLS;
        old_value   = index_write ? reg_gamma_idx : reg_row_cols;
        value       = index_write ? (old_value + 5 + k) % max_cols
                                  : ((old_value == MIN_COLS) ? MIN_COLS + k * COL_STEP : MIN_COLS);
        op          = new_op(1'b1, addr, 32'(value));
        op.apply    = 1'b0;
        op.cut_at   = k;
        after       = new_op(1'b0, addr, 32'd0);
        ahb_queue.push_back(op);
        ahb_queue.push_back(after);
        read_after_cut(after);
        if (after.resp != RESP_OKAY)
          fail($sformatf("read after hresetn at edge %0d of a write: ERROR", k));
        else if (k <= 2 && after.rdata !== 32'(old_value))
          fail($sformatf("hresetn at data-phase edge %0d: write landed (%0d), expected it dropped (%0d)",
                         k, after.rdata, old_value));
        else if (k > 2 && after.rdata !== 32'(value))
          fail($sformatf("hresetn at edge %0d of a write: read %0d, expected the written %0d",
                         k, after.rdata, value));
        if (index_write)
          reg_gamma_idx = int'(after.rdata);
        else
          reg_row_cols = int'(after.rdata);
      end
    end
    fabric_reset_gamma_cut(cols);
    wait_ready();
    set_row_cols(cols);
    queue_rows(2, cols, DATA_NORMAL);
    wait_rows_done();
    drain_step();
  endtask

  // hresetn first sampled low one to four edges after the request edge of a
  // GAMMA_DATA write, while the core still stores it, then a read or a
  // GAMMA_IDX write in the first hclk cycle after hresetn. The cut column is
  // checked by the rows that follow.
  task automatic fabric_reset_gamma_cut(int cols);
    int          column;
    logic [15:0] value;
    ahb_op       op;
    ahb_op       after;
    reset_case("fabric_reset_gamma_cut");
    for (int k = 3; k <= 6; k++) begin
      for (int write = 0; write < 2; write++) begin
        column = rand_range(0, cols - 1);
        value  = row_plan::rand_bf16(124, 129);
        reg_write_checked(REG_GAMMA_IDX, 32'(column));
        op        = new_op(1'b1, REG_GAMMA_DATA, {16'h0000, value});
        op.what   = "GAMMA_DATA write cut by hresetn";
        op.apply  = 1'b0;
        op.cut_at = k;
        if (write) begin
          after      = new_op(1'b1, REG_GAMMA_IDX, 32'(rand_range(0, max_cols - 1)));
          after.what = $sformatf("GAMMA_IDX write after a GAMMA_DATA write cut at edge %0d", k);
        end else begin
          after                   = new_op(1'b0, REG_ID, 32'd0);
          after.what              = $sformatf("ID read after a GAMMA_DATA write cut at edge %0d", k);
          after.expect_data_known = 1'b1;
          after.expect_data       = ID_VALUE + 32'(parts);
        end
        after.expect_resp_known = 1'b1;
        after.expect_resp       = RESP_OKAY;

        // the access waits in the queue until hresetn has cut the write
        ahb_do(op);
        if (!op.cut)
          fail($sformatf("GAMMA_DATA write answered before hresetn at edge %0d", k));
        apply_write(REG_GAMMA_DATA, op.wdata);
        ahb_do(after);
        if (after.launch_hcycle != fabric_release_hcycle)
          fail($sformatf("access after hresetn sampled %0d hclk edges late",
                         after.launch_hcycle - fabric_release_hcycle));
        reg_expect(REG_GAMMA_IDX, 32'(reg_gamma_idx), 32'hFFFF_FFFF,
                   $sformatf("GAMMA_IDX after a GAMMA_DATA write cut at edge %0d", k));
      end
    end
  endtask

  // Both resets together, in traffic and at each cycle of a write
  task automatic test_both_reset();
    int          cols = 2 * MIN_COLS;
    int          transfer_hcycles;
    int          transfer_cycles;
    int          value;
    bit          resp;
    logic [31:0] data;
    ahb_op       op;
    ahb_op       after;

    set_row_cols(cols);
    load_gamma(0, cols);

    // from random points of traffic
    for (int i = 0; i < 3; i++) begin
      reset_case((i == 2) ? "both_reset_in_drain" : "both_reset_in_traffic");
      set_traffic(rand_range(0, 20), rand_range(0, 50), rand_range(0, 50), rand_range(0, 50));
      queue_rows(3, cols, DATA_NORMAL);
      wait_clk(rand_range(50, 500));
      if (i == 2) begin
        wait_rows_done();
        reg_write(REG_CMD, CMD_DRAIN, RESP_OKAY, resp);
        while (!drain_active) @(posedge clk);
        wait_clk(rand_range(10, 100));
      end
      after = new_op(1'b0, REG_ROW_COLS, 32'd0);
      after.what              = "access after hresetn with rst_n low";
      after.expect_resp_known = 1'b1;
      after.expect_resp       = RESP_ERROR;
      ahb_queue.push_back(after);
      fabric_reset_request = 1'b1;
      @(fabric_reset_begin);
      #0.1;
      core_reset_with_access();
      ahb_wait(after);
      wait_ready();
      check_idle_registers("after both resets");
      set_row_cols(cols);
    end

    // hresetn at each hclk edge of a ROW_COLS write, with rst_n in each
    // clk cycle of that hclk cycle
    reset_case("both_reset_transfer_cycles");
    measure_write(transfer_hcycles, transfer_cycles);
    for (int step = 0; step < 3 * (transfer_hcycles + 1); step++) begin
      int k      = step / 3 + 1;
      int offset = step % 3;
      value     = MIN_COLS + k * COL_STEP;
      op        = new_op(1'b1, REG_ROW_COLS, 32'(value));
      op.apply  = 1'b0;
      op.cut_at = k;
      after     = new_op(1'b0, REG_ROW_COLS, 32'd0);
      after.what              = "access after hresetn with rst_n low";
      after.expect_resp_known = 1'b1;
      after.expect_resp       = RESP_ERROR;
      ahb_queue.push_back(op);
      ahb_queue.push_back(after);
      @(fabric_reset_begin);
      #(0.1 + clk_period * real'(offset));
      core_reset_with_access();
      ahb_wait(after);
      for (int i = 0; i < 100; i++) begin
        reg_read(REG_ROW_COLS, data, resp);
        if (resp == RESP_OKAY)
          break;
      end
      if (resp != RESP_OKAY || data !== 32'(max_cols))
        fail($sformatf("both resets at edge %0d of a write: ROW_COLS %0d, expected %0d", k, data, max_cols));
    end
    wait_ready();
    check_idle_registers("after the reset sweep");
    set_row_cols(cols);
    queue_rows(2, cols, DATA_NORMAL);
    wait_rows_done();
    drain_step();
  endtask

  // NaN, infinity, subnormal and overflow in every operand
  task automatic test_special();
    int          cols = MIN_COLS;
    int          column;
    logic [15:0] value;
    row_plan     row;
    set_row_cols(cols);
    load_gamma(0, cols);
    set_traffic(5, 30, 20, 20);

    // gamma subnormal, zero, tiny or large at scattered columns
    for (int i = 0; i < 40; i++) begin
      case (rand_range(0, 3))
        0:       value = {1'(rand_range(0, 1)), 8'h00, 7'(rand_range(1, 127))};
        1:       value = {1'(rand_range(0, 1)), 15'h0000};
        2:       value = {1'(rand_range(0, 1)), 8'(rand_range(1, 8)), 7'(rand_range(0, 127))};
        default: value = {1'(rand_range(0, 1)), 8'(rand_range(140, 150)), 7'(rand_range(0, 127))};
      endcase
      write_gamma(rand_range(0, cols - 1), value);
    end
    queue_rows(16, cols, DATA_SPECIAL);
    queue_rows(1, cols, DATA_NORMAL);
    wait_rows_done();
    drain_step();

    // one infinite, then one NaN gamma poisons the row sums; gamma is
    // written between steps only
    column = rand_range(0, cols - 1);
    write_gamma(column, 16'hFF80);
    queue_rows(2, cols, DATA_NORMAL);
    wait_rows_done();
    drain_step();
    write_gamma(column, 16'h7FC1);
    queue_rows(2, cols, DATA_NORMAL);
    wait_rows_done();
    drain_step();
    write_gamma(column, 16'h3F80);
    load_unit_gamma();
    queue_rows(3, cols, DATA_NORMAL);
    queue_rows(8, cols, DATA_SUMS);
    wait_rows_done();
    drain_step();

    // one infinite dy per row in each partition, the rest finite: the
    // sums are infinite, not NaN, and dx keeps infinities of one sign
    for (int p = 0; p < parts; p++) begin
      row = row_plan::make(cols, DATA_NORMAL, parts);
      do
        column = rand_range(0, (cols - 1 - p) / parts) * parts + p;
      while (model.gamma[column][14:7] == 8'h00 || model.gamma[column][14:7] == 8'hFF);
      row.dy[column] = {1'(p % 2), 8'hFF, 7'h00};
      plans.push_back(row);
    end
    wait_rows_done();
    drain_step();

    // one infinite xn per row in each partition: x * rstd overflows in one
    // column only. Its g is kept below 1.0, where g * xn would stay finite
    // if xn were taken for a large finite value.
    for (int p = 0; p < parts; p++) begin
      row      = row_plan::make(cols, DATA_NORMAL, parts);
      row.mean = 32'h0000_0000;
      row.rstd = 32'h3FC0_0000;
      do
        column = rand_range(0, (cols - 1 - p) / parts) * parts + p;
      while (model.gamma[column][14:7] == 8'h00 || model.gamma[column][14:7] > 8'd130);
      row.x[column]  = {1'(p % 2), 15'h7F7F};
      row.dy[column] = row_plan::rand_bf16(118, 122);
      plans.push_back(row);
    end
    wait_rows_done();
    drain_step();

    // x - mean cancelling to its low bits. The small xn is lost in dx and
    // in the row sums, so each row is drained alone, where dy * xn shows it.
    for (int i = 0; i < 4; i++) begin
      queue_rows(1, cols, DATA_NEAR);
      wait_rows_done();
      drain_step();
    end

    // range ends of the input pass: x - mean overflows or falls below the
    // normal range, and x * rstd rounds up into the next binade
    row      = row_plan::make(cols, DATA_NORMAL, parts);
    row.mean = 32'h7F7F_FFFF;
    for (int c = 0; c < cols; c += 7)
      row.x[c] = 16'hFF7F;
    plans.push_back(row);
    row      = row_plan::make(cols, DATA_NORMAL, parts);
    row.mean = 32'h0080_0000;
    for (int c = 0; c < cols; c += 5)
      row.x[c] = 16'h0081;
    plans.push_back(row);
    row      = row_plan::make(cols, DATA_NORMAL, parts);
    row.mean = 32'h0000_0000;
    row.rstd = 32'h3F7E_03F8;
    for (int c = 0; c < cols; c += 3)
      row.x[c] = 16'h3F81;
    plans.push_back(row);
    wait_rows_done();
    drain_step();
  endtask

  // Statistics before ROW_COLS is written, during a drain, while 1/N is formed
  task automatic test_stats();
    int cols = 2 * MIN_COLS;
    int drains_before;
    bit resp;

    // statistics in the clear pass and before the length is written
    in_hold = 1'b1;
    core_reset_mid_cycle();
    queue_rows(3, cols, DATA_NORMAL);
    while (plan_stat_row < 3) @(posedge clk);
    wait_ready();
    reg_write_checked(REG_ROW_COLS, 32'(cols));
    wait_ready();
    load_gamma(0, cols);
    in_hold = 1'b0;
    wait_rows_done();

    // statistics of the next step during the drain
    drains_before = drains_done;
    set_traffic(0, 0, 0, 70);
    reg_write(REG_CMD, CMD_DRAIN, RESP_OKAY, resp);
    while (!drain_active) @(posedge clk);
    in_hold = 1'b1;
    queue_rows(3, MIN_COLS, DATA_NORMAL);
    while (plan_stat_row < plans.size() && drain_active) @(posedge clk);
    if (!drain_active)
      fail("drain too short to take statistics during it");
    wait_drain_done(drains_before);
    reg_write_checked(REG_ROW_COLS, 32'(MIN_COLS));
    in_hold = 1'b0;
    set_traffic(0, 0, 0, 0);
    wait_rows_done();
    drain_step();

    // rows waiting while 1/N is formed
    in_hold = 1'b1;
    queue_rows(3, cols - COL_STEP, DATA_NORMAL);
    reg_write_checked(REG_ROW_COLS, 32'(cols - COL_STEP));
    in_hold = 1'b0;
    wait_rows_done();
    drain_step();

    // statistics queued as far ahead as the unit takes them
    in_hold = 1'b1;
    set_row_cols(MIN_COLS + COL_STEP);
    queue_rows(12, MIN_COLS + COL_STEP, DATA_NORMAL);
    wait_clk(200);
    in_hold = 1'b0;
    set_traffic(20, 0, 40, 0);
    wait_rows_done();
    drain_step();
  endtask

  // ----------------------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    start_up();
    case (test_name)
      "workload":     test_workload();
      "short":        test_short();
      "random":       test_random();
      "gamma":        test_gamma();
      "drain":        test_drain();
      "config":       test_config();
      "core_reset":   test_core_reset();
      "fabric_reset": test_fabric_reset();
      "both_reset":   test_both_reset();
      "special":      test_special();
      "stats":        test_stats();
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_run();
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: run did not finish");
    $error("lnb_tb: watchdog");
    $finish;
  end

endmodule
