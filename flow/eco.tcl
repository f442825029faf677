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
if {$setup >= 0 && $hold >= $hold_margin && $slews == 0 && $capacitances == 0 && $markers == 0} {
  puts "eco: nothing to repair, the routed database is copied"
  file copy -force $flow_dir/5_route.odb $flow_dir/5_eco.odb
  file copy -force $flow_dir/5_route.spef $flow_dir/5_eco.spef
  exit
}

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair
# Every signal wire is destroyed first and the design is routed again, from
# a fresh global route that tracks what the repair changes. The timing stays
# on the routed parasitics read above. Repairs across the routed wires
# failed in three ways: the incremental global route kept in the database
# lost pins (RSZ-0074), the resizer crashed without one, and detailed_route
# with only the changed nets' wires destroyed stopped after 40 minutes on an
# untouched pin that had no access point (DRT-1231).
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.2
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_iterations 50 -congestion_report_file $flow_dir/5_eco_congestion.rpt
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin

# Only new and resized cells are legalized. Every other cell is locked
# for the placer and released afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, $resized resized"

# Reroute
global_route -end_incremental -congestion_report_file $flow_dir/5_eco_congestion_repair.rpt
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
