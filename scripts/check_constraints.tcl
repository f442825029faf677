# Constraint check on a netlist or database, for openroad or sta

# Inputs come from the environment:
#   CHECK_SDC                  the SDC to check
#   CHECK_LIBS                 Liberty files, one corner is enough
#   CHECK_DB                   a database (openroad), or else
#   CHECK_NETLIST, CHECK_TOP   a netlist and its top, with CHECK_LEFS in openroad
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

proc finish {} {
  global failures
  if {[llength $failures]} {
    puts "check_constraints: FAIL ([llength $failures])"
    exit 1
  }
  puts "check_constraints: PASS"
  exit 0
}

proc need {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
    finish
  }
  return $::env($name)
}

# Design and libraries
set openroad [expr {[info commands read_db] ne ""}]
if {[info exists ::env(CHECK_DB)]} {
  if {!$openroad} { fail "CHECK_DB needs openroad"; finish }
  read_db [need CHECK_DB]
  foreach lib [need CHECK_LIBS] { read_liberty $lib }
} else {
  if {$openroad} {
    foreach lef [need CHECK_LEFS] { read_lef $lef }
  }
  foreach lib [need CHECK_LIBS] { read_liberty $lib }
  read_verilog [need CHECK_NETLIST]
  link_design [need CHECK_TOP]
}

# SDC, with every warning taken as an error
set sdc [need CHECK_SDC]
if {![file readable $sdc]} { fail "cannot read $sdc"; finish }
sta::redirect_string_begin
set crashed [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$crashed} { fail "read_sdc stopped: $message" }
foreach line [split $log "\n"] {
  if {[regexp -nocase {warning|error} $line]} { fail "sdc: [string trim $line]" }
}

# Setup checks: unconstrained endpoints, unclocked registers, several clocks on one pin, loops
sta::redirect_string_begin
set crashed [catch {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks} message]
set report [sta::redirect_string_end]
puts -nonewline $report
if {$crashed} { fail "check_setup stopped: $message" }

# check_setup lists an endpoint that only an input without a delay reaches (a reset port) even when
# set_max_delay bounds it. Such an endpoint passes when every path into it is a bounded one.
set heading ""
set unconstrained {}
foreach line [split $report "\n"] {
  if {[string trim $line] eq ""} continue
  if {![string is space [string index $line 0]]} {
    set heading [string trim $line]
    if {![string match "*unconstrained endpoint*" $heading]} { fail "check_setup: $heading" }
    continue
  }
  set name [string trim $line]
  if {![string match "*unconstrained endpoint*" $heading]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} {
    fail "check_setup: cannot find endpoint $name"
    continue
  }
  set paths [find_timing_paths -to $pin -unconstrained -path_delay max -group_path_count 1000 -endpoint_path_count 1000]
  set bounded [expr {[llength $paths] > 0}]
  foreach path $paths {
    if {[$path is_unconstrained] || ![$path is_path_delay]} { set bounded 0 }
  }
  if {!$bounded} { lappend unconstrained $name }
}
if {[llength $unconstrained]} {
  fail "[llength $unconstrained] unconstrained endpoints, such as [join [lrange $unconstrained 0 4] {, }]"
}

# A port with one clock must not reach registers of another clock. That would be a delay written on
# the wrong clock, hidden behind the crossing bounds. The scan enable is the exception: it is a static
# test signal timed from clk, and its paths into the pclk domain stay under the crossing bound.
set static_ports {scan_en}
set crossed {}
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    if {$launch eq $capture} continue
    set paths [find_timing_paths -from $launch -to $capture -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 4 -unique_paths_to_endpoint]
    foreach path $paths {
      foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        set name [get_full_name $pin]
        if {[get_ports -quiet $name] eq ""} continue
        dict set crossed $name "[get_name $launch] to [get_name $capture]"
      }
    }
  }
}
dict for {name where} $crossed {
  if {$name in $static_ports} continue
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay max -group_path_count 1000000 -endpoint_path_count 8]
    set property startpoint_clock
  } else {
    set paths [find_timing_paths -to $port -path_delay max -group_path_count 1000000 -endpoint_path_count 8]
    set property endpoint_clock
  }
  set own {}
  foreach path $paths { dict set own [get_name [get_property $path $property]] 1 }
  if {[dict size $own] == 1} { fail "port $name has its delay on [dict keys $own] and a path from $where" }
}

finish
