# SLVT share of the cells in a database
# usage: CHECK_DB=... openroad -exit -no_init scripts/slvt_share.tcl
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "slvt_share: FAIL no database, CHECK_DB=[expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : {}}]"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Cells are counted as the specification counts them: macros are left out,
# and so are taps, fillers and decaps, which have no signal pin.
set limit 32.0
set cells 0
set slvt 0
set by_vt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} continue
  if {![regexp {_ASAP7_75t_(L|SL|R|SRAM)$} [$master getName] -> vt]} {
    puts "slvt_share: FAIL cannot tell the Vt of [$master getName]"
    exit 1
  }
  incr cells
  dict incr by_vt $vt
  if {$vt eq "SL"} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "slvt_share: FAIL no cells in $::env(CHECK_DB)"
  exit 1
}

set share [expr {100.0 * $slvt / $cells}]
dict for {vt count} $by_vt {
  puts [format "slvt_share: %-4s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
if {$share > $limit} {
  puts [format "slvt_share: FAIL SLVT %d of %d cells, %.1f%%, over %.0f%%" $slvt $cells $share $limit]
  exit 1
}
puts [format "slvt_share: PASS SLVT %d of %d cells, %.1f%%, at most %.0f%%" $slvt $cells $share $limit]
