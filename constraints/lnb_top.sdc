# ==============================================================================
# lnb_top.sdc : lnb_top timing constraints, functional clocks
# ==============================================================================

# Times in ps, loads in fF. The mode files set their case analysis, and the
# shift mode its own periods, then read this file. Read alone, it is the
# flow's constraint set, with scan_en and test_mode left free so that shift
# paths get hold repair.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The functional periods. The core reset and the crossings between the
# clocks are bounded by one functional core period in every mode.
set core_period   943
set fabric_period 2500
if {![info exists clk_period]}  { set clk_period  $core_period }
if {![info exists hclk_period]} { set hclk_period $fabric_period }

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks hclk]

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The port budgets count from the register whose clock arrival is nearest
# the mean. Sign-off takes that mean over the top's own registers, since the
# partitions and the SRAMs are blocks there. A flat session counts every
# partition register too and takes another register (signoff-6: 742.1 ps at
# SS against sign-off's 730.7 ps), so the flat timing check names sign-off's
# choice for each clock in port_reference, a dictionary of clock and pin.
source /opt/signoff/sdc.tcl
proc port_clock {clock} {
    if {[info exists ::port_reference] && [dict exists $::port_reference $clock]} {
        set pin [get_pins [dict get $::port_reference $clock]]
        return [list -clock $clock -reference_pin $pin]
    }
    return [at_mean_arrival $clock]
}
set core_clock   [port_clock clk]
set fabric_clock [port_clock hclk]

# ------------------------------------------------------------------------------
# clk: row stream, statistics, gradient and drain
# ------------------------------------------------------------------------------

set stream_inputs [get_ports {
    in_valid in_data[*]
    stat_valid stat_data[*]
    dx_ready
    drain_ready
}]
set stream_outputs [get_ports {
    in_ready
    stat_ready
    dx_valid dx_data[*]
    drain_valid drain_data[*] drain_last
}]

set_input_delay  {*}$core_clock -max 425 $stream_inputs
set_input_delay  {*}$core_clock -min 0   $stream_inputs
set_output_delay {*}$core_clock -max 380 $stream_outputs
set_output_delay {*}$core_clock -min 0   $stream_outputs

# ------------------------------------------------------------------------------
# hclk: AHB-Lite and its reset
# ------------------------------------------------------------------------------

# hresetn is released on an hclk edge and is timed like the bus signals.
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                            ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]

set_input_delay  {*}$fabric_clock -max 1250 $ahb_inputs
set_input_delay  {*}$fabric_clock -min 0    $ahb_inputs
set_output_delay {*}$fabric_clock -max 1250 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0    $ahb_outputs

# ------------------------------------------------------------------------------
# Test interface
# ------------------------------------------------------------------------------

# scan_en, test_mode, scan_in and scan_out switch only in shift, and sign-off
# holds scan_en and test_mode by case analysis in func. The flow reads this file
# with both free, so that shift paths get hold repair, and the test ports keep a
# small budget of their own each way in every mode. Chains 0 to K-2 shift on
# clk, and the last one is the top's hclk chain.
set test_budget 100
set hclk_chain  [expr {[llength [get_ports scan_in[*]]] - 1}]
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < $hclk_chain} {incr chain} {
    lappend core_scan_in  scan_in[$chain]
    lappend core_scan_out scan_out[$chain]
}
set test_inputs     [get_ports [list scan_en test_mode {*}$core_scan_in]]
set core_scan_out   [get_ports $core_scan_out]
set fabric_scan_in  [get_ports scan_in[$hclk_chain]]
set fabric_scan_out [get_ports scan_out[$hclk_chain]]

set_input_delay  {*}$core_clock   -max $test_budget $test_inputs
set_input_delay  {*}$core_clock   -min 0            $test_inputs
set_output_delay {*}$core_clock   -max $test_budget $core_scan_out
set_output_delay {*}$core_clock   -min 0            $core_scan_out
set_input_delay  {*}$fabric_clock -max $test_budget $fabric_scan_in
set_input_delay  {*}$fabric_clock -min 0            $fabric_scan_in
set_output_delay {*}$fabric_clock -max $test_budget $fabric_scan_out
set_output_delay {*}$fabric_clock -min 0            $fabric_scan_out

# scan_en and test_mode reach the registers of both clocks, so they keep the
# same budget against hclk too.
set test_enables [get_ports {scan_en test_mode}]
set_input_delay  {*}$fabric_clock -max $test_budget -add_delay $test_enables
set_input_delay  {*}$fabric_clock -min 0            -add_delay $test_enables

# Only the flow reads this file with the enables free (the mode files hold
# them). Each budget is then checked against its own clock alone, because the
# two periods share no edges and a launch on one clock would be captured by
# the other a few ps later. The exceptions pass through the ports' first loads,
# since the timer never passes through a start point.
if {![info exists test_enables_held]} {
    set test_enable_loads [get_pins -of_objects [get_nets {scan_en test_mode}] -filter "direction == input"]
    set_false_path -from [get_clocks clk]  -through $test_enable_loads -to [get_clocks hclk]
    set_false_path -from [get_clocks hclk] -through $test_enable_loads -to [get_clocks clk]

    # The partitions' views ask a setup time at scan_en that only a free
    # scan enable sees, and every mode holds scan_en constant.
    set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name == lnb_part"] -filter "name == scan_en"]
}

# ------------------------------------------------------------------------------
# Core reset
# ------------------------------------------------------------------------------

# rst_n is asserted asynchronously into the reset synchronizers and, through
# one AND gate each, forces in_ready, stat_ready, dx_valid and drain_valid low
# at once. Its paths are bounded to one core period, the output delay of those
# four outputs included, and hold is not checked because assertion has no
# clock edge. The flow buffers the net across the die to meet the bound.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ------------------------------------------------------------------------------
# Crossings between clk and hclk
# ------------------------------------------------------------------------------

# The bridge moves a four-phase handshake through two-flop synchronizers and
# holds address, data and response stable while the other side samples them.
# Every register-to-register crossing is bounded to one core period and skips
# the hold check. Ports keep their budgets against their own clock.
set core_registers   [all_registers -clock clk]
set fabric_registers [all_registers -clock hclk]
set_max_delay $core_period -ignore_clock_latency -from $core_registers   -to $fabric_registers
set_max_delay $core_period -ignore_clock_latency -from $fabric_registers -to $core_registers
set_false_path -hold -from $core_registers   -to $fabric_registers
set_false_path -hold -from $fabric_registers -to $core_registers
