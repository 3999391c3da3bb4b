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

# A pin whose own old wire blocks every access point stops the router
# (DRT-1231, seen on scan inputs beside untouched cells). Its instance's
# nets lose their wires and the route starts again.
proc eco_detailed_route {block report} {
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {
      detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
    } message]} break
    if {$attempt >= 3 || ![regexp {Pin (\S+)/\S+ does not have access point} $message -> blocked]} {
      error $message
    }
    set blocked [string map {\\ {}} $blocked]
    puts "eco: route attempt $attempt stopped at $blocked, its nets are routed again"
    foreach iterm [[$block findInst $blocked] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  if {![design_is_routed]} {
    error "nets left unrouted"
  }
}
