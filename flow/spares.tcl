# Spare cells for metal-only ECOs, placed and fixed before global placement
set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]

# Cluster mix, all LVT, with the tie cells that drive the spare inputs
set spare_mix {
  inv   INVx2_ASAP7_75t_L   4
  buf   BUFx2_ASAP7_75t_L   2
  nand2 NAND2x1_ASAP7_75t_L 4
  nor2  NOR2x1_ASAP7_75t_L  4
  aoi21 AOI21x1_ASAP7_75t_L 2
  oai21 OAI21x1_ASAP7_75t_L 2
  flop  SDFHx1_ASAP7_75t_L  2
}

# Lattice
# One cluster at the centre of each cell of a 12 x 8 lattice over the core,
# about 16.5 x 15.5 um, unless it falls in a keep-out.
set spare_columns 12
set spare_rows 8

# Keep-outs
# Macros with their 1.08 um halo and 4 um more, which also covers each bank
# quad's pin channel and the gap between its parities. The ISP stage sites
# are the corridor's width within 22 um of the south and north die edges,
# since both register stages must sit within 20 um of their pins.
set spare_keepouts {}
set spare_macro_margin [expr {round(5.08 * $spare_dbu)}]
foreach inst [$spare_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend spare_keepouts [list [expr {[$box xMin] - $spare_macro_margin}] [expr {[$box yMin] - $spare_macro_margin}] \
    [expr {[$box xMax] + $spare_macro_margin}] [expr {[$box yMax] + $spare_macro_margin}]]
}

set corridor_min ""
set corridor_max ""
foreach bterm [$spare_block getBTerms] {
  if {![string match isp_* [$bterm getName]]} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {$corridor_min eq "" || [$box xMin] < $corridor_min} { set corridor_min [$box xMin] }
    if {$corridor_max eq "" || [$box xMax] > $corridor_max} { set corridor_max [$box xMax] }
  }
}
if {$corridor_min eq ""} {
  error "spares: no placed isp_* pin to find the ISP corridor by"
}
set die [$spare_block getDieArea]
set stage_depth [expr {round(22.0 * $spare_dbu)}]
set corridor_margin [expr {round(2.0 * $spare_dbu)}]
lappend spare_keepouts \
  [list [expr {$corridor_min - $corridor_margin}] [$die yMin] [expr {$corridor_max + $corridor_margin}] [expr {[$die yMin] + $stage_depth}]] \
  [list [expr {$corridor_min - $corridor_margin}] [expr {[$die yMax] - $stage_depth}] [expr {$corridor_max + $corridor_margin}] [$die yMax]]

# Spare flop clock
# The spare flops hang on clk, so the tree builder gives them leaves like
# any other register. With the clock tied low they were unclocked registers
# (check_setup -no_clock), and a dont_touch flop on a clock net stops the
# tree builder, so the flops alone are not dont_touch.
set spare_clock [[$spare_block findBTerm clk] getNet]
if {$spare_clock eq "NULL"} {
  error "spares: the clk port has no net"
}

# Supply nets
# Global connection skips dont_touch cells, so the spares are joined to the
# supply nets here, and the grid stage takes those nets over.
set spare_supplies {}
foreach {net_name type} {VDD POWER VSS GROUND} {
  set net [$spare_block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $spare_block $net_name]
    $net setSpecial
    $net setSigType $type
  }
  dict set spare_supplies $type $net
}

# Rows and the sites already taken
# A spare keeps one free site on each side, as the legalizer's padding does.
set spare_rows_at {}
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  dict lappend spare_rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set spare_row [[[lindex [$spare_block getRows] 0] getSite] getHeight]
set spare_site [[[lindex [$spare_block getRows] 0] getSite] getWidth]
set spare_taken {}
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  dict lappend spare_taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Origin of the free place nearest x in the row at y for a cell of this
# width, or an empty string
proc spare_slot {y x width} {
  global spare_rows_at spare_taken spare_site
  if {![dict exists $spare_rows_at $y]} {
    return ""
  }
  set taken [expr {[dict exists $spare_taken $y] ? [lsort -integer -index 0 [dict get $spare_taken $y]] : {}}]
  set best ""
  foreach row [dict get $spare_rows_at $y] {
    lassign $row row_min row_max
    set start $row_min
    foreach interval [concat $taken [list [list $row_max $row_max]]] {
      lassign $interval taken_min taken_max
      if {$taken_max <= $row_min || $taken_min > $row_max} continue
      set low [expr {$start + $spare_site}]
      set high [expr {min($taken_min, $row_max) - $spare_site - $width}]
      if {$low <= $high} {
        set place [expr {min(max($x, $low), $high)}]
        set place [expr {$row_min + $spare_site * (($place - $row_min) / $spare_site)}]
        if {$place < $low} { incr place $spare_site }
        if {$place <= $high && ($best eq "" || abs($place - $x) < abs($best - $x))} {
          set best $place
        }
      }
      set start [expr {max($start, $taken_max)}]
    }
  }
  return $best
}

# Clusters
# The cells are dealt over three rows, widest first, so that a cluster is
# about 3.5 um wide. The tie cells go first into the lower two rows.
set db [ord::get_db]
set cells {}
foreach {kind master_name count} $spare_mix {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend cells [list ${kind}_$index $master [$master getWidth]]
  }
}
set tie_low [$db findMaster TIELOx1_ASAP7_75t_L]
set tie_high [$db findMaster TIEHIx1_ASAP7_75t_L]
set cluster_rows [list [list [list tie_hi $tie_high [$tie_high getWidth]]] \
  [list [list tie_lo $tie_low [$tie_low getWidth]]] {}]
set row_widths [list [expr {[$tie_high getWidth] + $spare_site}] [expr {[$tie_low getWidth] + $spare_site}] 0]
foreach cell [lsort -decreasing -integer -index 2 $cells] {
  set narrowest 0
  foreach row {1 2} {
    if {[lindex $row_widths $row] < [lindex $row_widths $narrowest]} { set narrowest $row }
  }
  lset cluster_rows $narrowest [concat [lindex $cluster_rows $narrowest] [list $cell]]
  lset row_widths $narrowest [expr {[lindex $row_widths $narrowest] + [lindex $cell 2] + $spare_site}]
}
set half_width [expr {[tcl::mathfunc::max {*}$row_widths] / 2 + $spare_site}]

set core [$spare_block getCoreArea]
set pitch_x [expr {[$core dx] / double($spare_columns)}]
set pitch_y [expr {[$core dy] / double($spare_rows)}]
set clusters 0
set skipped 0
set spare_cells 0
set spare_area 0
for {set column 0} {$column < $spare_columns} {incr column} {
  for {set row 0} {$row < $spare_rows} {incr row} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {[$core yMin] + $spare_row * round(($row + 0.5) * $pitch_y / $spare_row)}]
    set x0 [expr {$x - $half_width}]
    set x1 [expr {$x + $half_width}]
    set y0 [expr {$y - 2 * $spare_row}]
    set y1 [expr {$y + 3 * $spare_row}]
    set clear 1
    foreach keepout $spare_keepouts {
      lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
      if {$x1 > $keep_x0 && $x0 < $keep_x1 && $y1 > $keep_y0 && $y0 < $keep_y1} {
        set clear 0
        break
      }
    }
    if {!$clear} {
      incr skipped
      continue
    }

    # Each cell goes to the free place nearest its planned one, in its own
    # row if it can, else in a nearby row.
    set prefix [format "spare_x%02d_y%02d" $column $row]
    set low_net [odb::dbNet_create $spare_block ${prefix}_low]
    set high_net [odb::dbNet_create $spare_block ${prefix}_high]
    foreach cluster_row $cluster_rows offset {-1 0 1} width $row_widths {
      set next [expr {$x - $width / 2}]
      foreach cell $cluster_row {
        lassign $cell name master cell_width
        set place ""
        foreach shift {0 -2 2 -3 3 -4 4} {
          set row_y [expr {$y + ($offset + $shift) * $spare_row}]
          set place [spare_slot $row_y $next $cell_width]
          if {$place ne "" && abs($place - $next) < 10 * $spare_dbu} break
          set place ""
        }
        if {$place eq ""} {
          error [format "spares: no room for %s_%s near (%.2f, %.2f) um" $prefix $name \
            [expr {$next / double($spare_dbu)}] [expr {$y / double($spare_dbu)}]]
        }
        set inst [odb::dbInst_create $spare_block $master ${prefix}_$name]
        $inst setOrient [lindex [dict get $spare_rows_at $row_y] 0 2]
        $inst setLocation $place $row_y
        $inst setPlacementStatus FIRM
        dict lappend spare_taken $row_y [list $place [expr {$place + $cell_width}]]
        # Every input is tied low but a flop's clock and scan enable. SE is
        # tied high because the shift mode holds every scan flop's SE at 1,
        # and a tied-low SE contradicts that case analysis (STA-1521).
        foreach iterm [$inst getITerms] {
          set type [$iterm getSigType]
          if {[dict exists $spare_supplies $type]} {
            $iterm connect [dict get $spare_supplies $type]
          } elseif {[$iterm isInputSignal]} {
            switch [[$iterm getMTerm] getName] {
              CLK { $iterm connect $spare_clock }
              SE { $iterm connect $high_net }
              default { $iterm connect $low_net }
            }
          }
        }
        switch $name {
          tie_lo { [$inst findITerm L] connect $low_net }
          tie_hi { [$inst findITerm H] connect $high_net }
        }
        if {![string match flop_* $name]} {
          $inst setDoNotTouch 1
        }
        set next [expr {$place + $cell_width + $spare_site}]
        incr spare_cells
        set spare_area [expr {$spare_area + $cell_width * double([$master getHeight])}]
      }
    }
    $low_net setDoNotTouch 1
    $high_net setDoNotTouch 1
    incr clusters
  }
}
puts [format "spares: %d clusters of %d cells on a %d x %d lattice of %.2f x %.2f um, %d lattice points in keep-outs" \
  $clusters [expr {$spare_cells / max($clusters, 1)}] $spare_columns $spare_rows \
  [expr {$pitch_x / $spare_dbu}] [expr {$pitch_y / $spare_dbu}] $skipped]
puts [format "spares: %d cells, %.2f um2" $spare_cells [expr {$spare_area / ($spare_dbu * $spare_dbu)}]]
if {$clusters == 0} {
  error "spares: every lattice point lies in a keep-out"
}
