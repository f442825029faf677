# Scheduler loop and ISP stage groups at the slow corner
# usage: CHECK_DB=... CHECK_SDC=... [CHECK_SPEF=...] PLATFORM_DIR=... FLOW_DIR=... openroad -exit -no_init scripts/report_groups.tcl
set groups {sched_loop isp_stages}
set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "report_groups: FAIL $message"
}

foreach name {CHECK_DB CHECK_SDC PLATFORM_DIR FLOW_DIR} {
  if {![info exists ::env($name)]} {
    puts "report_groups: FAIL $name is not set"
    exit 1
  }
}
foreach file [list $::env(CHECK_DB) $::env(CHECK_SDC)] {
  if {![file exists $file]} {
    puts "report_groups: FAIL no file $file"
    exit 1
  }
}
source flow/setup.tcl
read_db $::env(CHECK_DB)
apply_settings
set block [ord::get_db_block]

# Exceptions are recorded, not applied
# Every path exception of the SDC is held back, so that each group holds all
# of its paths. An exception is then said to touch a group when at least one
# of the group's paths matches its -from, -through and -to.
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay}
set recorded {}
foreach command $exception_commands {
  rename $command real_$command
  proc $command {args} [format {lappend ::recorded [list %s $args]} $command]
}
read_sdc $::env(CHECK_SDC)
foreach command $exception_commands {
  rename $command {}
  rename real_$command $command
}
puts "report_groups: [llength $recorded] path exceptions in $::env(CHECK_SDC)"

foreach group $groups {
  if {![sta::is_path_group_name $group]} {
    fail "the SDC defines no path group $group"
  }
}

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
  read_spef -corner slow $::env(CHECK_SPEF)
  puts "report_groups: parasitics from $::env(CHECK_SPEF)"
} elseif {$routed} {
  set spef [file join [file dirname $::env(CHECK_DB)] report_groups.spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  puts "report_groups: parasitics extracted from the routed database"
} else {
  estimate_parasitics -placement
  puts "report_groups: parasitics estimated from placement, the database is not routed"
}

# Exceptions touching a group
proc path_options {arguments} {
  set options {}
  set delay min_max
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    switch -glob -- $argument {
      -setup { set delay max }
      -hold { set delay min }
      -from - -to - -through - -rise_* - -fall_* {
        lappend options $argument [lindex $arguments [incr index]]
      }
      -comment { incr index }
    }
  }
  return [list $delay $options]
}

# Object handles are printed by name, the first three of each list.
proc describe {command arguments} {
  set words [list $command]
  foreach argument $arguments {
    set names {}
    foreach item $argument {
      if {[catch {get_full_name $item} name]} {
        set name $item
      }
      lappend names $name
    }
    if {[llength $names] > 3} {
      set names [concat [lrange $names 0 2] "and [expr {[llength $names] - 3}] more"]
    }
    lappend words [join $names " "]
  }
  return [join $words " "]
}

foreach exception $recorded {
  lassign $exception command arguments
  lassign [path_options $arguments] delay options
  foreach group $groups {
    if {![sta::is_path_group_name $group]} continue
    if {[catch {find_timing_paths -path_group $group -scenes slow -path_delay $delay \
          -group_path_count 1 {*}$options} paths]} {
      fail "cannot match [describe $command $arguments] against $group: $paths"
      continue
    }
    if {[llength $paths] > 0} {
      fail "[describe $command $arguments] touches a path of $group"
    }
  }
}

# Apply the exceptions and report
foreach exception $recorded {
  lassign $exception command arguments
  $command {*}$arguments
}

foreach group $groups {
  if {![sta::is_path_group_name $group]} continue
  foreach {delay label} {max setup min hold} {
    set paths [find_timing_paths -path_group $group -scenes slow -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      fail "$group has no $label path at the slow corner"
      continue
    }
    set slack [expr {1e12 * [[lindex $paths 0] slack]}]
    puts [format "report_groups: %s %s WNS %.1f ps at the slow corner" $group $label $slack]
    if {$slack < 0} {
      fail [format "%s %s slack %.1f ps" $group $label $slack]
    }
  }
  report_checks -path_group $group -scenes slow -path_delay max -fields {slew cap fanout} -digits 1
}

if {$failures > 0} {
  puts "report_groups: FAIL $failures failures"
  exit 1
}
puts "report_groups: PASS [join $groups { and }] met at the slow corner with no path exception on them"
