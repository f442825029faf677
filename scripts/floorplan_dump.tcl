# Writes die, macros, pins and cell boxes by unit of a database as text for floorplan_map.py
# usage: DUMP_DB=build/flow/5_route.odb DUMP_OUT=build/floorplan.txt openroad -exit -no_init scripts/floorplan_dump.tcl
foreach name {DUMP_DB DUMP_OUT} {
  if {![info exists ::env($name)]} {
    puts "floorplan_dump: FAIL $name is not set"
    exit 1
  }
}
if {![file exists $::env(DUMP_DB)]} {
  puts "floorplan_dump: FAIL no database $::env(DUMP_DB)"
  exit 1
}
read_db $::env(DUMP_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(DUMP_OUT) w]

proc box_um {box} {
  global dbu
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

puts $out "die [box_um [$block getDieArea]]"
puts $out "core [box_um [$block getCoreArea]]"
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out "macro [box_um [$inst getBBox]] [$inst getName]"
    continue
  }
  set name [$inst getName]
  if {[string match TAPCELL* [$master getName]]} continue
  if {[string match spare_* $name]} {
    set unit spare
  } elseif {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
  } elseif {[string match *clk* [$master getName]] || [string match clkbuf* $name]} {
    set unit clock
  } else {
    set unit top
  }
  puts $out "cell [box_um [$inst getBBox]] $unit"
  incr cells
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    puts $out "pin [box_um [$pin getBBox]] [$bterm getName]"
  }
}
close $out
puts "floorplan_dump: $cells cells written to $::env(DUMP_OUT)"
