# Outline, macros, pins and taps
source flow/setup.tcl

read_verilog $::env(NETLIST)
link_design spicebush_src
read_sdc $::env(FLOW_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# The outline is frozen (specification, "Floorplan"): a core of 198.18 x
# 123.93 um inside a die of 202.50 x 128.25 um. It was derived once, at RTL
# freeze, from the scan netlist's cell area at 53% utilization and 1.6:1:
#   core_area = (cell_area + macro_area) / 0.53, width = sqrt(1.6 * core_area)
# That derivation is still printed for the record, but it no longer sizes the
# core, so an RTL change after freeze cannot move the outline.
set core_width 198.18
set core_height 123.93
set utilization 0.53
set aspect 1.6
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

set site "NULL"
foreach lib [$db getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set derived_area [expr {($cell_area + $macro_area) / $utilization}]
set derived_width [expr {$site_width * round(sqrt($aspect * $derived_area) / $site_width)}]
set derived_height [expr {$row_height * round($derived_width / $aspect / $row_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, derivation gives %.2f x %.2f um, frozen core %.2f x %.2f um (%.1f%% utilization)" \
  $cell_area $macro_area $derived_width $derived_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
foreach {name value step} [list width $core_width $site_width height $core_height $row_height] {
  if {abs($value / $step - round($value / $step)) > 1e-6} {
    error "floorplan: frozen core $name $value um is not a whole number of [format %.3f $step] um steps"
  }
}

# Eight rows of margin hold the pins and the row end caps.
set margin [expr {8 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl
apply_settings

# Macros
proc find_macros {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

set banks [find_macros fakeram_256x64]
set delay_rams [find_macros fakeram_32x46]
if {[llength $banks] != 8 || [llength $delay_rams] != 1} {
  error "floorplan: expected 8 fakeram_256x64 and 1 fakeram_32x46, found [llength $banks] and [llength $delay_rams]"
}
set bank_by_index {}
foreach inst $banks {
  if {![regexp {bank\D*(\d)} [$inst getName] -> index] || [dict exists $bank_by_index $index]} {
    error "floorplan: cannot tell the bank number of [$inst getName]"
  }
  dict set bank_by_index $index $inst
}

set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set delay_master [[lindex $delay_rams 0] getMaster]
set delay_width [expr {[$delay_master getWidth] / double($dbu)}]
set delay_height [expr {[$delay_master getHeight] / double($dbu)}]

# Each quad is two banks with their pins facing a 10 um channel. The width
# left over is shared between the west band with the ISP corridor, the centre
# and the east band in the planned proportions of 54, 30.16 and 25 um.
set channel 10.0
set quad_width [expr {2 * $bank_width + $channel}]
set spare [expr {$core_width - 2 * $quad_width}]
set west_width [expr {$spare * 54.0 / 109.16}]
set centre_width [expr {$spare * 30.16 / 109.16}]
set corridor_start [expr {$west_width * 28.0 / 54.0}]
set west_quad [expr {$west_width}]
set east_quad [expr {$west_quad + $quad_width + $centre_width}]
set east_band [expr {$east_quad + $quad_width}]

# Parity 0 banks sit below parity 1 banks, 4 um apart, centred in height.
set bank_gap 4.0
set bank_bottom [expr {($core_height - 2 * $bank_height - $bank_gap) / 2}]
set bank_top [expr {$bank_bottom + $bank_height + $bank_gap}]

set columns [list \
  0 $west_quad MY \
  1 [expr {$west_quad + $bank_width + $channel}] R0 \
  2 $east_quad MY \
  3 [expr {$east_quad + $bank_width + $channel}] R0]
foreach {column x orient} $columns {
  foreach parity {0 1} y [list $bank_bottom $bank_top] {
    set inst [dict get $bank_by_index [expr {$column + 4 * $parity}]]
    place_macro -macro_name [$inst getName] -orientation $orient \
      -location [list [expr {$margin + $x}] [expr {$margin + $y}]]
  }
}

# The delay memory faces the filter with its pins west, leaving room for
# hold buffers between it and the east bank quad.
set delay_inst [lindex $delay_rams 0]
place_macro -macro_name [$delay_inst getName] -orientation R0 \
  -location [list [expr {$margin + $east_band + 8.0}] [expr {$margin + ($core_height - $delay_height) / 2}]]

foreach inst [concat $banks $delay_rams] {
  $inst setPlacementStatus FIRM
}

# Taps
# Rows stop 1.08 um short of every macro, and taps stand 25 um apart, inside
# the 30 um rule also on the short rows beside the banks.
set halo 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Pins
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set mid [expr {$die_height / 2}]
set corridor_west [expr {$margin + $corridor_start}]
set corridor_east [expr {$margin + $west_quad}]
set cluster_west [expr {$margin + $west_quad}]
set cluster_east [expr {$margin + $east_band}]

set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {$mid - 8}] [expr {$mid + 8}]] \
  -pin_names [ports_matching {pix_in_*}]
set_io_pin_constraint -region [format "left:%.3f-%.3f" $margin [expr {$mid - 10}]] \
  -pin_names [ports_matching {apb_* pclk presetn}]
set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {$mid + 10}] [expr {$die_height - $margin}]] \
  -pin_names [ports_matching {scan_* clk rst_n}]
set_io_pin_constraint -region [format "right:%.3f-%.3f" [expr {$mid - 10}] [expr {$mid + 10}]] \
  -pin_names [ports_matching {pix_out_*}]
# South and north pin fields
# The ISP bus and the fill port are placed by hand, evenly over their whole
# span, with alternate pins on M5 and M7. Left to place_pins they were packed
# one track apart (272 ISP pins in 15 um, 140 fill pins in 13 um), and the
# port and hold buffers packed behind them made the worst detailed-routing
# hot spots of the first full route. isp_out bit i stands over isp_in bit i,
# so each bit crosses the corridor straight.
proc bus_names {buses} {
  set names {}
  foreach {bus width} $buses {
    if {$width == 0} {
      lappend names $bus
    } else {
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$bus\[$bit\]"
      }
    }
  }
  return $names
}

proc spread_pins {names edge x_start x_end} {
  global die_height
  set block [ord::get_db_block]
  # layer: track offset, track pitch, pin width, pin depth into the die (um)
  set layers {M5 {0.012 0.048 0.024 0.084} M7 {0.016 0.064 0.032 0.069}}
  set count [llength $names]
  set step [expr {($x_end - $x_start) / double($count)}]
  set index 0
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "floorplan: no port $name"
    }
    set layer [expr {$index % 2 == 0 ? "M5" : "M7"}]
    lassign [dict get $layers $layer] offset pitch width depth
    set x [expr {$x_start + ($index + 0.5) * $step}]
    set x [expr {$offset + $pitch * round(($x - $offset) / $pitch)}]
    set y [expr {$edge eq "bottom" ? $depth / 2 : $die_height - $depth / 2}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $depth]
    incr index
  }
  puts [format "floorplan: %d pins on the %s edge from %.2f to %.2f um, %.3f um apart" \
    $count $edge $x_start $x_end $step]
}

spread_pins [bus_names {isp_in_data 256 isp_in_side 16}] bottom $corridor_west $corridor_east
spread_pins [bus_names {isp_out_data 256 isp_out_side 16}] top $corridor_west $corridor_east
spread_pins [bus_names {fill_tdata 128 fill_tuser 10 fill_tvalid 0 fill_tready 0}] bottom \
  $cluster_west $cluster_east
foreach {pattern count} {isp_in_* 272 isp_out_* 272 fill_* 140} {
  if {[llength [ports_matching $pattern]] != $count} {
    error "floorplan: $pattern has [llength [ports_matching $pattern]] ports, the pin plan $count"
  }
}

place_pins -hor_layers M4 -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks

# Spare cells
source flow/spares.tcl

write_db $flow_dir/1_floorplan.odb
