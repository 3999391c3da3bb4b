# ==============================================================================
# cts.tcl : lnb_part clock tree
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
part_load 3_place.odb ss 0

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# ------------------------------------------------------------------------------
# Clock entry
# ------------------------------------------------------------------------------

# The tree's root stands amid its sinks, tens of um from the clk pin, and the
# port's driver alone would give that wire a slew far over 60 ps. A buffer at
# the pin drives it instead.
set entry_net [odb::dbNet_create $block clknet_entry]
$entry_net setSigType CLOCK
set loads [$clock_net getITerms]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $entry_net
}
set entry [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] clkbuf_entry]
[$entry findITerm A] connect $clock_net
[$entry findITerm Y] connect $entry_net
set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
$entry setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
$entry setPlacementStatus PLACED

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# Left on the clock net, the macros get a tree of their own, clocked 50 to
# 150 ps after the flops. Their clock pins are taken off the clock here and
# joined to the register tree below.
set macro_clock_pins {}
foreach iterm [$entry_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}
if {[llength $macro_clock_pins] != 11} {
  error "expected 11 macro clock pins on clk, found [llength $macro_clock_pins]"
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# LVT buffers, leaves of at most 24 flops within 30 um, so that the clock pins
# keep their slew under 60 ps at TT.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 30 \
  -repair_clock_nets

# ------------------------------------------------------------------------------
# Branch roots
# ------------------------------------------------------------------------------

# The tree builder puts the root buffer of each clock gate's branch amid its
# flops, tens of um from the gate, which then drives that wire with a slew
# near 60 ps at TT. The root buffer is moved beside its gate instead.
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $loads] != 1 || ![regexp {^BUF} [[[lindex $loads 0] getMaster] getName]]} continue
  set root [lindex $loads 0]
  $root setLocation {*}[$inst getLocation]
  puts "clock: [$root getName] moved beside [$inst getName]"
}

# ------------------------------------------------------------------------------
# Ungated trunk
# ------------------------------------------------------------------------------

# The tree builder delays the ungated branch to match the clock gates'
# branches, but its estimate left the ungated flops, and with them every port
# register, 20 to 50 ps after the mean arrival. Its delay buffers on that
# trunk are taken out, last first, while the ungated flops stay more than
# 12 ps late.
proc drives_flops {net} {
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Nets of the tree reached from a net through buffers alone
proc buffer_tree {root} {
  set nets {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
  }
  return $nets
}

proc ungated_lateness {root} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set total 0.0
  set count 0
  foreach net [buffer_tree $root] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        set total [expr {$total + [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]}]
        incr count
      }
    }
  }
  expr {$total / $count - [mean_clock_arrival clk]}
}

proc remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set trunk {}
foreach net [buffer_tree $entry_net] {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] || ![regexp {^delaybuf} [[$iterm getInst] getName]]} continue
    if {[llength [lmap below [buffer_tree $net] {expr {[drives_flops $below] ? 1 : [continue]}}]]} {
      lappend trunk [$iterm getInst]
    }
  }
}
set lateness [ungated_lateness $entry_net]
puts [format "clock: ungated flops %.1f ps after the mean, %d delay buffers on the trunk" $lateness [llength $trunk]]
while {$lateness > 12.0 && [llength $trunk]} {
  set last [lindex $trunk end]
  set trunk [lrange $trunk 0 end-1]
  puts "clock: removing [$last getName]"
  remove_buffer $last
  set lateness [ungated_lateness $entry_net]
  puts [format "clock: ungated flops %.1f ps after the mean" $lateness]
}

# ------------------------------------------------------------------------------
# Macros on the register tree
# ------------------------------------------------------------------------------

# A macro clock pin loads 25 fF, as much as fifty flops, and stands up to
# 130 um from the nearest buffer of the ungated tree. Each pin gets two
# buffers: a feed buffer beside the nearest buffer that drives leaf buffers,
# as a sibling of it on the same net, and a pin buffer beside the macro. The
# macro then sees about the flops' arrival with a short, steep edge. The
# clock gates' branches are left out, because the macros run on the free
# clock.
proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc add_clock_buffer {name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

set branch_buffers {}
set queue [list $entry_net]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    if {[drives_flops $output]} {
      if {[lsearch -exact $branch_buffers $net] < 0} {
        lappend branch_buffers $net
      }
    } else {
      lappend queue $output
    }
  }
}

# Branch points: the buffers that drive leaf buffers, with their input nets
set branches {}
foreach net $branch_buffers {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend branches [list $inst [[$inst findITerm A] getNet]]
    }
  }
}
puts "clock: [llength $branches] buffers drive leaf buffers of the ungated tree"

set index 0
foreach iterm $macro_clock_pins {
  lassign [box_centre [$iterm getBBox]] x y
  set best ""
  set best_distance inf
  foreach branch $branches {
    lassign [box_centre [[lindex $branch 0] getBBox]] branch_x branch_y
    set distance [expr {abs($branch_x - $x) + abs($branch_y - $y)}]
    if {$distance < $best_distance} {
      set best $branch
      set best_distance $distance
    }
  }
  lassign $best branch_inst branch_input

  # Repeaters at most 60 um apart keep the edge steep on the long feeds. Each
  # one moves the feed a level up the tree, which keeps the arrival.
  set segments [expr {int(ceil([ord::dbu_to_microns $best_distance] / 60.0))}]
  for {set level 1} {$level < $segments} {incr level} {
    set upstream [lmap term [$branch_input getITerms] {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}]
    if {![llength $upstream] || ![regexp {^BUF} [[$upstream getMaster] getName]]} break
    set branch_inst $upstream
    set branch_input [[$upstream findITerm A] getNet]
  }
  lassign [box_centre [$branch_inst getBBox]] branch_x branch_y
  set feed [add_clock_buffer macro_feed_$index $branch_input $branch_x $branch_y]
  set segments [expr {$level}]
  for {set step 1} {$step < $segments} {incr step} {
    set fraction [expr {double($step) / $segments}]
    set feed [add_clock_buffer macro_feed_${index}_$step $feed \
      [expr {$branch_x + ($x - $branch_x) * $fraction}] [expr {$branch_y + ($y - $branch_y) * $fraction}]]
  }
  $iterm connect [add_clock_buffer macro_$index $feed $x $y]
  puts [format "clock: %s/%s fed beside %s, %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$branch_inst getName] [ord::dbu_to_microns $best_distance]]
  incr index
}

# ------------------------------------------------------------------------------
# Long branch nets
# ------------------------------------------------------------------------------

# The tree builder stops dividing a region once it holds 15 leaf buffers or
# fewer, however far apart they stand. Along the south edge, where the port
# registers are, one such net ran 75 um and gave its leaf buffers a slew of
# 66 ps at TT. A branch net whose loads span more than 40 um has them split
# by position into groups of about 30 um, each driven by a copy of the driver
# placed amid it, so the leaves keep their level in the tree.
proc leaf_buffer {inst} {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    return 0
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    return 0
  }
  foreach load [$output getITerms] {
    if {[$load isInputSignal] && [regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc clock_nets {root} {
  set nets {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

set branch_limit [ord::microns_to_dbu 40]
set branch_span  [ord::microns_to_dbu 30]
set copies 0
foreach net [clock_nets $entry_net] {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] || [llength $loads] < 2} continue
  if {[llength [lmap load $loads {expr {[leaf_buffer $load] ? [continue] : 1}}]]} continue

  set points [lmap load $loads {concat [$load getLocation] [list $load]}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $branch_limit} continue

  set groups [expr {int(ceil(double($width + $height) / $branch_span))}]
  set groups [expr {min($groups, [llength $loads])}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set size [expr {double([llength $points]) / $groups}]
  set input [[$driver findITerm A] getNet]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $points [expr {int(round($group * $size))}] [expr {int(round(($group + 1) * $size)) - 1}]]
    set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $members {lindex $point 0}]]] / [llength $members])}]
    set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $members {lindex $point 1}]]] / [llength $members])}]
    if {$group == 0} {
      $driver setLocation $x $y
      continue
    }
    set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split$group"]
    set copy_net [odb::dbNet_create $block "[$net getName]_split$group"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $copy_net
    foreach member $members {
      set iterm [[lindex $member 2] findITerm A]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr copies
  }
  puts [format "clock: %s split in %d, %d loads over %.1f x %.1f um" [$net getName] $groups \
    [llength $loads] [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]]
}
puts "clock: $copies driver copies on long branch nets"

# ------------------------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------------------------

# Chains were stitched by position at placement. Hops between clock leaves
# carry the leaves' skew into their hold, and in release-1 about 4,300 of the
# 5,838 hold buffers stood on scan shift paths, 2.4% of the core's area.
source [file join $flow_dir .. common scan.tcl]
for {set chain 0} {$chain < [llength [get_ports scan_in[*]]]} {incr chain} {
  scan_restitch_by_leaf $chain
}
puts "scan: [scan_remove_unloaded_buffers] buffers of the old links removed"

global_connect

# ------------------------------------------------------------------------------
# Legalize
# ------------------------------------------------------------------------------

detailed_placement
check_placement -verbose

write_db [file join $build 4_1_cts.odb]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement
part_clock_report [file join $reports 4_1_cts_clock.txt] 0
