# Outline and utilization of a database against the floorplan targets
# usage: OUTLINE_DB=... OUTLINE_STAGE=start|final openroad -exit -no_init scripts/outline.tcl
foreach name {OUTLINE_DB OUTLINE_STAGE} {
  if {![info exists ::env($name)]} {
    puts "outline: FAIL $name is not set"
    exit 1
  }
}
set stage $::env(OUTLINE_STAGE)
if {$stage ni {start final}} {
  puts "outline: FAIL OUTLINE_STAGE must be start or final, not '$stage'"
  exit 1
}
if {![file exists $::env(OUTLINE_DB)]} {
  puts "outline: FAIL no database $::env(OUTLINE_DB)"
  exit 1
}
read_db $::env(OUTLINE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "outline: FAIL $message"
}

# Targets
# The die is a rectangle of 1.6:1 with its wide side horizontal, within 5%.
# Before placement the scan netlist fills 53% of the core, within one point,
# with cells and macros counted as the floorplan counts them to size the core.
set aspect 1.6
set aspect_tolerance 0.05
set start_utilization 53.0
set start_tolerance 1.0

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
set ratio [expr {$die_width / $die_height}]
puts [format "outline: die aspect %.3f:1, core aspect %.3f:1" $ratio [expr {$core_width / $core_height}]]
if {$die_width <= $die_height} {
  fail [format "the wide side is vertical (%.2f x %.2f um)" $die_width $die_height]
} elseif {abs($ratio / $aspect - 1.0) > $aspect_tolerance} {
  fail [format "die aspect %.3f:1, target %.1f:1 within %.0f%%" $ratio $aspect [expr {100 * $aspect_tolerance}]]
}

# Utilization
# Logic cells have a signal pin. Taps, fillers and decaps have none.
set logic_area 0.0
set physical_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {$signal} {
    set logic_area [expr {$logic_area + $area}]
  } elseif {![string match FILLER* [$master getName]]} {
    set physical_area [expr {$physical_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
set logic [expr {100.0 * ($logic_area + $macro_area) / $core_area}]
set placed [expr {100.0 * ($logic_area + $physical_area + $macro_area) / $core_area}]
puts [format "outline: cells %.1f um2, taps and decaps %.1f um2, macros %.1f um2, core %.1f um2" \
  $logic_area $physical_area $macro_area $core_area]
puts [format "outline: utilization %.1f%% with cells and macros, %.1f%% with taps and decaps too" $logic $placed]
if {$stage eq "start" && abs($logic - $start_utilization) > $start_tolerance} {
  fail [format "starting utilization %.1f%%, target %.0f%% within %.0f point" $logic $start_utilization $start_tolerance]
}

if {$failures > 0} {
  puts "outline: FAIL $failures failures"
  exit 1
}
puts [format "outline: PASS %s, die %.2f x %.2f um at %.3f:1" $stage $die_width $die_height $ratio]
