# Timing model and clock tree report of the final database, one corner and one mode a session
set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set corner $::env(MODEL_CORNER)
set mode $::env(MODEL_MODE)
set process [string toupper $corner]

# Libraries of the one corner
source flow/corner_libs.tcl
read_corner_libs $platform $process
read_db $flow_dir/6_final.odb

# Constraints and parasitics
# The SDC comes without set_driving_cell, which the model would count into
# every arc. The SPEF is read again after the SDC, because the port budgets
# ask for arrivals, and loads set after that are not seen until then.
read_spef $::env(MODEL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(MODEL_SPEF)
report_worst_slack -max
report_worst_slack -min

# Clock insertion and skew
# Each sink's latency is taken midway between its early and late rising
# arrival, so the 5% derate counts once, and the skew is the spread of those.
# Flops and SRAMs are reported apart, and the clock gates are no sinks.
report_clock_latency
set report [open $::env(MODEL_CLOCKS) w]
puts $report "# clock corner mode sinks count, then the latency in ps (min mean max), skew, and the pins of the min and the max"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set latencies {flops {} srams {}}
  foreach pin [all_registers -clock_pins -clock $name] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "timing_model: no clock arrival at [get_full_name $pin]"
    }
    set kind [expr {[string match fakeram_* $cell] ? "srams" : "flops"}]
    dict lappend latencies $kind [list [expr {($early + $late) / 2}] [get_full_name $pin]]
  }
  if {[llength [dict get $latencies flops]] == 0} {
    error "timing_model: clock $name reaches no flop"
  }
  dict for {kind entries} $latencies {
    if {[llength $entries] == 0} continue
    set entries [lsort -real -index 0 $entries]
    set total 0.0
    foreach entry $entries {
      set total [expr {$total + [lindex $entry 0]}]
    }
    lassign [lindex $entries 0] low low_pin
    lassign [lindex $entries end] high high_pin
    set line [format "%s %s %s %s %d %.1f %.1f %.1f %.1f %s %s" $name $corner $mode $kind [llength $entries] \
      $low [expr {$total / [llength $entries]}] $high [expr {$high - $low}] $low_pin $high_pin]
    puts $report $line
    puts "timing_model: $line"
  }
}
close $report

# Port paths through the SRAMs
# The SRAMs have a typical view only, so a port arc through one is an
# estimate.
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram_*"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input && lib_pin_name != clk"]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
if {[llength $sram_inputs] == 0 || [llength $sram_outputs] == 0} {
  error "timing_model: no SRAM pins found"
}

# A search frees the paths of the one before, so each is read at once.
set through {}
foreach query [list [list -from [all_inputs] -through $sram_inputs] [list -through $sram_outputs -to [all_outputs]]] {
  foreach path [find_timing_paths {*}$query -unconstrained -group_path_count 1000] {
    lappend through "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  }
}
puts "timing_model: [llength $through] port paths through an SRAM"
foreach path $through {
  puts "timing_model: through an SRAM, $path"
}

write_timing_model -library_name spicebush_src_${mode}_$corner -cell_name spicebush_src $::env(MODEL_FILE)
