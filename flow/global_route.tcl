# Global routing on M2 to M7 and repair against the global routes
source flow/setup.tcl

read_db $flow_dir/4_cts.odb
apply_settings
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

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

# Global route
# At M2 0.5 and M3 0.4 the pin-access layers lost half their tracks, and the
# global route of the first full pass was still in its overflow iterations
# after 30 of 50. At M2 0.3 and M3 0.25 it ended with no overflow at 44% use
# on M2 and 40% on M3, but the detailed router could not fit what it had
# been promised beside the cells' pins (21,765 violations after its first
# iteration). The congestion report's one overfull tile and 43% of the
# detailed violations lay in the south pin fields, which are now spread out
# (run record 06), so the adjustments go back up part way.
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.2
# The tree was built for M5 wires, so it keeps off the resistive M2 and M3.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_iterations 50 -congestion_report_file $flow_dir/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_slack global
report_sram_hold "route: global"

# Repair against the global routes
# After extraction the long nets of the ISP corridor showed up to 47% more
# slew than the global-route estimate, so slew is repaired to 35% under
# the limit here. On the first global route of the full design the worst
# setup paths (-498 ps at SS) were high-fanout nets of the depth compare in
# u_filter, driven by BUFx2 and AO21x1 cells at 230 to 460 ps of slew over
# wires that placement had estimated shorter: slew and capacitance repair
# comes first for that reason.
repair_design -slew_margin 35 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/5_1_congestion_design.rpt

estimate_parasitics -global_routing
# Setup is repaired with 20 ps to spare, since sign-off extracts the
# routed wires itself and may read a little worse than the router's
# estimate.
repair_timing -setup -setup_margin 20

# Hold keeps the 10 ps of the earlier stages, and the SRAM input pins get
# 20 ps: in R8 the routed wires took up to 15.2 ps of hold from them
# (11.6 ps from u_bank1.u_ram/ce_in, which sign-off met by 0.094 ps).
#
# Legalizing the repair's cells moves their neighbours, and the incremental
# route then reroutes their nets. In R8 the repair ended at +10.0 ps, the
# legalization moved the driver of a 100 um fill data net to
# u_bank7.u_ram/wd_in[61] by one row, and on its new route that pin read
# +6.1 ps. A second pass against the new routes added three cells and held
# 10 ps, so the repair runs again after each route, up to three passes,
# until the worst endpoint is within 0.5 ps of its margin.
set hold_margin 10
set sram_hold_margin 20
for {set pass 1} {$pass <= 3} {incr pass} {
  repair_hold $hold_margin $sram_hold_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $flow_dir/5_1_congestion_timing.rpt
  estimate_parasitics -global_routing

  set_sram_hold_margin [expr {$sram_hold_margin - $hold_margin}]
  set worst [expr {1e12 * [sta::worst_slack_scene fast min]}]
  set_sram_hold_margin 0
  puts [format "route: hold pass %d ends %.1f ps from its margins at the worst endpoint" $pass [expr {$worst - $hold_margin}]]
  if {$worst >= $hold_margin - 0.5} break
}
global_connect
check_placement -verbose

report_slack repaired
report_sram_hold "route: repaired"
report_checks -scenes slow -path_delay max -group_path_count 3 -digits 1
report_checks -scenes fast -path_delay min -digits 1
write_db $flow_dir/5_1_global_route.odb
