# ==============================================================================
# load.tcl : netlists, parasitics and constraints of a flat hierarchy
# ==============================================================================

# Every input is named by the caller in the environment, and each one must be
# there: a missing file stops the session with an error.
proc flat_input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat: $name is not set"
  }
  return $::env($name)
}

proc flat_files {name} {
  set files [flat_input $name]
  foreach file $files {
    if {![file readable $file]} {
      error "flat: $name names $file, which does not exist"
    }
  }
  return $files
}

# ------------------------------------------------------------------------------
# Libraries and netlists
# ------------------------------------------------------------------------------

foreach liberty [flat_files FLAT_LIBERTY] {
  read_liberty $liberty
}

foreach netlist [flat_files FLAT_NETLISTS] {
  read_verilog $netlist
}
set flat_top [flat_input FLAT_TOP]
link_design $flat_top

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

read_spef [flat_files FLAT_TOP_SPEF]

# Each copy of the block gets the block's own parasitics under its path.
set flat_copies {}
if {[info exists ::env(FLAT_BLOCK)] && $::env(FLAT_BLOCK) ne ""} {
  set block_spef [flat_files FLAT_BLOCK_SPEF]
  foreach instance [get_cells * -filter "ref_name == $::env(FLAT_BLOCK)"] {
    set path [get_full_name $instance]
    read_spef -path $path $block_spef
    lappend flat_copies $path
  }
  if {[llength $flat_copies] == 0} {
    error "flat: no instance of $::env(FLAT_BLOCK) in $flat_top"
  }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The clock trees are built, so the port budgets count from the clock
# arrival at a register, as in sign-off. Without this the ports were timed
# against ideal clocks and every port path read the whole insertion delay as
# a miss.
set ::clock_tree_built 1
# Sign-off's reference register for each clock's port budgets ({clock pin
# ...}), since a flat session's mean arrival counts every partition register
# too (the top's SDC reads port_reference). The clock slew check times no
# port and names none.
if {[info exists ::env(FLAT_PORT_REFERENCE)]} {
  set ::port_reference [dict create {*}[flat_input FLAT_PORT_REFERENCE]]
}
foreach sdc [flat_files FLAT_SDC] {
  read_sdc $sdc
}

# The block's SRAMs carry the 10% derate of a typical-only view, which the
# block's own constraints set and the top's cannot name.
set typical_only [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_128x64 */fakeregfile_128x64}]
if {[llength $typical_only] > 0} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late  1.10 -cell_delay $typical_only
}

set_propagated_clock [all_clocks]
