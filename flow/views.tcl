# Parasitics and scan chain list of the final database, for the hand-off views
set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
source flow/clock_domain.tcl

read_db $flow_dir/6_final.odb
set block [ord::get_db_block]

# Parasitics
# The platform has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views_dir/spicebush_src.spef

# Scan chains
# Each chain is traced from its scan_in port through the final netlist, so
# that the list holds the hold buffers and any inverter that repair and the
# ECO put on the links. The flops drive the chain from QN.
proc link_cell {master} {
  if {[regexp {^(BUF|HB)\w*_ASAP7_75t_\w+$} $master]} { return buffer }
  if {[regexp {^INV\w*_ASAP7_75t_\w+$} $master]} { return inverter }
  return ""
}

# Scan inputs and scan_out ports reached from a net through buffers and
# inverters, each as {kind object inversions}.
proc chain_successors {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
        continue
      }
      set kind [link_cell $master]
      if {$kind eq ""} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inversions + ($kind eq "inverter")}]]
        }
      }
    }
  }
  return $found
}

set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    dict set scan_inputs $chain $bterm
  }
}
if {[dict size $scan_inputs] != 16} {
  error "views: [dict size $scan_inputs] scan_in ports, expected 16"
}

set chain_lines {}
foreach chain [lsort -integer [dict keys $scan_inputs]] {
  set bterm [dict get $scan_inputs $chain]
  set flops {}
  set inverters 0
  set net [$bterm getNet]
  set end ""
  while {$end eq ""} {
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      error "views: chain $chain has [llength $next] successors after [expr {[llength $flops] ? [[lindex $flops end] getName] : [$bterm getName]}]"
    }
    lassign [lindex $next 0] kind object inversions
    incr inverters $inversions
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[llength $flops] > 10000} {
      error "views: chain $chain does not end"
    }
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    error "views: chain $chain from [$bterm getName] ends at $end"
  }
  set domains {}
  foreach flop $flops {
    dict set domains [clock_domain $flop] 1
  }
  if {[dict size $domains] != 1} {
    error "views: chain $chain mixes clocks [dict keys $domains]"
  }
  set clock [dict keys $domains]
  # Every flop inverts, from SI to QN.
  set inverting [expr {([llength $flops] + $inverters) % 2}]
  lappend chain_lines [list $chain $clock [$bterm getName] $end [llength $flops] $inverters $inverting $flops]
}

set list [open $views_dir/spicebush_src_chains.txt w]
puts $list "# chain clock scan_in scan_out length, then the flops from scan_in to scan_out; QN feeds the next SI"
puts $list "# Traced in the final netlist. An inverting chain delivers the inverse of what was shifted in."
foreach entry $chain_lines {
  lassign $entry chain clock scan_in scan_out length inverters inverting
  set summary "chain $chain on $clock, $scan_in to $scan_out, $length flops, $inverters inverters on its links, [expr {$inverting ? {inverting} : {not inverting}}]"
  puts $list "# $summary"
  puts "views: $summary"
}
foreach entry $chain_lines {
  lassign $entry chain clock scan_in scan_out length inverters inverting flops
  puts $list "chain $chain $clock $scan_in $scan_out $length"
  foreach flop $flops {
    puts $list "  [$flop getName]"
  }
}
close $list
