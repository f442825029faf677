# One round of repairs on the routed database for what routing left: clock
# leaves over the slew target, setup, hold, slew, capacitance and the
# router's markers. flow/eco.sh runs the rounds.
# env: ECO_IN (database and parasitics, without .odb/.spef), ECO_IN_DRC (the
# router's report for it), ECO_OUT (stem of this round's outputs), ECO_ROUND
source flow/setup.tcl

foreach name {ECO_IN ECO_IN_DRC ECO_OUT ECO_ROUND} {
  if {![info exists ::env($name)]} {
    error "eco: $name is not set"
  }
}
set in $::env(ECO_IN)
set out $::env(ECO_OUT)
set round $::env(ECO_ROUND)

read_db $in.odb
apply_settings
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $in.spef
read_spef -corner fast $in.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock leaves
# Sign-off holds every register and SRAM clock pin to 60 ps at TT. The flow
# has no TT corner; on run R4's routed wires the worst pin read 67.0 ps at SS
# and 61.8 ps at TT (R5's: 66.3 and 60.9 ps), a ratio of 0.92, so 60 ps at
# SS is about 55 ps at TT, 5 ps under the limit.
set clock_slew_target 60.0
proc pin_slew {pin corner} {
  set vertex [lindex [$pin vertices] end]
  set slew 0.0
  foreach edge {rise fall} {
    set text [$vertex slew_scenes_string $edge [sta::find_scene $corner] max 0 3]
    if {![string is double -strict $text]} {
      error "eco: cannot read the $edge slew of [get_full_name $pin]: '$text'"
    }
    set slew [expr {max($slew, $text)}]
  }
  return $slew
}
# Nets of register clock pins over the target, with their worst pin's slew
proc slow_clock_nets {target} {
  set nets {}
  foreach pin [all_registers -clock_pins] {
    set slew [pin_slew $pin slow]
    if {$slew > $target} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      set name [$net getName]
      if {![dict exists $nets $name] || [lindex [dict get $nets $name] 1] < $slew} {
        dict set nets $name [list $net $slew [get_full_name $pin]]
      }
    }
  }
  return $nets
}

# Violations left by routing
# Setup from scan_en is left out of the round's setup figure and trigger. The
# flow SDC times scan_en at the core period with no outside delay, while
# sign-off holds it at 0 in the func mode and times it in the shift mode
# alone, at 5,000 ps with 40% of the period outside. In run R8's global route
# the only 27 setup endpoints under 0 ps (-8.2 ps the worst) were scan_en
# paths to SE pins, and the next worst path +8.4 ps; a round started for
# them would cost a whole-design route for no sign-off miss.
proc setup_without_scan_enable {} {
  set worst [expr {1e12 * [sta::worst_slack_cmd max]}]
  if {$worst >= 0} {
    return $worst
  }
  # the worst of the other paths, looked for under widening bounds
  foreach bound {0 50 200 1e6} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $bound] {
      if {[get_full_name [get_property $path startpoint]] eq "scan_en"} continue
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    if {$worst < 1e30} {
      return $worst
    }
  }
  error "eco: no setup path but from scan_en"
}
set setup_all [expr {1e12 * [sta::worst_slack_cmd max]}]
set setup [setup_without_scan_enable]
set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
set slews [sta::max_slew_violation_count]
set capacitances [sta::max_capacitance_violation_count]
set report [open $::env(ECO_IN_DRC)]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
set clock_nets [slow_clock_nets $clock_slew_target]
puts [format "eco: round %d in: setup WNS %.1f ps (%.1f ps with scan_en), hold WNS %.1f ps, %d slew and %d capacitance violations, %d DRC markers, %d clock nets over %.0f ps at SS" \
  $round $setup $setup_all $hold $slews $capacitances $markers [dict size $clock_nets] $clock_slew_target]

# Hold is repaired to 10 ps, as in the earlier stages. With both corners in
# one session, at_mean_arrival takes a reference register that sits about
# 6 ps later at the fast corner than the one a fast-only session takes, so
# input ports read that much more hold slack here than at sign-off; the flow
# SDC takes 6 ps off their minimum delay to make up for it. A round is run
# for hold under 0 ps under that SDC: each round's router sweeps the whole
# design (on R5, 50 minutes for its first iteration and 44 for its second on
# 8 threads, with DRT-1231 twice on untouched pins), so a round is not spent
# on slack that sign-off does not miss.
set hold_margin 10
set hold_trigger 0

proc finish {status} {
  global in out
  set file [open $out.status w]
  puts $file $status
  close $file
  puts "eco: round $::round $status"
}
if {$setup >= 0 && $hold >= $hold_trigger && $slews == 0 && $capacitances == 0 && $markers == 0
    && [dict size $clock_nets] == 0} {
  file copy -force $in.odb $out.odb
  file copy -force $in.spef $out.spef
  finish clean
  exit
}

# Repair
# The repair is incremental: the routed wires stay, the timing stays on the
# routed parasitics read above, and only the nets whose pins changed are
# routed again. A full reroute of every signal net takes as long as the
# routing stage itself. The layer adjustments are those of the global-route
# stage.
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.2
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# A clock leaf over the target: in R4 the tree builder had left the leaf
# buffer of u_footprint's 13 out_reference flops 40 um away, next to a dummy
# load (clkload*) that kept the leaf out of the tree stage's own move. A
# leaf buffer more than 10 um from the centre of its register pins moves
# there with the dummy loads on its net, so the wire moves ahead of the
# buffer; one already at its pins is given the next larger drive.
set clock_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
proc place_centre {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
dict for {name entry} $clock_nets {
  lassign $entry net slew pin
  set driver ""
  set sinks 0
  set sum_x 0
  set sum_y 0
  set dummies {}
  set others 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[$iterm isClocked]} {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      incr sinks
    } elseif {[string match clkload* [$inst getName]]} {
      lappend dummies $inst
    } else {
      incr others
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    puts [format "eco: clock net %s (%.1f ps at %s) has no buffer driving it, left" $name $slew $pin]
    continue
  }
  # Only a leaf moves: the driver of a net that also clocks buffers of the
  # next level sets the arrival of every leaf under it (in run R10 this move
  # took such a driver, with seven leaf buffers on its net, to one register).
  if {$others > 0} {
    puts [format "eco: clock net %s (%.1f ps at %s) also drives %d tree cells, not a leaf, left" \
      $name $slew $pin $others]
    continue
  }
  set x [expr {$sum_x / $sinks}]
  set y [expr {$sum_y / $sinks}]
  set box [$driver getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
  if {$distance > 10} {
    place_centre $driver $x $y
    foreach dummy $dummies {
      place_centre $dummy $x $y
    }
    puts [format "eco: clock net %s (%.1f ps at %s): leaf buffer %s and %d dummy loads moved %.1f um to the centre of its %d register pins" \
      $name $slew $pin [$driver getName] [llength $dummies] $distance $sinks]
    continue
  }
  set size [lsearch $clock_sizes [[$driver getMaster] getName]]
  if {$size < 0 || $size == [llength $clock_sizes] - 1} {
    puts [format "eco: clock net %s (%.1f ps at %s): leaf buffer %s (%s) has no larger size in the list, left" \
      $name $slew $pin [$driver getName] [[$driver getMaster] getName]]
    continue
  }
  set master [lindex $clock_sizes [expr {$size + 1}]]
  $driver swapMaster [[ord::get_db] findMaster $master]
  puts [format "eco: clock net %s (%.1f ps at %s): leaf buffer %s resized to %s" $name $slew $pin [$driver getName] $master]
}

if {$slews > 0 || $capacitances > 0} {
  repair_design
}
if {$setup < 0} {
  repair_timing -setup -setup_margin 0
}

# Hold by threshold-voltage swap
# An LVT or SLVT buffer, inverter or delay cell on a hold path is swapped for
# its RVT twin. (The other RVT libraries are not read: the kit's fast and slow
# RVT files of the simple cells disagree on the XOR and half-adder arcs, so the
# two-corner session cannot time them.) In the kit's
# LEF the three views of a cell differ only in the Vt implant layer, so the
# routed wires stay and nothing is routed again, while the cell is slower. In
# run R7 one endpoint of 19,424 missed hold by 2.4 ps after routing, through
# an INVx1 and a BUFx2 of fanout 10, and a round of hold buffers costs a
# whole-design route. Each endpoint under the trigger has the cells of its
# worst hold path tried one at a time, and the swap that gains it
# the most is kept, as long as every setup path through the cell keeps
# swap_setup_floor at the slow corner; this repeats until the endpoint meets
# the margin or no swap helps. Launch registers and clock cells are not
# swapped.
set swap_setup_floor 10.0
set vt_swapped {}
proc rvt_twin {master_name} {
  if {![regexp {^((INV|BUF|HB)[^_]*_ASAP7_75t_)(L|SL)$} $master_name - stem]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${stem}R]
}
proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  if {![string is double -strict $slack]} {
    error "eco: cannot read the $side slack of [get_full_name $pin]: '$slack'"
  }
  return $slack
}
# Worst setup slack through a cell, at its output pins
proc cell_setup_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [iterm_pin $iterm]
    set worst [expr {min($worst, [pin_slack $pin max])}]
  }
  return $worst
}
proc swap_candidates {endpoint} {
  set path [lindex [find_timing_paths -path_delay min -to $endpoint] 0]
  set candidates {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $master]} continue
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
    if {[rvt_twin $master] eq "NULL"} continue
    lappend candidates $inst
  }
  return [lsort -unique $candidates]
}
proc hold_swaps {trigger margin floor} {
  global vt_swapped
  set swaps 0
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $trigger] {
    set endpoint [get_property $path endpoint]
    set name [get_full_name $endpoint]
    while {[set slack [pin_slack $endpoint min]] < $margin} {
      set best ""
      set best_slack $slack
      foreach inst [swap_candidates $endpoint] {
        set master [$inst getMaster]
        $inst swapMaster [rvt_twin [$master getName]]
        set gained [pin_slack $endpoint min]
        set setup [cell_setup_slack $inst]
        $inst swapMaster $master
        if {$gained > $best_slack && $setup >= $floor} {
          set best $inst
          set best_slack $gained
        }
      }
      if {$best eq ""} {
        puts [format "eco: hold endpoint %s at %.1f ps: no swap helps" $name $slack]
        break
      }
      set from [[$best getMaster] getName]
      $best swapMaster [rvt_twin $from]
      dict set vt_swapped [$best getName] $from
      incr swaps
      puts [format "eco: hold endpoint %s: %s %s to %s, %.1f to %.1f ps" \
        $name [$best getName] $from [[$best getMaster] getName] $slack $best_slack]
    }
  }
  return $swaps
}
if {$hold < $hold_trigger} {
  set swaps [hold_swaps $hold_trigger $hold_margin $swap_setup_floor]
  # read from the worst path, not the timer's worst-slack figure (see below)
  set hold 1e30
  foreach path [find_timing_paths -path_delay min] {
    set hold [expr {min($hold, [get_property $path slack])}]
  }
  puts [format "eco: %d cells swapped to RVT for hold, hold WNS now %.1f ps" $swaps $hold]
}

# Hold by delay cells, where the swaps left an endpoint under the trigger
if {$hold < $hold_trigger} {
  repair_hold $hold_margin
}

# repair_timing can leave hold endpoints it will not touch (RSZ-0064). Each
# register pin still under the margin at the fast corner gets a delay cell
# of its own in front of it, in up to four rounds. The HB cells are barred
# from the general repair with the other fractional-drive cells, and are
# used here one at a pin. No parasitics are estimated for their short nets.
proc hold_endpoints {margin} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      puts "eco: hold endpoint [get_full_name $pin] is a port, left to the report"
      continue
    }
    lappend pins [get_full_name $pin]
  }
  return [lsort -unique $pins]
}
set delays 0
for {set pass 1} {$hold < $hold_trigger && $pass <= 4} {incr pass} {
  set pins [hold_endpoints $hold_margin]
  if {[llength $pins] == 0} break
  puts "eco: pass $pass, [llength $pins] register pins under the hold margin"
  foreach name $pins {
    set pin [get_pins $name]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $pin \
      -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
      -buffer_name eco_${round}_hold_$delays -net_name eco_${round}_hold_net_$delays
    incr delays
  }
}
puts "eco: $delays delay cells inserted for hold"

# Only new, resized and moved cells are legalized. Every other cell is
# locked for the placer and released afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net on a new, resized or moved cell loses its wires and is routed
# again.
set added 0
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    if {[dict exists $vt_swapped $name]
        && [dict get $before $name] eq [list [dict get $vt_swapped $name] [$inst getLocation]]} continue
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
proc destroy_wires {nets} {
  set count 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
set rerouted [destroy_wires $nets]
puts "eco: $added cells added, $changed resized or moved, [dict size $nets] nets to route, $rerouted of them had wires"
proc report_out {} {
  global round
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "eco: round %d out: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $round $corner \
      [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $corner min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  report_checks -scenes slow -path_delay max -digits 1
  report_checks -scenes fast -path_delay min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
if {$added == 0 && $changed == 0 && $markers == 0} {
  if {[dict size $vt_swapped] == 0} {
    # Nothing could be changed: the round ends with the input as it was.
    file copy -force $in.odb $out.odb
    file copy -force $in.spef $out.spef
    finish stuck
    exit
  }
  # Only Vt swaps: the wires, and so the parasitics, are those of the input.
  # The timer's worst slack read wrongly in this session after the swaps
  # (-435.6 ps of setup on R7, where report_checks and a session of its own
  # read +13.9 ps), so the next round, in a new session, reads the figures.
  write_db $out.odb
  file copy -force $in.spef $out.spef
  finish repaired
  exit
}

# Reroute
# The router can stop on a pin without an access point (DRT-1231) on a net
# that was not touched; in R5's first ECO round it stopped 15 minutes in,
# on the SE pin of a gather flop. The error itself carries only its code,
# and the pin is named in the router's log line, so the log is read back
# (utl::teeStringBegin). Each such pin's net loses its wires too, and the
# router runs again, up to three times.
global_route -end_incremental -congestion_report_file ${out}_congestion.rpt
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc ${out}_drc.rpt -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  set stuck {}
  foreach {whole pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict set stuck [[$iterm getNet] getName] [$iterm getNet]
  }
  if {$attempt >= 3 || [dict size $stuck] == 0} {
    error "eco: detailed_route failed on attempt $attempt: $message"
  }
  puts "eco: detailed_route stopped ($message) at [join [dict keys $stuck] {, }]; [destroy_wires $stuck] nets lose their wires, attempt [expr {$attempt + 1}]"
}
global_connect

write_db $out.odb

# Extraction after write_db, which it must follow because it drops the
# router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out.spef
read_spef -corner slow $out.spef
read_spef -corner fast $out.spef
set clock_nets [slow_clock_nets $clock_slew_target]
dict for {name entry} $clock_nets {
  puts [format "eco: round %d out: clock net %s still %.1f ps at %s" $round $name [lindex $entry 1] [lindex $entry 2]]
}
report_out
finish repaired
