# Clock trees on clk and pclk, then timing repair against the built trees
source flow/setup.tcl

read_db $flow_dir/3_place.odb
apply_settings
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]

# Clock wires are estimated as M5, the middle of the M4 to M7 that the tree
# is routed on. The platform's default of 51 ohm/um is nearly three times
# M5's resistance.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers. The pins are taken off the clock before the tree
# is built and hung on the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName] has no clock"
  }
  lappend sram_clocks $iterm [$net getName]
  $iterm disconnect
}
puts "cts: [expr {[llength $sram_clocks] / 2}] SRAM clock pins taken off the clock"

# Tree
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# Leaf splits
# Each gather quad's 64 flops spread over up to 80 x 51 um with their data.
# The tree under its gate is not clustered, and it left leaf nets of 40 x
# 30 um with 69 clock pins over 60 ps at SS (worst 91.5 ps). Buffering the
# long wires instead (repair_clock_nets at 15 um) unbalanced the tree, to
# -205 ps of hold. Here a leaf whose sinks span more than 20 um is split at
# the median of its longer side, again and again, and each part gets a copy
# of the leaf buffer at the centre of its sinks, driven from the same net, so
# that every sink keeps the same number of buffers above it. A leaf buffer
# left more than 10 um from the centre of its sinks is moved there: the tree
# builder leaves it at its branch point, up to 35 um from a compact cluster.
set split_span [expr {20 * [$block getDbUnitsPerMicron]}]
proc sink_span {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}
proc split_sinks {sinks} {
  global split_span
  lassign [sink_span $sinks] dx dy
  if {[llength $sinks] < 4 || ($dx <= $split_span && $dy <= $split_span)} {
    return [list $sinks]
  }
  set keyed {}
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    lappend keyed [list [expr {$dx >= $dy ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set low {}
  set high {}
  foreach pair [lrange $keyed 0 [expr {$half - 1}]] { lappend low [lindex $pair 1] }
  foreach pair [lrange $keyed $half end] { lappend high [lindex $pair 1] }
  return [concat [split_sinks $low] [split_sinks $high]]
}
proc sink_centre {sinks} {
  set x 0
  set y 0
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# A leaf may also carry dummy loads (clkload*), which the tree builder adds
# to balance it; they move with the leaf buffer. In R4 a leaf with one was
# left out, and its buffer stayed 40 um from its 13 flops (67.0 ps at SS
# on the routed wires).
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isClocked] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    } elseif {[string match clkload* [[$iterm getInst] getName]]} {
      lappend dummies [$iterm getInst]
    } else {
      set sinks {}
      break
    }
  }
  if {$driver ne "" && [llength $sinks] > 0
      && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend leaves $driver $sinks $dummies
  }
}
set split_nets 0
set split_buffers 0
set moved 0
foreach {driver sinks dummies} $leaves {
  set parts [split_sinks $sinks]
  set buffer [$driver getInst]
  if {[llength $parts] < 2} {
    lassign [sink_centre $sinks] x y
    lassign [$buffer getLocation] buffer_x buffer_y
    if {abs($x - $buffer_x) + abs($y - $buffer_y) > $split_span / 2} {
      $buffer setLocation $x $y
      foreach dummy $dummies {
        $dummy setLocation $x $y
      }
      incr moved
    }
    continue
  }
  set master [$buffer getMaster]
  set input [[$buffer findITerm A] getNet]
  set net [$driver getNet]
  lassign [sink_centre [lindex $parts 0]] x y
  $buffer setLocation $x $y
  foreach dummy $dummies {
    $dummy setLocation $x $y
  }
  foreach part [lrange $parts 1 end] {
    set copy [odb::dbInst_create $block $master clkbuf_split_$split_buffers]
    set copy_net [odb::dbNet_create $block clknet_split_$split_buffers]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $copy_net
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $copy_net
    }
    lassign [sink_centre $part] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr split_buffers
  }
  incr split_nets
}
puts "cts: $split_nets leaf nets split with $split_buffers buffer copies, $moved leaf buffers moved to their sinks"

# Register leaves of a clock net, found through the tree's buffers and not
# through clock gates, as {driver net} pairs
proc register_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isClocked]} {
        if {![string match ICG* [$master getName]]} {
          incr registers
        }
      } elseif {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
    if {$registers > 0} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend leaves [$iterm getInst] $net
        }
      }
    }
  }
  return $leaves
}

# Each SRAM gets a buffer of its own beside its clock pin, driven from the
# net above the nearest register leaf, so that it is clocked with the
# registers. Hung on a register leaf itself, its 25 fF pin raised that
# leaf's slew to 100 ps.
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set halo [expr {round(1.08 * $dbu)}]
set index 0
foreach {iterm net_name} $sram_clocks {
  set leaves [register_leaves [$block findNet $net_name]]
  if {[llength $leaves] == 0} {
    error "cts: $net_name has no register leaf for [[$iterm getInst] getName]"
  }
  set pin [$iterm getBBox]
  set nearest ""
  set nearest_distance 0
  foreach {driver net} $leaves {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - [$pin xCenter]) + abs($y - [$pin yCenter])}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  set parent [[$nearest findITerm A] getNet]

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  set macro [[$iterm getInst] getBBox]
  if {[$pin xCenter] < ([$macro xMin] + [$macro xMax]) / 2} {
    set x [expr {[$macro xMin] - $halo - [$buffer_master getWidth]}]
  } else {
    set x [expr {[$macro xMax] + $halo}]
  }
  $buffer setLocation $x [$pin yCenter]
  $buffer setPlacementStatus PLACED
  puts "cts: [[$iterm getInst] getName] clocked by clkbuf_sram_$index from [$parent getName]"
  incr index
}
detailed_placement

# Port delays now count from the mean register arrival of the built trees.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Repair
estimate_parasitics -placement
report_clock_skew
repair_timing -setup -setup_margin 0
# Hold is repaired with 10 ps to spare, which routing and the ECO stage
# can spend without a new pass of buffers.
repair_hold 10

# Legalization
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Reports
foreach corner {slow fast} {
  set setup [expr {1e12 * [sta::worst_slack_scene $corner max]}]
  set setup_total [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene $corner min]}]
  set hold_total [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]}]
  puts [format "cts: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $corner $setup $setup_total $hold $hold_total]
}
report_clock_skew
report_clock_skew -hold
report_checks -scenes slow -path_delay max -digits 1
report_checks -scenes fast -path_delay min -digits 1

# Worst clock slew at the register and SRAM clock pins. The slow corner sets it.
set worst 0.0
set worst_pin ""
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $pin
  }
}
set over 0
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] > 60.0} {
    incr over
  }
}
puts [format "cts: worst clock slew %.1f ps at %s, %d clock pins over 60 ps" $worst [get_full_name $worst_pin] $over]
report_slews -scenes slow $worst_pin
report_design_area

write_db $flow_dir/4_cts.odb
