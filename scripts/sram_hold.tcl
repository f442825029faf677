# Hold slack at the SRAM input pins, one mode and one corner per session
# usage: CHECK_DB=... CHECK_SDC=... [CHECK_SPEF=...] [CHECK_CORNER=FF] [SPEF_DIR=...] [CHECK_TABLE=...] PLATFORM_DIR=... openroad -exit -no_init scripts/sram_hold.tcl
set margin 5.0
set groups {addr_in wd_in ce_in we_in}

foreach name {CHECK_DB CHECK_SDC PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "sram_hold: FAIL $name is not set"
    exit 1
  }
}
foreach file [list $::env(CHECK_DB) $::env(CHECK_SDC)] {
  if {![file exists $file]} {
    puts "sram_hold: FAIL no file $file"
    exit 1
  }
}
set corner [expr {[info exists ::env(CHECK_CORNER)] && $::env(CHECK_CORNER) ne "" ? $::env(CHECK_CORNER) : "FF"}]
if {$corner ni {SS TT FF}} {
  puts "sram_hold: FAIL unknown corner $corner"
  exit 1
}
set mode [file rootname [file tail $::env(CHECK_SDC)]]
set platform $::env(PLATFORM_DIR)

# Views of one corner
# Only this corner's Liberty is loaded, as sign-off times it. With two
# corners in one session the flow read an input port's hold 5.2 ps better at
# FF than sign-off did (S4 on R5). Every Vt is read, RVT too, since the ECO
# stage swaps hold cells to it. The SRAMs have a typical view only.
set dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {RVT LVT SLVT} {
  dict for {group date} $dates {
    set lib $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib
    if {![file exists $lib]} {
      append lib .gz
    }
    if {![file exists $lib]} {
      puts "sram_hold: FAIL no Liberty for $group $vt $corner"
      exit 1
    }
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_32x46.lib
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Parasitics
# A routed database is extracted unless CHECK_SPEF is given, a placed one
# estimated from placement.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef ""
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  set spef $::env(CHECK_SPEF)
  if {![file exists $spef]} {
    puts "sram_hold: FAIL no file $spef"
    exit 1
  }
  puts "sram_hold: parasitics from $spef"
} elseif {$routed} {
  set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : [file dirname $::env(CHECK_DB)]}]
  file mkdir $spef_dir
  set spef [file join $spef_dir sram_hold_${mode}_$corner.spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  puts "sram_hold: parasitics extracted from the routed database into $spef"
} else {
  puts "sram_hold: the database is not routed, so parasitics are estimated from placement"
}
if {$spef ne ""} {
  read_spef $spef
}

# Constraints
# The mode SDC is read with every clock propagated, in on-chip variation.
# Before the tree is built the SRAM clock pins hang on the clock port's net
# and the clocks stay ideal, as in the placement stage's repair. The SPEF is
# read again afterwards, because the SDC's mean-arrival query leaves the
# nets' reduced models behind.
set tree_built 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm clk] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    set tree_built 0
  }
}
if {$tree_built} {
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(CHECK_SDC)
  puts "sram_hold: the SRAM clock pins are on the clock port's net, so the clocks are ideal"
}
sta::set_analysis_type_cmd on_chip_variation
if {$spef ne ""} {
  read_spef $spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# SRAM input pins
# A pin held by a constant has no hold check and is only counted. Any other
# pin must have a clock at its SRAM and a hold path.
set pins {}
set tied 0
set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "sram_hold: FAIL $message"
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set clock [sta::find_pin "$name/clk"]
  if {$clock eq "NULL" || $clock eq ""} {
    fail "no timer pin for $name/clk"
    continue
  }
  if {[llength [get_property $clock clocks]] == 0} {
    fail "$name/clk has no clock in mode $mode"
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    set group ""
    foreach prefix $groups {
      if {[string match $prefix* $pin_name]} {
        set group $prefix
      }
    }
    if {$group eq ""} continue
    if {[$iterm getNet] eq "NULL"} {
      fail "$name/$pin_name is not connected"
      continue
    }
    set pin [sta::find_pin "$name/$pin_name"]
    if {$pin eq "NULL" || $pin eq ""} {
      fail "no timer pin for $name/$pin_name"
      continue
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      incr tied
      continue
    }
    lappend pins $group $pin
  }
}
if {[llength $pins] == 0} {
  puts "sram_hold: FAIL no SRAM input pin found in $::env(CHECK_DB)"
  exit 1
}

# Worst hold path at each pin
set slacks {}
foreach {group pin} $pins {
  set paths [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
  set pin_name [get_full_name $pin]
  if {[llength $paths] == 0} {
    fail "$pin_name has no hold path in mode $mode"
    continue
  }
  set path [lindex $paths 0]
  set slack [$path slack]
  if {![string is double -strict $slack] || abs($slack) > 1e-6} {
    fail "cannot read the hold slack of $pin_name: '$slack'"
    continue
  }
  set startpoint [get_full_name [get_property $path startpoint]]
  dict lappend slacks $group [list [expr {1e12 * $slack}] $pin_name $startpoint]
}

# Every pin's slack in ps, for comparison with other timers' reports
if {[info exists ::env(CHECK_TABLE)] && $::env(CHECK_TABLE) ne ""} {
  set table [open $::env(CHECK_TABLE) w]
  dict for {group entries} $slacks {
    foreach entry $entries {
      lassign $entry slack pin_name startpoint
      puts $table [format "%s\t%.4f\t%s" $pin_name $slack $startpoint]
    }
  }
  close $table
}

# Report by pin group
set checked 0
foreach group $groups {
  if {![dict exists $slacks $group]} {
    fail "no $group pin timed in mode $mode"
    continue
  }
  set sorted [lsort -real -index 0 [dict get $slacks $group]]
  set under 0
  foreach entry $sorted {
    if {[lindex $entry 0] < $margin} {
      incr under
    }
  }
  incr checked [llength $sorted]
  lassign [lindex $sorted 0] slack pin_name startpoint
  puts [format "sram_hold: %s %s %-7s %3d pins, worst %+.3f ps at %s from %s, %d under %.1f ps" \
    $mode $corner $group [llength $sorted] $slack $pin_name $startpoint $under $margin]
  foreach entry [lrange $sorted 0 [expr {min($under, 10) - 1}]] {
    lassign $entry slack pin_name startpoint
    fail [format "%s %s %s hold slack %+.3f ps, under %.1f ps (from %s)" $mode $corner $pin_name $slack $margin $startpoint]
  }
  if {$under > 10} {
    fail "$mode $corner [expr {$under - 10}] more $group pins under $margin ps"
  }
}
puts "sram_hold: $mode $corner $checked SRAM input pins timed, $tied held by a constant"

if {$failures > 0} {
  puts "sram_hold: FAIL $failures failures in mode $mode at $corner"
  exit 1
}
puts [format "sram_hold: PASS mode %s at %s, every SRAM input pin at least %.1f ps of hold" $mode $corner $margin]
