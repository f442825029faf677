# Bad placed databases for scripts/check_placed.tcl
# usage: PLACED_DB=... BAD_CASE=flipped_bank|moved_pin|wide_die|loose_spare BAD_DB=... openroad -exit -no_init tests/cases/misplaced.tcl
read_db $::env(PLACED_DB)
set block [ord::get_db_block]

switch $::env(BAD_CASE) {
  flipped_bank {
    # bank 0 turned to R0, so its pins face the west band instead of the channel
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeram_256x64" && [regexp {bank\D*0} [$inst getName]]} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus FIRM
        puts "flipped [$inst getName]"
        break
      }
    }
  }
  moved_pin {
    # pix_out_tvalid moved from the east edge to the north edge
    set bterm [$block findBTerm pix_out_tvalid]
    set die [$block getDieArea]
    foreach pin [$bterm getBPins] {
      set box [lindex [$pin getBoxes] 0]
      set layer [$box getTechLayer]
      set width [expr {[$box getDX] < [$box getDY] ? [$box getDX] : [$box getDY]}]
      set x [expr {([$die xMin] + [$die xMax]) / 2}]
      odb::dbBox_destroy $box
      odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] $x [expr {[$die yMax] - 4 * $width}] \
        [expr {$x + $width}] [$die yMax]
    }
    puts "moved pix_out_tvalid"
  }
  wide_die {
    # die widened by one site on the east side, as a re-derived outline would
    set die [$block getDieArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [$block getDbUnitsPerMicron] * 54 / 1000}] [$die yMax]]
    puts "widened the die"
  }
  loose_spare {
    # one spare gate left movable and without dont_touch, as a placer would take it
    set inst [$block findInst spare_x00_y00_nand2_0]
    if {$inst eq "NULL"} {
      error "no spare_x00_y00_nand2_0"
    }
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
    puts "loosened [$inst getName]"
  }
  default {
    error "unknown case $::env(BAD_CASE)"
  }
}
write_db $::env(BAD_DB)
