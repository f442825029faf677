# Electrical and timing repair at both corners, then legal placement
source flow/setup.tcl

read_db $flow_dir/3_2_scan_stitch.odb
apply_settings
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Repair
estimate_parasitics -placement

# A fanout limit makes repair_design build scan_en and the other wide enables as trees. Left to
# slew repair alone, scan_en became a chain of 30 buffers in series.
set_max_fanout 24 [current_design]
# Every data port gets a buffer of its own next to its pin, so that the
# block's port timing does not depend on where its loads were placed.
# buffer_ports leaves the clock ports to the clock tree.
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -setup_margin 0
# Hold is repaired with 10 ps to spare at the fast corner. Most scan links
# between neighbouring flops have 10 to 20 ps of hold slack with ideal clocks,
# and a 20 ps margin buffered nearly all of them before the tree has set the
# real skew.
repair_hold 10

# Legalization
# optimize_mirroring is not run. From one database, in one environment and
# at one thread count, it gave two different placements in three runs
# (run record 10), and the layouts then parted at global routing.
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
foreach corner {slow fast} {
  set setup [expr {1e12 * [sta::worst_slack_scene $corner max]}]
  set setup_total [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene $corner min]}]
  set hold_total [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]}]
  puts [format "repair: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $corner $setup $setup_total $hold $hold_total]
}
foreach group {sched_loop isp_stages} {
  if {[sta::is_path_group_name $group]} {
    report_checks -path_group $group -scenes slow -path_delay max -fields {slew cap fanout} -digits 1
  } else {
    puts "repair: the SDC defines no path group $group"
  }
}
report_checks -scenes slow -path_delay max -digits 1
report_checks -scenes fast -path_delay min -digits 1

set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "repair: %d cells, %d SLVT (%.1f%%), utilization %.1f%%" $cells $slvt \
  [expr {100.0 * $slvt / $cells}] [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
report_design_area

write_db $flow_dir/3_place.odb
write_def $flow_dir/3_place.def
