# Libraries, corners and parasitics of the layout stages
set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir

source $platform/liberty_suppressions.tcl

# views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
# RVT is read for the ECO stage's hold swaps alone (flow/eco.tcl); every
# stage keeps it out of its own repairs with set_dont_use.
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_32x46.lef

# The SRAMs have a typical view only, so both corners read the same file.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  # The SDC drives every input from an RVT buffer, and the ECO stage swaps
  # buffers and inverters on hold paths for their RVT twins; no other stage
  # uses RVT.
  read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_32x46.lib
}

# Settings that need a linked design, applied by each stage after loading
proc apply_settings {} {
  global platform

  # DFFHQx4 has no scan twin, and the fractional drive cells crowd the pins.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* *_ASAP7_75t_R}

  # parasitics
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

  # One free site on the right of every cell for pin access. The first full
  # route left 4,032 violations after two iterations, two thirds of them M2
  # to M4 end-of-line and spacing faults at the cells' pins, while placement
  # had filled 5 um bins to 55 to 80% with no padding (run record 06).
  set_placement_padding -global -left 0 -right 1

  # Signals stay on M1 to M7. M8 and M9 carry power alone.
  set_routing_layers -signal M2-M7 -clock M2-M7
}

# Hold repair with the delay cells. The HB cells are barred with the other
# fractional-drive cells, and repair_timing -hold then strings BUFx2 chains:
# run R4's routed database held 5,422 of them, six cells a bit on the ISP
# inputs, where 139 sat in one 6 x 6 um tile beside the south pins and half
# of the router's markers after its third iteration lay around them. An HB4
# cell gives about three BUFx2 delays at FF for two pins, so the delay cells
# are freed for hold repair alone.
#
# The SRAM input pins can be given a larger margin (sram_margin) than the
# other endpoints, since the routed wires took up to 15.2 ps of hold from
# them in R8 and sign-off's SRAM check rests on a typical-only view. The
# repair honours the extra margin as hold uncertainty on the SRAM clock
# pins, set for the repair alone.
proc repair_hold {margin {sram_margin ""}} {
  set cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
  unset_dont_use $cells
  if {$sram_margin ne ""} {
    set_sram_hold_margin [expr {$sram_margin - $margin}]
  }
  repair_timing -hold -hold_margin $margin
  if {$sram_margin ne ""} {
    set_sram_hold_margin 0
  }
  set_dont_use $cells
}

# The timer's pin for a database pin
proc iterm_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no timer pin for $name"
  }
  return $pin
}

# SRAM clock pins and input pins
proc sram_pins {kind} {
  set macros [get_cells -hierarchical -filter "ref_name =~ fakeram_*"]
  if {$kind eq "clock"} {
    return [get_pins -of_objects $macros -filter "lib_pin_name == clk"]
  }
  return [get_pins -of_objects $macros -filter "direction == input && lib_pin_name != clk"]
}

# Adds extra ps to the hold uncertainty at the SRAM clock pins, or takes it
# off again with 0. An uncertainty set on a pin replaces the clock's there,
# and the timer has no query for the clock's value, so that value is read
# off the required time of an SRAM input pin's hold path with the pin
# uncertainty at 0.
proc set_sram_hold_margin {extra} {
  set clocks [sram_pins clock]
  unset_clock_uncertainty -hold $clocks
  if {$extra == 0} {
    return
  }
  set paths [find_timing_paths -to [sram_pins input] -path_delay min -scenes fast \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "set_sram_hold_margin: no hold path ends at an SRAM input pin"
  }
  set endpoint [get_property [lindex $paths 0] endpoint]
  set required [[lindex $paths 0] data_required_time]
  set_clock_uncertainty -hold 0 $clocks
  set path [lindex [find_timing_paths -to $endpoint -path_delay min -scenes fast] 0]
  set clock_uncertainty [expr {1e12 * ($required - [$path data_required_time])}]
  set_clock_uncertainty -hold [expr {$clock_uncertainty + $extra}] $clocks
  puts [format "repair_hold: SRAM clock pins at %.1f ps of hold uncertainty, the clock's %.1f ps and %.1f ps more" \
    [expr {$clock_uncertainty + $extra}] $clock_uncertainty $extra]
}

# Worst hold at the SRAM input pins at the fast corner, under one tag
proc report_sram_hold {tag} {
  set paths [find_timing_paths -to [sram_pins input] -path_delay min -scenes fast \
    -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "report_sram_hold: no hold path ends at an SRAM input pin"
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  puts [format "%s SRAM input pins hold WNS %.1f ps at %s" $tag [expr {1e12 * [$worst slack]}] \
    [get_full_name [get_property $worst endpoint]]]
}
