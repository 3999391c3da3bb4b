// ==============================================================================
// four_state_tb.sv : unknown control outputs after reset
// ==============================================================================

`timescale 1ns/1ps

module four_state_tb;

  localparam int    NUM_PARTS     = 6;
  localparam int    SCAN_CHAINS   = 4 * NUM_PARTS + 3;
  localparam real   CLK_HALF      = 0.4715;
  localparam real   HCLK_HALF     = 1.25;
  localparam real   HCLK_PHASE    = 0.31;
  localparam int    CORE_RESET    = 16;
  localparam int    FABRIC_RESET  = 4;
  localparam int    SETTLE        = 2;

  // ----------------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------------

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #(CLK_HALF) clk = !clk;

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_HALF) hclk = !hclk;
  end

  // ----------------------------------------------------------------------------
  // Device
  // ----------------------------------------------------------------------------

  logic                   in_valid;
  logic                   in_ready;
  logic [383:0]           in_data;
  logic                   stat_valid;
  logic                   stat_ready;
  logic [63:0]            stat_data;
  logic                   dx_valid;
  logic                   dx_ready;
  logic [127:0]           dx_data;
  logic                   drain_valid;
  logic                   drain_ready;
  logic [63:0]            drain_data;
  logic                   drain_last;
  logic                   ahb_hsel;
  logic [11:0]            ahb_haddr;
  logic [1:0]             ahb_htrans;
  logic                   ahb_hwrite;
  logic [2:0]             ahb_hsize;
  logic [2:0]             ahb_hburst;
  logic [3:0]             ahb_hprot;
  logic [31:0]            ahb_hwdata;
  logic                   ahb_hreadyout;
  logic [31:0]            ahb_hrdata;
  logic                   ahb_hresp;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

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
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------------

  // Every input other than the clocks, resets and the static test pins is
  // unknown while the resets are asserted, and random after release. Bus
  // accesses are kept sparse so that random DRAIN commands leave time for
  // rows to stream.
  integer seed;
  integer cycles;
  logic   core_released = 1'b0;
  logic   fabric_released = 1'b0;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1000;
    {in_valid, in_data, stat_valid, stat_data, dx_ready, drain_ready} = 'x;
    {ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hburst, ahb_hprot, ahb_hwdata} = 'x;
    scan_in = 'x;
  end

  initial begin
    repeat (CORE_RESET) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat (FABRIC_RESET) @(posedge hclk);
    #0.05;
    hresetn = 1'b1;
    fabric_released = 1'b1;
  end

  always @(negedge clk) begin
    if (core_released) begin
      in_valid    = $random(seed);
      stat_valid  = $random(seed);
      dx_ready    = $random(seed);
      drain_ready = $random(seed);
      for (int word = 0; word < 12; word++) begin
        in_data[32*word +: 32] = $random(seed);
      end
      stat_data = {$random(seed), $random(seed)};
    end
  end

  always @(negedge hclk) begin
    if (fabric_released) begin
      ahb_hsel   = ($random(seed) & 7) == 0;
      ahb_haddr  = $random(seed) & 12'h01C;
      ahb_htrans = $random(seed);
      ahb_hwrite = $random(seed);
      ahb_hsize  = ($random(seed) & 7) == 0 ? 3'b000 : 3'b010;
      ahb_hburst = $random(seed);
      ahb_hprot  = $random(seed);
      ahb_hwdata = $random(seed);
    end
  end

  // ----------------------------------------------------------------------------
  // Control outputs
  // ----------------------------------------------------------------------------

  localparam int CORE_OUTPUTS   = 5;
  localparam int FABRIC_OUTPUTS = 2;

  string  core_names   [CORE_OUTPUTS]   = '{"in_ready", "stat_ready", "dx_valid", "drain_valid", "drain_last"};
  string  fabric_names [FABRIC_OUTPUTS] = '{"ahb_hreadyout", "ahb_hresp"};
  integer core_unknown   [CORE_OUTPUTS];
  integer fabric_unknown [FABRIC_OUTPUTS];
  integer core_high      [CORE_OUTPUTS];
  integer fabric_high    [FABRIC_OUTPUTS];
  integer core_checked = 0;
  integer fabric_checked = 0;
  integer core_after = 0;
  integer fabric_after = 0;

  initial begin
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      core_unknown[index] = 0;
      core_high[index] = 0;
    end
    for (int index = 0; index < FABRIC_OUTPUTS; index++) begin
      fabric_unknown[index] = 0;
      fabric_high[index] = 0;
    end
  end

  // Nets of the device over a window, for x_trace.py
  string dump_path;
  real   dump_start;
  real   dump_stop;

  initial begin
    if ($value$plusargs("dump=%s", dump_path)) begin
      if (!$value$plusargs("dump_start=%f", dump_start)) dump_start = 0.0;
      if (!$value$plusargs("dump_stop=%f", dump_stop)) dump_stop = dump_start;
      $dumpfile(dump_path);
      #(dump_start);
      $dumpvars(1, dut);
      #(dump_stop - dump_start);
      $dumpoff;
    end
  end

  // Record of every checked cycle, compared between power-up states
  integer record = 0;
  string  record_path;

  initial begin
    if ($value$plusargs("record=%s", record_path)) begin
      record = $fopen(record_path, "w");
      $fdisplay(record, "names core %s %s %s %s %s", core_names[0], core_names[1], core_names[2],
                core_names[3], core_names[4]);
      $fdisplay(record, "names fabric %s %s", fabric_names[0], fabric_names[1]);
    end
  end

  task automatic note(input string name, input logic value, inout integer count, inout integer high);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (count == 0) $display("unknown %s = %b at %0t ps", name, value, $time);
      count = count + 1;
    end
    if (value === 1'b1) high = high + 1;
  endtask

  always @(negedge clk) begin
    if (core_released) core_after = core_after + 1;
    if (core_after > SETTLE) begin
      note(core_names[0], in_ready, core_unknown[0], core_high[0]);
      note(core_names[1], stat_ready, core_unknown[1], core_high[1]);
      note(core_names[2], dx_valid, core_unknown[2], core_high[2]);
      note(core_names[3], drain_valid, core_unknown[3], core_high[3]);
      note(core_names[4], drain_last, core_unknown[4], core_high[4]);
      core_checked = core_checked + 1;
      if (record) $fdisplay(record, "core %0d %b%b%b%b%b", core_checked, in_ready, stat_ready, dx_valid,
                            drain_valid, drain_last);
    end
  end

  always @(negedge hclk) begin
    if (fabric_released) fabric_after = fabric_after + 1;
    if (fabric_after > SETTLE) begin
      note(fabric_names[0], ahb_hreadyout, fabric_unknown[0], fabric_high[0]);
      note(fabric_names[1], ahb_hresp, fabric_unknown[1], fabric_high[1]);
      fabric_checked = fabric_checked + 1;
      if (record) $fdisplay(record, "fabric %0d %b%b", fabric_checked, ahb_hreadyout, ahb_hresp);
    end
  end

  initial begin
    wait (core_released);
    repeat (cycles) @(posedge clk);
    for (int index = 0; index < CORE_OUTPUTS; index++)
      $display("RESULT %s checked %0d unknown %0d high %0d", core_names[index], core_checked,
               core_unknown[index], core_high[index]);
    for (int index = 0; index < FABRIC_OUTPUTS; index++)
      $display("RESULT %s checked %0d unknown %0d high %0d", fabric_names[index], fabric_checked,
               fabric_unknown[index], fabric_high[index]);
    if (record) $fclose(record);
    $finish;
  end

endmodule
