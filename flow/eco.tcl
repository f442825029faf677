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

if {$setup >= 0 && $hold >= 0 && $slews == 0 && $capacitances == 0 && $markers == 0} {
  puts "eco: nothing to repair, the routed database is copied"
  file copy -force $flow_dir/5_route.odb $flow_dir/5_eco.odb
  file copy -force $flow_dir/5_route.spef $flow_dir/5_eco.spef
  exit
}

# Pins of a net with their cells' masters and places, to find the nets that
# the repair changed
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] {*}[$inst getLocation]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set routed_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set routed_pins [$net getName] [net_pins $net]
  }
}

# Repair, with the routing stage's layers and adjustments
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5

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

# Reroute
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $routed_pins $name] && [dict get $routed_pins $name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, $touched nets to reroute"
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
