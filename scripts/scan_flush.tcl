# Netlist of a stitched database for the scan flush
foreach name {FLUSH_DB FLUSH_NETLIST} {
  if {![info exists ::env($name)]} {
    puts "scan_flush: FAIL $name is not set"
    exit 1
  }
}
if {![file exists $::env(FLUSH_DB)]} {
  puts "scan_flush: FAIL no database $::env(FLUSH_DB)"
  exit 1
}
read_db $::env(FLUSH_DB)

# Taps, fillers and decaps have no signal pins and no model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}

file mkdir [file dirname $::env(FLUSH_NETLIST)]
write_verilog -remove_cells $physical $::env(FLUSH_NETLIST)
