# Detailed routing on M2 to M7, from the global routes and their guides
source flow/setup.tcl

read_db $flow_dir/5_1_global_route.odb
apply_settings
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# Report slack, TNS and hold at both corners under one tag
proc report_slack {tag} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "route: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $tag $corner \
      [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $corner min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}

# Detailed route
# On 8 threads the full design took 40 minutes for the first of the
# router's iterations and about an hour for each of the next two, and still
# had 2,787 violations after three. ROUTE_END_ITER, when set, ends the
# router after that many iterations, leaving what it has not repaired.
set route_args {}
if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
  lappend route_args -droute_end_iter $::env(ROUTE_END_ITER)
  puts "route: detailed routing ends after iteration $::env(ROUTE_END_ITER)"
}
# -drc_report_iter_step asks for a report after each iteration; in R4 the
# router wrote none before its end.
detailed_route -output_drc $flow_dir/5_route_drc.rpt -drc_report_iter_step 1 -verbose 1 {*}$route_args

# ASAP7 has no antenna rules, so this is expected to find nothing.
set antennas [check_antennas -report_file $flow_dir/5_route_antennas.rpt]
if {$antennas > 0} {
  repair_antennas
  detailed_route -output_drc $flow_dir/5_route_drc.rpt -verbose 1 {*}$route_args
  check_antennas -report_file $flow_dir/5_route_antennas.rpt
}
report_design_area

write_db $flow_dir/5_route.odb

# Extraction for the reports and the ECO stage. It comes after write_db
# because extract_parasitics drops the router's patches from the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/5_route.spef
read_spef -corner slow $flow_dir/5_route.spef
read_spef -corner fast $flow_dir/5_route.spef
report_slack routed
report_checks -scenes slow -path_delay max -digits 1
report_checks -scenes fast -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
