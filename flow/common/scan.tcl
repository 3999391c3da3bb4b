# ==============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ==============================================================================

# ------------------------------------------------------------------------------
# Flop swap
# ------------------------------------------------------------------------------

# Replace every DFFHQN by the SDFH of the same drive and flavour, and tie its SE
# to the scan enable. SDFH has only QN, like DFFHQN, so the function is kept
# and every chain inverts at each stage. Flops named in keep (synchronizers)
# stay as they are.
proc scan_swap_flops {scan_enable {keep {}}} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} continue
    if {[regexp {^SDFH} $master]} continue
    if {[lsearch -exact $keep $name] >= 0} {
      incr kept
      continue
    }
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
      error "scan: $name ($master) has no scan twin"
    }
    set twin_name SDFHx${drive}_ASAP7_75t_$flavour
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL" || ![kit_approved_master $twin_name]} {
      error "scan: $twin_name is not an approved cell"
    }
    set scan_flop [scan_replace $inst $twin]
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH, $kept kept"
  return $swapped
}

# dbInst swapMaster refuses a master with more pins, so the scan flop is
# created beside the old one, takes its nets and then its name.
proc scan_replace {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $master "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  return $scan_flop
}

# ------------------------------------------------------------------------------
# Chain stitching
# ------------------------------------------------------------------------------

proc scan_net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[[$iterm getInst] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc scan_flop_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order flops in a serpentine over bands of the given height, west to east in
# even bands and back in odd ones, northwards or southwards.
proc scan_serpentine {flops band northwards} {
  set keyed {}
  foreach inst $flops {
    lassign [scan_flop_centre $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set order [expr {$northwards ? "-increasing" : "-decreasing"}]
  set ordered {}
  foreach item [lsort -integer $order -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Drive a scan output port from the chain's last QN. The port's buffer is kept
# and rewired; a port tied off in the RTL loses its tie.
proc scan_drive_port {port_name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set input [lindex [lmap term [$driver getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
        if {[regexp {^BUF} [[$driver getMaster] getName]] && $input ne ""} {
          set tie_net [$input getNet]
          $input disconnect
          $input connect $net
          scan_remove_unloaded_tie $tie_net
          return
        }
        $iterm disconnect
      }
    }
    $bterm disconnect
  }
  $bterm connect $net
}

proc scan_remove_unloaded_tie {net} {
  if {$net eq "NULL"} return
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Stitch every SDFH into the given number of chains of nearly equal length.
# The core is cut into vertical stripes, one a chain. Each chain runs north
# through the west half of its stripe and back south through the east half,
# so that it starts and ends near the scan ports on the south edge.
proc scan_stitch {chains scan_in scan_out {band 5.4}} {
  set block [ord::get_db_block]
  set band [ord::microns_to_dbu $band]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]] && [$inst isPlaced]} {
      lappend flops [list [lindex [scan_flop_centre $inst] 0] $inst]
    }
  }
  set count [llength $flops]
  if {$count < $chains} {
    error "scan: $count placed scan flops for $chains chains"
  }
  set flops [lmap item [lsort -integer -index 0 $flops] {lindex $item 1}]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last  [expr {($chain + 1) * $count / $chains - 1}]
    set middle [expr {($first + $last) / 2}]
    set members [concat \
      [scan_serpentine [lrange $flops $first $middle] $band 1] \
      [scan_serpentine [lrange $flops [expr {$middle + 1}] $last] $band 0]]

    set input_bterm [$block findBTerm "${scan_in}\[$chain\]"]
    set net [$input_bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${scan_in}\[$chain\]"]
      $input_bterm connect $net
    }
    foreach inst $members {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $net
      set net [scan_net_of [$inst findITerm QN]]
    }
    scan_drive_port "${scan_out}\[$chain\]" $net
    puts "scan: chain $chain has [llength $members] flops"
  }
}

# ------------------------------------------------------------------------------
# Chains by clock leaf, after the tree
# ------------------------------------------------------------------------------

# The net that feeds a chain's first scan input, through any port buffers
proc scan_chain_start {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      error "scan: no scan input found after $port"
    }
    set net $next
  }
}

# The next flop of a chain, through any buffers that repair put on the link
proc scan_chain_next {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc scan_chain_flops {start} {
  set flops {}
  set net $start
  while {[set next [scan_chain_next $net]] ne ""} {
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

# Buffers left driving nothing once the links are stitched again
proc scan_remove_unloaded_buffers {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

proc scan_clock_leaf {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "scan: [$inst getName] has no clock driver"
}

# Stitch chain N again leaf by leaf, so that a shift path leaves its clock
# leaf only once: a hop between two leaves carries their skew into its hold.
# The walk goes from each flop to the nearest one left in its leaf, and from
# a leaf's last flop to the nearest leaf, since a long hop loads the flop's
# functional output (sorting the leaves by position cost a partition path
# 42 ps of setup at SS). The chain keeps its flops and ports, and no chain
# ends on a synchronizer's first stage.
proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc scan_nearest {point entries} {
  set best 0
  set best_distance Inf
  set index 0
  foreach entry $entries {
    set distance [scan_distance $point $entry]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc scan_restitch_by_leaf {chain} {
  set start [scan_chain_start scan_in\[$chain\]]
  set flops [scan_chain_flops $start]
  set leaves {}
  foreach inst $flops {
    lassign [scan_flop_centre $inst] x y
    dict lappend leaves [[scan_clock_leaf $inst] getName] [list $x $y $inst]
  }
  lassign [scan_flop_centre [lindex $flops 0]] x y
  set point [list $x $y]
  set order {}
  while {[dict size $leaves]} {
    set best_leaf ""
    set best_distance Inf
    dict for {leaf entries} $leaves {
      set distance [scan_distance $point [lindex $entries [scan_nearest $point $entries]]]
      if {$distance < $best_distance} {
        set best_leaf $leaf
        set best_distance $distance
      }
    }
    set entries [dict get $leaves $best_leaf]
    dict unset leaves $best_leaf
    while {[llength $entries]} {
      set index [scan_nearest $point $entries]
      set entry [lindex $entries $index]
      set entries [lreplace $entries $index $index]
      lappend order [lindex $entry 2]
      set point [lrange $entry 0 1]
    }
  }
  if {[regexp {_sync\.stage1} [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }
  set net $start
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [scan_net_of [$inst findITerm QN]]
  }
  scan_drive_port "scan_out\[$chain\]" $net
  puts [format "scan: chain %d stitched again by clock leaf, %d flops" $chain [llength $order]]
}
