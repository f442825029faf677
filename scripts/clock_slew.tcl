# Slew at every pin of the clock tree, at both corners of one mode
# usage: CHECK_DB=... CHECK_SDC=... [CHECK_SPEF=...] PLATFORM_DIR=... FLOW_DIR=... openroad -exit -no_init scripts/clock_slew.tcl
foreach name {CHECK_DB CHECK_SDC PLATFORM_DIR FLOW_DIR} {
  if {![info exists ::env($name)]} {
    puts "clock_slew: FAIL $name is not set"
    exit 1
  }
}
foreach file [list $::env(CHECK_DB) $::env(CHECK_SDC)] {
  if {![file exists $file]} {
    puts "clock_slew: FAIL no file $file"
    exit 1
  }
}
set mode [file rootname [file tail $::env(CHECK_SDC)]]
source flow/setup.tcl
read_db $::env(CHECK_DB)
apply_settings
set block [ord::get_db_block]

# Clock path limits of the SDC
# set_max_transition is recorded on its way through, so that the limits on
# clock paths are known as the SDC set them.
set clock_limits {}
rename set_max_transition real_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set values [lsearch -all -inline -regexp $args {^[0-9.]+$}]
    if {[llength $values] != 1} {
      puts "clock_slew: FAIL cannot read set_max_transition $args"
      exit 1
    }
    lappend ::clock_limits [lindex $values 0]
  }
  real_set_max_transition {*}$args
}
read_sdc $::env(CHECK_SDC)
rename set_max_transition {}
rename real_set_max_transition set_max_transition
set_propagated_clock [all_clocks]

# Parasitics
# A routed database is extracted, a placed one estimated from placement.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(CHECK_SPEF)
  }
  puts "clock_slew: parasitics from $::env(CHECK_SPEF)"
} elseif {$routed} {
  set spef [file join [file dirname $::env(CHECK_DB)] clock_slew_$mode.spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  puts "clock_slew: parasitics extracted from the routed database"
} else {
  estimate_parasitics -placement
  puts "clock_slew: parasitics estimated from placement, the database is not routed"
}

# Clock tree pins
# Every pin that carries a clock: the ports, buffer and gate pins of the
# tree, and the clock pins of registers and macros.
set tree_pins {}
set pins [get_pins -hierarchical *]
foreach port [get_ports *] {
  set pin [sta::find_pin [get_full_name $port]]
  if {$pin ne "" && $pin ne "NULL"} {
    lappend pins $pin
  }
}
foreach pin $pins {
  if {[sta::is_clock $pin]} {
    lappend tree_pins $pin
  }
}
if {[llength $tree_pins] == 0} {
  puts "clock_slew: FAIL no clock pins found in mode $mode"
  exit 1
}
set sink_names {}
foreach pin [all_registers -clock_pins] {
  dict set sink_names [get_full_name $pin] 1
}

if {[llength $clock_limits] == 0} {
  set limit ""
  puts "clock_slew: $::env(CHECK_SDC) sets no -clock_path max transition, so the tree has no limit of its own to meet"
} else {
  # The strictest limit is held at every tree pin, whichever clock it names.
  set limit [tcl::mathfunc::min {*}$clock_limits]
  puts "clock_slew: -clock_path max transition $limit ps in $::env(CHECK_SDC)"
}

# Slews at each corner
set over {}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set worst 0.0
  set worst_pin ""
  set worst_sink 0.0
  set worst_sink_pin ""
  set corner_over 0
  foreach pin $tree_pins {
    set vertices [$pin vertices]
    if {[llength $vertices] == 0} continue
    set vertex [lindex $vertices end]
    set slew 0.0
    foreach edge {rise fall} {
      set text [$vertex slew_scenes_string $edge $scene max 0 3]
      if {![string is double -strict $text]} {
        puts "clock_slew: FAIL cannot read the $edge slew of [get_full_name $pin] at $corner: '$text'"
        exit 1
      }
      set slew [expr {max($slew, $text)}]
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {[dict exists $sink_names [get_full_name $pin]]} {
      if {$slew > $worst_sink} {
        set worst_sink $slew
        set worst_sink_pin [get_full_name $pin]
      }
    }
    if {$limit ne "" && $slew > $limit} {
      if {$corner_over < 10} {
        puts [format "clock_slew: %s %s %s %.1f ps over %s ps" $mode $corner [get_full_name $pin] $slew $limit]
      }
      incr corner_over
    }
  }
  puts [format "clock_slew: %s %s worst of %d tree pins %.1f ps at %s, worst register clock pin %.1f ps at %s" \
    $mode $corner [llength $tree_pins] $worst $worst_pin $worst_sink $worst_sink_pin]
  if {$corner_over > 0} {
    lappend over "$corner_over at $corner"
  }
}

if {[llength $over] > 0} {
  puts "clock_slew: FAIL mode $mode, clock tree pins over the -clock_path limit: [join $over {, }]"
  exit 1
}
if {$limit eq ""} {
  puts "clock_slew: PASS mode $mode has no -clock_path limit to check against"
} else {
  puts "clock_slew: PASS mode $mode, every clock tree pin within $limit ps"
}
