# ==============================================================================
# eco.tcl : instance snapshot and legalization for ECO stages
# ==============================================================================

# Master and location of every instance, before the repair
proc eco_snapshot {block} {
  set snapshot {}
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $snapshot
}

# Only new and resized cells move in legalization, the clock tree included.
proc eco_legalize {block snapshot} {
  set unchanged {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name] && [lindex [dict get $snapshot $name] 0] eq [[$inst getMaster] getName]} {
      lappend unchanged [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach entry $unchanged {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement -verbose
  global_connect
}

# Cells that are new, resized or moved since the snapshot
proc eco_changed {block snapshot} {
  set changed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller] || [[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    lappend changed $inst
  }
  return $changed
}
