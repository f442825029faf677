# Global placement
source flow/setup.tcl

read_db $flow_dir/2_2_pdn.odb
apply_settings
read_sdc $::env(FLOW_SDC)

# Density target
# The cells fill about 40% of the area that the macros and their halos leave
# free. The target adds 15 points, so repair and the clock tree find room near
# their loads without spreading the scheduler's fan-out across the banks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / double($dbu * $dbu)}]
}
set density [expr {min(0.9, $cell_area / $row_area + 0.15)}]
puts [format "place: cells %.1f um2 in %.1f um2 of rows, density target %.2f" $cell_area $row_area $density]

# Each cell counts one site wider on both sides, so that the legalizer's
# padding (flow/setup.tcl) finds room where global placement put the cell.
# The pins are placed in the floorplan, so their nets count here. With
# -skip_io both ISP register stages drifted to the north centre, and all 544
# of their pin nets crossed the bank cluster.
global_placement -timing_driven -routability_driven -density $density \
  -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $flow_dir/3_1_global_place.odb
