# Repairs on the routed database for what routing left: setup, hold, slew and DRC
source flow/setup.tcl

read_db $flow_dir/5_route.odb
apply_settings
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $flow_dir/5_route.spef
read_spef -corner fast $flow_dir/5_route.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Violations left by routing
set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
set slews [sta::max_slew_violation_count]
set capacitances [sta::max_capacitance_violation_count]
set report [open $flow_dir/5_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts [format "eco: setup WNS %.1f ps, hold WNS %.1f ps, %d slew and %d capacitance violations, %d DRC markers" \
  $setup $hold $slews $capacitances $markers]

# Hold is held to 10 ps, as in the earlier stages. With both corners in one
# session, at_mean_arrival takes a reference register that sits about 6 ps
# later at the fast corner than the one a fast-only session takes, so input
# ports read that much more hold slack here than at sign-off.
set hold_margin 10
# ECO_SKIP=1 passes the routed database on unchanged, with the violations
# above left to the sign-off run's report.
if {[info exists ::env(ECO_SKIP)] && $::env(ECO_SKIP) eq "1"} {
  puts "eco: skipped (ECO_SKIP=1), the routed database is copied with its violations"
  file copy -force $flow_dir/5_route.odb $flow_dir/5_eco.odb
  file copy -force $flow_dir/5_route.spef $flow_dir/5_eco.spef
  exit
}
if {$setup >= 0 && $hold >= $hold_margin && $slews == 0 && $capacitances == 0 && $markers == 0} {
  puts "eco: nothing to repair, the routed database is copied"
  file copy -force $flow_dir/5_route.odb $flow_dir/5_eco.odb
  file copy -force $flow_dir/5_route.spef $flow_dir/5_eco.spef
  exit
}

# Repair
# The repair is incremental: the routed wires stay, the timing stays on the
# routed parasitics read above, and only the nets whose pins changed are
# routed again. A full reroute of every signal net takes as long as the
# routing stage itself (over two hours on 8 threads for this design).
# The layer adjustments are those of the global-route stage.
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

if {$slews > 0 || $capacitances > 0} {
  repair_design
}
if {$setup < 0} {
  repair_timing -setup -setup_margin 0
}
repair_timing -hold -hold_margin $hold_margin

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
for {set round 1} {$round <= 4} {incr round} {
  set pins [hold_endpoints $hold_margin]
  if {[llength $pins] == 0} break
  puts "eco: round $round, [llength $pins] register pins under the hold margin"
  foreach name $pins {
    set pin [get_pins $name]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $pin \
      -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
      -buffer_name eco_hold_$delays -net_name eco_hold_net_$delays
    incr delays
  }
}
puts "eco: $delays delay cells inserted for hold"

# Only new and resized cells are legalized. Every other cell is locked
# for the placer and released afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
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
set rerouted 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $added cells added, $changed resized or moved, [dict size $nets] nets to route, $rerouted of them had wires"

# Reroute
global_route -end_incremental -congestion_report_file $flow_dir/5_eco_congestion.rpt
detailed_route -output_drc $flow_dir/5_eco_drc.rpt -verbose 1
global_connect

write_db $flow_dir/5_eco.odb

# Extraction after write_db, which it must follow because it drops the
# router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/5_eco.spef
read_spef -corner slow $flow_dir/5_eco.spef
read_spef -corner fast $flow_dir/5_eco.spef
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "eco: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $corner min]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
report_checks -scenes slow -path_delay max -digits 1
report_checks -scenes fast -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
