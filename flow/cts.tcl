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

# Registers on a net above the leaves
# The tree builder can hang a register on a net that also drives buffers of
# the next level. The leaf splits and moves above take only nets whose loads
# are all registers and dummies, so such a register keeps its place on a
# long net: in run R10 one gather flop sat 58 um from its BUFx12 driver,
# whose other loads were seven leaf buffers and a dummy, and read 84.7 ps of
# clock slew at TT in sign-off (this stage's estimate 56.0 ps at SS). A
# register more than 20 um from the driver of such a net, farther than the
# leaf splits above leave any leaf register from its buffer, gets a buffer
# of its own beside it, driven from that net; this also gives it the buffer
# level that the registers of the net's leaves have.
set own_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set own_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set registers {}
  set buffers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isClocked] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
      lappend registers $iterm
    } elseif {[$iterm isInputSignal] && [string match BUF* [$master getName]]
              && ![string match clkload* [[$iterm getInst] getName]]} {
      incr buffers
    }
  }
  if {$driver eq "" || $buffers == 0 || [llength $registers] == 0
      || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  lassign [sink_centre [list $driver]] driver_x driver_y
  foreach iterm $registers {
    lassign [sink_centre [list $iterm]] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance <= $split_span} continue
    set buffer [odb::dbInst_create $block $own_master clkbuf_own_$own_buffers]
    set own_net [odb::dbNet_create $block clknet_own_$own_buffers]
    $own_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $own_net
    $iterm disconnect
    $iterm connect $own_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: register %s on tree net %s, %.1f um from its driver %s, given buffer clkbuf_own_%d" \
      [[$iterm getInst] getName] [$net getName] [expr {$distance / double([$block getDbUnitsPerMicron])}] \
      [[$driver getInst] getName] $own_buffers]
    incr own_buffers
  }
}
puts "cts: $own_buffers registers on nets above the leaves given a buffer of their own"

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

estimate_parasitics -placement

# Port registers
# Sign-off holds every register on a port path to within 5% of the period
# (55.6 ps) of the mean register clock arrival, at every corner. In sign-off
# S5 on run R7 two scan-chain ends in one gather quad (quad[6] and quad[8] of
# slot 2, row 1, column 1, two buffer levels under their gate and four tree
# delay buffers above it) read 57.3 ps past the mean at SS. This stage's
# estimate on R7 followed sign-off's over all 808 port registers (correlation
# 0.994, slope 1.04) but read about 27 ps later against the mean: 86.4 ps for
# the two quad flops, and 50 to 59 ps for the ISP and pixel-input registers
# that sign-off read at 25 to 35 ps. Their leaf buffer costs 44 to 49 ps,
# mostly its own delay: a copy of it for the flop alone, at the flop or at
# the net above, gained 3 to 14 ps, and the flop hung on the net above came
# 42 ps earlier but read 72.8 ps of clock slew at SS on that net's long
# wires. Their clock gate, though, is clocked through one of the tree
# builder's delay buffers (delaybuf_15, 25 ps), which balanced the gate's
# branch before the leaf splits above made it later; taking the gate off it
# brought the flops to 57 ps here. So where a port register is more than
# port_late ps past the mean at the slow corner here (about 40 ps at
# sign-off, 15 ps inside the limit), and its branch comes through a clock gate
# clocked by a delay buffer, the gate is moved onto that buffer's input net,
# which takes the delay off the whole gated group. No register or gate is
# moved across a clock gate. Repair and routing follow, as for every other
# register.
set port_late 65.0
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni {clk pclk scan_en}} {
      lappend inputs $port
    }
  }
  set registers {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      dict set registers [$inst getName] $inst
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1000000 -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      dict set registers [$inst getName] $inst
    }
  }
  set pins {}
  dict for {name inst} $registers {
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}
proc rise_arrival {iterm} {
  set arrival [get_property [iterm_pin $iterm] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "cts: cannot read the clock arrival of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]: '$arrival'"
  }
  return $arrival
}
proc report_port_registers {tag pins} {
  foreach clock {clk pclk} {
    set mean [mean_clock_arrival $clock slow]
    set low 1e30
    set high -1e30
    set count 0
    foreach iterm $pins {
      if {[get_name [get_property [iterm_pin $iterm] clocks]] ne $clock} continue
      set offset [expr {[rise_arrival $iterm] - $mean}]
      if {$offset < $low} {
        set low $offset
        set earliest [[$iterm getInst] getName]
      }
      if {$offset > $high} {
        set high $offset
        set latest [[$iterm getInst] getName]
      }
      incr count
    }
    puts [format "cts: %s %d %s port registers from %+.1f ps (%s) to %+.1f ps (%s) of the mean %.1f ps at SS" \
      $tag $count $clock $low $earliest $high $latest $mean]
  }
}
set port_pins [port_registers]
report_port_registers before $port_pins
set port_moves 0
# The driving cell of a clock net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set moved_gates {}
foreach clock {clk pclk} {
  set mean [mean_clock_arrival $clock slow]
  foreach iterm $port_pins {
    if {[get_name [get_property [iterm_pin $iterm] clocks]] ne $clock} continue
    set offset [expr {[rise_arrival $iterm] - $mean}]
    if {$offset <= $port_late} continue
    set name [[$iterm getInst] getName]
    # up through the tree's buffers to the clock gate
    set gate ""
    set net [$iterm getNet]
    while {[set driver [net_driver $net]] ne ""} {
      set master [[[$driver getInst] getMaster] getName]
      if {[string match ICG* $master]} {
        set gate [$driver getInst]
        break
      }
      if {![string match BUF* $master]} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$gate eq ""} {
      puts [format "cts: port register %s %+.1f ps of the mean is behind no clock gate, left" $name $offset]
      continue
    }
    if {[dict exists $moved_gates [$gate getName]]} continue
    set gate_clock [$gate findITerm CLK]
    set delay [net_driver [$gate_clock getNet]]
    if {$delay eq "" || ![string match delaybuf* [[$delay getInst] getName]]} {
      puts [format "cts: port register %s %+.1f ps of the mean: its gate %s is not clocked by a delay buffer, left" \
        $name $offset [$gate getName]]
      continue
    }
    set above [[[$delay getInst] findITerm A] getNet]
    $gate_clock disconnect
    $gate_clock connect $above
    dict set moved_gates [$gate getName] 1
    incr port_moves
    puts [format "cts: port register %s %+.1f ps of the mean: its gate %s moved off delay buffer %s onto %s" \
      $name $offset [$gate getName] [[$delay getInst] getName] [$above getName]]
  }
}
estimate_parasitics -placement
report_port_registers after $port_pins
puts "cts: $port_moves clock gates moved off a delay buffer for their port registers"

# Repair
report_clock_skew
repair_timing -setup -setup_margin 0
# Hold is repaired with 10 ps to spare, which routing and the ECO stage
# can spend without a new pass of buffers. The SRAM input pins get 20 ps,
# as in the global-route stage.
repair_hold 10 20

# Legalization
# optimize_mirroring is not run. From one database, in one environment and
# at one thread count, it gave two different placements in three runs
# (run record 10), and the layouts then parted at global routing.
global_connect
detailed_placement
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
report_sram_hold "cts: fast"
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
