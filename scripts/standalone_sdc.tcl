# Standalone SDC of one mode and corner, and the timing figures of an SDC on the final database
# usage: SDC_CORNER=ss|ff SDC_FILE=... SDC_FIGURES=... [SDC_STANDALONE=...] PLATFORM_DIR=... FLOW_DIR=...
#        SDC_SPEF=... openroad -exit -no_init scripts/standalone_sdc.tcl
foreach name {SDC_CORNER SDC_FILE SDC_FIGURES PLATFORM_DIR FLOW_DIR SDC_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "standalone_sdc: $name is not set" }
}
set platform $::env(PLATFORM_DIR)
set corner $::env(SDC_CORNER)
set process [string toupper $corner]
set sdc_file $::env(SDC_FILE)
set spef $::env(SDC_SPEF)

# Libraries of the one corner, as for the timing models
source flow/corner_libs.tcl
read_corner_libs $platform $process
read_db $::env(FLOW_DIR)/6_final.odb

# The committed SDC measures the clock tree when it is read, so the SPEF goes
# first, as in sign-off's sessions.
read_spef $spef

# Standalone SDC
# The committed mode SDC is sourced as sign-off sources it, which picks the
# register nearest the mean clock arrival of each clock. Its text and that of
# the files it sources are then run again in a second interpreter, where every
# SDC command is written out with its arguments resolved and every object query
# kept as written. A comment block is kept when the commands after it, up to
# the next blank line, write anything.
set lines {}
set emitted {}
set helper [file normalize /opt/signoff/sdc.tcl]

proc emit {line} {
  lappend ::emitted $line
}

proc expand_source {file} {
  global expander helper
  if {[file normalize $file] eq $helper} return
  expand_file $file
}

proc expand_file {file} {
  global expander lines emitted
  set channel [open $file]
  set text [read $channel]
  close $channel
  set saved_script [$expander eval { info script }]
  $expander eval [list info script [file normalize $file]]

  set comments {}
  set command ""
  set number 0
  foreach line [split $text \n] {
    incr number
    if {$command eq ""} {
      if {[string trim $line] eq ""} {
        set comments {}
        if {[llength $lines] && [lindex $lines end] ne ""} { lappend lines "" }
        continue
      }
      if {[regexp {^\s*#} $line]} {
        if {$number > 1} { lappend comments $line }
        continue
      }
      set start $number
    }
    append command $line \n
    if {![info complete $command]} continue

    set emitted {}
    if {[catch { $expander eval $command } message]} {
      error "standalone_sdc: [file tail $file] line $start: $message"
    }
    if {[llength $emitted]} {
      lappend lines {*}$comments {*}$emitted
      set comments {}
      set emitted {}
    }
    set command ""
  }
  if {$command ne ""} { error "standalone_sdc: [file tail $file] ends inside a command" }
  $expander eval [list info script $saved_script]
}

if {[info exists ::env(SDC_STANDALONE)] && $::env(SDC_STANDALONE) ne ""} {
  set ::clock_tree_built 1
  source $sdc_file
  if {![array exists ::clock_arrival::chosen]} { error "standalone_sdc: $sdc_file never asked for a mean clock arrival" }
  set reference_pins {}
  foreach key [array names ::clock_arrival::chosen] {
    regexp {^([^,]+),(.*)$} $key -> clock pin
    if {[dict exists $reference_pins $clock]} { error "standalone_sdc: two reference pins for $clock" }
    dict set reference_pins $clock $pin
  }

  set expander [interp create]
  $expander eval { rename unknown {} }
  $expander eval { rename source {} }
  interp alias $expander source {} expand_source
  interp alias $expander emit {} emit
  $expander eval [list set reference_pins $reference_pins]
  $expander eval [list set corner $process]
  $expander eval {
    set objects {}
    set propagated 0

    proc object {text} {
      global objects
      set token "@object[dict size $objects]@"
      dict set objects $token $text
      return $token
    }

    proc number {value} {
      set text [format %.6g $value]
      if {abs($text - $value) > 1e-9 * abs($value)} { error "$value loses digits" }
      return $text
    }

    # Object queries keep their patterns in braces.
    proc word {value {query 0}} {
      global objects
      if {[dict exists $objects $value]} { return [dict get $objects $value] }
      if {[string match -* $value] && ![string is double -strict $value]} { return $value }
      if {![catch { llength $value } count] && $count > 1 &&
          [llength [lmap item $value { if {![dict exists $objects $item]} continue; set item }]] == $count} {
        return "\[concat [join [lmap item $value { dict get $objects $item }]]\]"
      }
      if {!$query && [string is double -strict $value]} { return [number $value] }
      if {!$query && [regexp {^[A-Za-z0-9_.]+$} $value]} { return $value }
      return "{$value}"
    }

    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers} {
      proc $command {args} [format {object "\[[join [concat %s [lmap arg $args { word $arg 1 }]]]\]"} $command]
    }

    foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_propagated_clock
                     set_timing_derate set_driving_cell set_load set_input_transition set_max_transition
                     set_max_capacitance set_max_fanout set_input_delay set_output_delay set_case_analysis
                     set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing group_path
                     set_clock_groups set_clock_gating_check} {
      proc $command {args} [format {emit [join [concat %s [lmap arg $args { word $arg }]]]} $command]
    }

    proc at_mean_arrival {clock} {
      global reference_pins corner propagated
      if {![dict exists $reference_pins $clock]} { error "no reference pin was chosen for $clock" }
      if {!$propagated} {
        emit "# The reference pins are the registers nearest the mean clock arrival at $corner on the final"
        emit "# database, and the port delays count from their clock pins, so the clocks are propagated."
        emit "set_propagated_clock \[all_clocks\]"
        set propagated 1
      }
      return [list -clock $clock -reference_pin [get_pins [dict get $reference_pins $clock]]]
    }

    proc mean_clock_arrival {args} { error "mean_clock_arrival gives a number of one session, not a reference pin" }
  }

  expand_file $sdc_file
  if {![$expander eval { set propagated }]} { error "standalone_sdc: $sdc_file sets no port delay against a register" }
  interp delete $expander

  set mode [file rootname [file tail $sdc_file]]
  while {[llength $lines] && [lindex $lines end] eq ""} { set lines [lrange $lines 0 end-1] }
  set output [open $::env(SDC_STANDALONE) w]
  puts $output "# spicebush_src, mode $mode at $process, standalone (ps, fF)"
  puts $output "# Generated by scripts/standalone_sdc.tcl from constraints/$mode.sdc on the final database; do not edit."
  puts $output ""
  puts $output [join $lines \n]
  close $output
  puts "standalone_sdc: wrote $::env(SDC_STANDALONE), reference pins [dict values $reference_pins]"
} else {
  read_sdc $sdc_file
}

# Timing as sign-off's sessions set it up
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $spef

# Figures
# The constraints as the timer holds them, the worst slack, TNS and path of
# every group, and the worst setup and hold slack at every port.
set figures $::env(SDC_FIGURES)
write_sdc -no_timestamp -digits 6 $figures.constraints
set channel [open $figures.constraints]
set constraints [read $channel]
close $channel
file delete $figures.constraints

sta::redirect_string_begin
foreach side {max min} {
  report_worst_slack -$side -digits 3
  report_tns -$side -digits 3
  report_checks -path_delay $side -group_path_count 1 -format end -digits 3
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap} -digits 3
}
# A timer warning is printed only the first few times, so it is left out.
set reports [join [lsearch -all -inline -not -regexp [split [sta::redirect_string_end] \n] {^\[WARNING}] \n]

set output [open $figures w]
puts $output "# constraints as read"
puts -nonewline $output $constraints
puts $output "# worst slack, TNS, groups and worst paths"
puts $output $reports
puts $output "# ports: direction, worst setup and hold slack"
foreach name [lsort [lmap port [get_ports *] { get_full_name $port }]] {
  set port [get_ports $name]
  set direction [get_property $port direction]
  if {$direction ni {input output}} continue
  puts $output [format "%s %s %s %s" $name $direction [get_property $port slack_max] [get_property $port slack_min]]
}
close $output
puts "standalone_sdc: figures of $sdc_file in $figures"
