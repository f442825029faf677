# Placed design against the floorplan and scan targets
# usage: PLACED_DB=build/flow/3_place.odb SYNTH_DIR=build/synth openroad -exit -no_init scripts/check_placed.tcl
source flow/clock_domain.tcl

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

foreach name {PLACED_DB SYNTH_DIR} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
if {![file exists $::env(PLACED_DB)]} {
  puts "FAIL no database $::env(PLACED_DB)"
  exit 1
}
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Outline
# Frozen at RTL freeze (specification, "Floorplan"): die 202.50 x 128.25 um,
# core 198.18 x 123.93 um, placed at the origin with the core 2.16 um inside.
foreach {name box x0 y0 x1 y1} [list die $die 0 0 202.50 128.25 core $core 2.16 2.16 200.34 126.09] {
  set got [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  puts [format "%s (%.3f %.3f) (%.3f %.3f) um" $name {*}$got]
  foreach a $got b [list $x0 $y0 $x1 $y1] {
    if {abs($a - $b) > 0.0005} {
      fail [format "%s is (%.3f %.3f) (%.3f %.3f) um, frozen outline (%.2f %.2f) (%.2f %.2f) um" \
        $name {*}$got $x0 $y0 $x1 $y1]
      break
    }
  }
}

# Utilization
# Cells, taps and macros over the core, as sign-off counts it. The outline is
# sized for 53% with scan flops, and placement repair may add up to 9 points.
set low 50.0
set high 62.0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
puts [format "utilization %.1f%%" $utilization]
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.1f%% outside %.0f to %.0f%%" $utilization $low $high]
}

# Vt mix
# SLVT may be at most 32% of the cells (taps and end caps left out).
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
puts [format "SLVT %d of %d cells, %.1f%%" $slvt $cells $share]
if {$cells == 0 || $share > 32.0} {
  fail [format "SLVT share %.1f%% over 32%%" $share]
}

# Macros
set halo [expr {round(1.08 * $dbu)}]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set banks {}
set delay_rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      if {![regexp {bank\D*(\d)} [$inst getName] -> index]} {
        fail "cannot tell the bank number of [$inst getName]"
        continue
      }
      dict set banks $index $inst
    }
    fakeram_32x46 {
      lappend delay_rams $inst
    }
  }
}
if {[dict size $banks] != 8 || [llength $delay_rams] != 1} {
  fail "expected banks 0 to 7 and one delay memory, found [dict size $banks] banks and [llength $delay_rams]"
}

# Banks 0, 4, 2 and 6 are mirrored so that their pins face the quad's channel.
set planned {0 MY 4 MY 2 MY 6 MY 1 R0 5 R0 3 R0 7 R0}
set macro_boxes {}
foreach inst [concat [dict values $banks] $delay_rams] {
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] $name]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "$name is off the manufacturing grid at [um $x] [um $y]"
  }
}
dict for {index orient} $planned {
  if {[dict exists $banks $index]} {
    set inst [dict get $banks $index]
    if {[$inst getOrient] ne $orient} {
      fail "bank $index [$inst getName] is [$inst getOrient], planned $orient"
    }
  }
}
foreach inst $delay_rams {
  if {[$inst getOrient] ne "R0"} {
    fail "delay memory [$inst getName] is [$inst getOrient], planned R0"
  }
}

# Quads: x-banks 0 to 3 from west to east, parity 0 below parity 1, the
# delay memory east of the cluster.
if {[dict size $banks] == 8} {
  for {set column 0} {$column < 4} {incr column} {
    set lower [[dict get $banks $column] getBBox]
    set upper [[dict get $banks [expr {$column + 4}]] getBBox]
    if {[$lower xMin] != [$upper xMin] || [$lower yMax] >= [$upper yMin]} {
      fail "banks $column and [expr {$column + 4}] are not one column with parity 0 below"
    }
    if {$column > 0 && [$lower xMin] <= [[[dict get $banks [expr {$column - 1}]] getBBox] xMax]} {
      fail "bank $column is not east of bank [expr {$column - 1}]"
    }
  }
  set cluster_west [[[dict get $banks 0] getBBox] xMin]
  set cluster_east [[[dict get $banks 3] getBBox] xMax]
  foreach inst $delay_rams {
    if {[[$inst getBBox] xMin] <= $cluster_east} {
      fail "delay memory [$inst getName] is not east of the bank cluster"
    }
  }
}

# Keep-outs
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach keepout $macro_boxes {
    lassign $keepout x0 y0 x1 y1 name
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      fail "[$inst getName] lies in the keep-out of $name"
    }
  }
}

# Pins
# West: pixel input at mid-height, APB, scan, clocks and resets. East: pixel
# output. South: ISP input west of the bank cluster, fills under it. North: ISP output.
set sides {
  pix_in_* left   apb_* left   scan_* left   clk left   rst_n left   pclk left   presetn left
  pix_out_* right   isp_in_* bottom   fill_* bottom   isp_out_* top   VDD any   VSS any
}
set mid [expr {([$die yMin] + [$die yMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set planned ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set planned $side
      break
    }
  }
  if {$planned eq ""} {
    fail "port $name has no planned edge"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$planned eq "any"} {
        if {$layer ne "M9"} {
          fail "supply pin $name on $layer, not M9"
        }
        continue
      }
      if {$layer ni {M2 M3 M4 M5 M6 M7}} {
        fail "signal pin $name on $layer"
      }
      set edges {}
      if {[$box xMin] <= [$die xMin]} { lappend edges left }
      if {[$box xMax] >= [$die xMax]} { lappend edges right }
      if {[$box yMin] <= [$die yMin]} { lappend edges bottom }
      if {[$box yMax] >= [$die yMax]} { lappend edges top }
      if {$planned ni $edges} {
        fail "pin $name is on '$edges', planned $planned"
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[string match pix_in_* $name] && abs($y - $mid) > 10 * $dbu} {
        fail "pin $name is [um [expr {$y - $mid}]] um from mid-height"
      }
      if {[info exists cluster_west]} {
        if {[string match isp_* $name] && $x >= $cluster_west} {
          fail "pin $name is not in the ISP corridor west of the banks"
        }
        if {[string match fill_* $name] && ($x < $cluster_west || $x > $cluster_east)} {
          fail "pin $name is not under the bank cluster"
        }
      }
    }
  }
}

# Power layers
# M8 and M9 carry supply alone. A placed database has no signal wires yet,
# and no special wire of a signal net may use M8 or M9.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    fail "signal net [$net getName] is routed in a placed database"
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[[$sbox getTechLayer] getName] in {M8 M9}} {
        fail "signal net [$net getName] has a special wire on [[$sbox getTechLayer] getName]"
      }
    }
  }
}
foreach net {VDD VSS} {
  set found {}
  set supply [$block findNet $net]
  if {$supply eq "NULL"} {
    fail "no supply net $net"
    continue
  }
  foreach swire [$supply getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        dict set found [[$sbox getTechLayer] getName] 1
      }
    }
  }
  foreach layer {M1 M2 M5 M6 M7 M8 M9} {
    if {![dict exists $found $layer]} {
      fail "supply net $net has no straps on $layer"
    }
  }
}

# Routing layers of the flow
# Every routing layer setting in the flow scripts must stop at M7, and at
# least one must exist.
set settings 0
foreach file [concat [glob -nocomplain flow/*.tcl] [glob -nocomplain flow/*.mk]] {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  foreach line $lines {
    if {[regexp {^\s*#} $line]} continue
    if {[regexp {set_routing_layers\s+(.*)} $line -> arguments]} {
      incr settings
      foreach {option range} $arguments {
        if {![regexp {^M(\d)-M(\d)$} $range -> bottom top]} {
          fail "$file: cannot read routing layers '$range'"
        } elseif {$top > 7} {
          fail "$file: $option reaches M$top"
        }
      }
    }
    if {[regexp {MAX_(?:CLK_)?ROUTING_LAYER\s*\??=\s*M(\d)} $line -> top] && $top > 7} {
      fail "$file: routing layer M$top"
    }
  }
}
if {$settings == 0} {
  fail "no set_routing_layers in flow/*.tcl"
}

# Scan chains
# Each chain is traced in the database from scan_in to scan_out through SI
# and QN. Fifteen run on clk and one on pclk, clk chains are balanced, every
# scan flop is in a chain, and no chain ends on a synchronizer first stage.
set synchronizer_cells {}
set list_file $::env(SYNTH_DIR)/synchronizer_cells.txt
if {![file exists $list_file]} {
  fail "no list of synchronizer cells $list_file"
} else {
  set handle [open $list_file]
  foreach line [split [read $handle] \n] {
    set name [string trim $line]
    if {$name eq ""} continue
    regsub {^[^/]*/} $name {} name
    dict set synchronizer_cells $name 1
  }
  close $handle
}
if {[dict size $synchronizer_cells] == 0} {
  fail "no synchronizer cells listed"
}

proc first_stage {inst} {
  global synchronizer_cells
  if {![dict exists $synchronizer_cells [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm D] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [dict exists $synchronizer_cells [[$iterm getInst] getName]]} {
        return 0
      }
    }
  }
  return 1
}

# Repair may have put buffers between a QN and the next SI, so the trace
# passes through buffers and inverters and counts the inversions.
proc scan_loads {net} {
  set scan_inputs {}
  set ports {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [list [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend scan_inputs [list $inst $inversions]
      } elseif {[regexp {^(BUF|HB|INV)} $master kind]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$inversions + ($kind eq "INV")}]]
          }
        }
      }
    }
  }
  return [list $scan_inputs $ports]
}

set in_chain {}
set domains {}
set lengths {}
set chain_file {}
for {set chain 0} {$chain < 16} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  set end_name "scan_out\[$chain\]"
  if {$start eq "NULL" || [$block findBTerm $end_name] eq "NULL"} {
    fail "chain $chain has no scan_in or scan_out port"
    continue
  }
  set net [$start getNet]
  set last ""
  set domain ""
  set names {}
  set reached 0
  while {$net ne "NULL"} {
    lassign [scan_loads $net] scan_inputs ports
    if {$last ne "" && [llength $scan_inputs] == 0 && [lsearch -index 0 -exact $ports $end_name] >= 0} {
      set reached 1
      break
    }
    if {[llength $scan_inputs] != 1} {
      fail "chain $chain: net [$net getName] reaches [llength $scan_inputs] scan inputs"
      break
    }
    set inst [lindex $scan_inputs 0 0]
    if {[dict exists $in_chain [$inst getName]]} {
      fail "chain $chain: [$inst getName] is already in a chain"
      break
    }
    dict set in_chain [$inst getName] $chain
    lappend names [$inst getName]
    set flop_domain [clock_domain $inst]
    if {$domain eq ""} {
      set domain $flop_domain
    } elseif {$flop_domain ne $domain} {
      fail "chain $chain mixes $domain and $flop_domain at [$inst getName]"
    }
    set last $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {!$reached} {
    fail "chain $chain does not reach $end_name"
    continue
  }
  if {[first_stage $last]} {
    fail "chain $chain ends on synchronizer first stage [$last getName]"
  }
  dict lappend domains $domain $chain
  dict set lengths $chain [llength $names]
  dict set chain_file $chain $names
}

# The chain list for the flush test must match the database.
set list_file [file join [file dirname $::env(PLACED_DB)] scan_chains.txt]
if {![file exists $list_file]} {
  fail "no chain list $list_file"
} else {
  set handle [open $list_file]
  set listed {}
  set current ""
  foreach line [split [read $handle] \n] {
    if {[regexp {^chain (\d+) } $line -> current]} continue
    if {$current ne "" && [string trim $line] ne ""} {
      dict lappend listed $current [string trim $line]
    }
  }
  close $handle
  dict for {chain names} $chain_file {
    if {![dict exists $listed $chain] || [dict get $listed $chain] ne $names} {
      fail "chain $chain differs from $list_file"
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $in_chain [$inst getName]]} {
    fail "scan flop [$inst getName] is in no chain"
  }
}
set clk_chains [expr {[dict exists $domains clk] ? [llength [dict get $domains clk]] : 0}]
set pclk_chains [expr {[dict exists $domains pclk] ? [llength [dict get $domains pclk]] : 0}]
if {$clk_chains != 15 || $pclk_chains != 1} {
  fail "chains: $clk_chains on clk and $pclk_chains on pclk, planned 15 and 1"
} else {
  set clk_lengths {}
  foreach chain [dict get $domains clk] {
    lappend clk_lengths [dict get $lengths $chain]
  }
  set shortest [tcl::mathfunc::min {*}$clk_lengths]
  set longest [tcl::mathfunc::max {*}$clk_lengths]
  puts "chains: clk $shortest to $longest flops, pclk [dict get $lengths [dict get $domains pclk]]"
  if {$longest - $shortest > 2} {
    fail "clk chains range from $shortest to $longest flops"
  }
}

# Spare cells
# Every spare is fixed and every one but the flops is dont_touch. Each flop
# is clocked from clk with SE on its cluster's tie-high net, every other
# input is on the tie-low net, only the tie cells drive a net, and no spare
# is in a chain.
set spares 0
set spare_clusters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  incr spares
  if {![regexp {^(spare_x\d+_y\d+)_(\w+)$} $name -> cluster kind]} {
    fail "spare $name names no cluster"
    continue
  }
  dict incr spare_clusters $cluster
  set flop [string match flop_* $kind]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "spare $name is [$inst getPlacementStatus], not fixed"
  }
  if {!$flop && ![$inst isDoNotTouch]} {
    fail "spare $name is not dont_touch"
  }
  if {[dict exists $in_chain $name]} {
    fail "spare $name is in chain [dict get $in_chain $name]"
  }
  if {$flop && [clock_domain $inst] ne "clk"} {
    fail "spare flop $name is clocked from '[clock_domain $inst]', not clk"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    switch -glob "$kind/$pin" {
      flop_*/CLK { continue }
      flop_*/SE - tie_hi/H { set planned ${cluster}_high }
      tie_lo/L { set planned ${cluster}_low }
      default { set planned [expr {[$iterm isInputSignal] ? "${cluster}_low" : ""}] }
    }
    set actual [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {$actual ne $planned} {
      fail "spare $name/$pin is on '$actual', planned '$planned'"
    }
  }
}
puts "spares: $spares cells in [dict size $spare_clusters] clusters"
if {$spares == 0} {
  fail "no spare cells"
}

# Legality
if {[catch {check_placement} message]} {
  fail "check_placement: $message"
}

if {[llength $failures] > 0} {
  puts "check_placed: [llength $failures] failures"
  exit 1
}
puts "check_placed: PASS"
