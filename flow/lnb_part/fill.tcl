# ==============================================================================
# fill.tcl : lnb_part filler cells
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
part_load 5_4_hold.odb {ss}

# Plain fillers only, in each threshold flavour, since a gap takes the
# flavour of its neighbours. Decap cells placed after routing can break the
# spacing to the wires. The taps stand in every row since the floorplan.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# Every row is filled from end to end.
set block [ord::get_db_block]
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set site_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_area [expr {$site_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set site_area [expr {$site_area / $dbu2}]
set cell_area [expr {$cell_area / $dbu2}]
puts [format "fill: rows %.1f um2, cells with fill %.1f um2" $site_area $cell_area]
if {$cell_area < $site_area - 0.01} {
  error "rows are not filled"
}

write_db [file join $build 6_1_fill.odb]
