# Netlist of a stitched database for the scan flush
foreach name {FLUSH_DB FLUSH_NETLIST FLUSH_CHAINS} {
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
set block [ord::get_db_block]

# Chain membership
# Every scan flop of the database must be in the chain list but the unused
# spares, which are left out by name: a spare flop whose QN drives nothing.
if {![file exists $::env(FLUSH_CHAINS)]} {
  puts "scan_flush: FAIL no chain list $::env(FLUSH_CHAINS)"
  exit 1
}
set listed {}
set handle [open $::env(FLUSH_CHAINS)]
foreach line [split [read $handle] \n] {
  if {[regexp {^  (\S+)$} $line -> name]} {
    dict set listed $name 1
  }
}
close $handle
set unlisted {}
set spares {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[string match spare_* $name] && [[$inst findITerm QN] getNet] eq "NULL"} {
    lappend spares $name
  } elseif {[dict exists $listed $name]} {
    dict unset listed $name
  } else {
    lappend unlisted $name
  }
}
set failed 0
if {[llength $unlisted] > 0} {
  puts "scan_flush: FAIL [llength $unlisted] scan flops in no chain of $::env(FLUSH_CHAINS), first [lrange $unlisted 0 2]"
  set failed 1
}
foreach name $spares {
  if {[dict exists $listed $name]} {
    puts "scan_flush: FAIL unused spare flop $name is listed in a chain"
    dict unset listed $name
    set failed 1
  }
}
if {[dict size $listed] > 0} {
  puts "scan_flush: FAIL [dict size $listed] listed flops are no scan flops of the database, first [lrange [dict keys $listed] 0 2]"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "scan_flush: every scan flop is listed in a chain, [llength $spares] unused spare flops left out"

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
