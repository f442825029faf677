# Scan chains stitched by location
source flow/setup.tcl
source flow/clock_domain.tcl

read_db $flow_dir/3_1_global_place.odb
apply_settings

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set clk_chains 15

# Synchronizer first stages
# Synthesis lists every cell of an sr_sync instance. A flop among them whose
# data input does not come from another of them is a first stage. No chain may
# end on one, since its output would then reach scan_out.
set synchronizer_cells {}
set list [open $::env(SYNTH_DIR)/synchronizer_cells.txt]
foreach line [split [read $list] \n] {
  set name [string trim $line]
  if {$name eq ""} continue
  regsub {^[^/]*/} $name {} name
  # The database keeps bus brackets escaped in instance names.
  set name [string map {[ {\[} ] {\]}} $name]
  dict set synchronizer_cells $name 1
}
close $list

set first_stages {}
foreach name [dict keys $synchronizer_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "stitch: synchronizer cell $name is not in the design"
  }
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set from_synchronizer 0
  set net [[$inst findITerm D] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [dict exists $synchronizer_cells [[$iterm getInst] getName]]} {
        set from_synchronizer 1
      }
    }
  }
  if {!$from_synchronizer} {
    dict set first_stages $name 1
  }
}
puts "stitch: [dict size $first_stages] synchronizer first stages"
if {[dict size $first_stages] == 0} {
  error "stitch: no synchronizer first stage found"
}

# Flops by domain, grouped by clock net, in serpentine order
# Bands of 5.4 um (20 rows) are walked west to east and east to west in turn,
# so consecutive flops of a chain are neighbours. Flops behind one clock gate
# stay together, because a link between a gated and a free register crosses
# the skew between their branches and needs hold buffers. The first tree had
# 168 ps of such skew and took 10,714 hold buffers with location alone.
# The spare flops stay out of every chain.
set band [expr {5.4 * $dbu}]
set flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  set domain [clock_domain $inst]
  if {$domain ni {clk pclk}} {
    error "stitch: [$inst getName] is clocked from '$domain'"
  }
  lassign [$inst getLocation] x y
  set group [[[$inst findITerm CLK] getNet] getName]
  dict lappend flops $domain [list $group $x $y [$inst getName]]
}
puts "stitch: $spare_flops spare flops left out"

proc serpentine_key {x y band} {
  set row [expr {int($y / $band)}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}

# Groups are ordered by their centre, and the flops of a group by their own place.
proc order_flops {entries band} {
  set groups {}
  foreach entry $entries {
    dict lappend groups [lindex $entry 0] $entry
  }
  set placed_groups {}
  dict for {group members} $groups {
    set x_sum 0.0
    set y_sum 0.0
    set keyed {}
    foreach member $members {
      lassign $member - x y name
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
      lappend keyed [list {*}[serpentine_key $x $y $band] $name]
    }
    set count [llength $members]
    set centre [serpentine_key [expr {$x_sum / $count}] [expr {$y_sum / $count}] $band]
    set names {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend names [lindex $entry 2]
    }
    lappend placed_groups [list {*}$centre $names]
  }
  set ordered {}
  foreach group [lsort -real -index 0 [lsort -real -index 1 $placed_groups]] {
    lappend ordered {*}[lindex $group 2]
  }
  return $ordered
}

# Fifteen balanced chains on clk, one on pclk
set chains {}
set clk_flops [order_flops [dict get $flops clk] $band]
set total [llength $clk_flops]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $total / $clk_chains}]
  set last [expr {($chain + 1) * $total / $clk_chains - 1}]
  lappend chains [list clk [lrange $clk_flops $first $last]]
}
lappend chains [list pclk [order_flops [dict get $flops pclk] $band]]

# A chain that would end on a synchronizer first stage ends instead on the
# nearest earlier flop that is not one, moved to the end.
set fixed {}
foreach chain $chains {
  lassign $chain domain names
  set last [expr {[llength $names] - 1}]
  for {set index $last} {$index >= 0 && [dict exists $first_stages [lindex $names $index]]} {incr index -1} {}
  if {$index < 0} {
    error "stitch: a $domain chain holds only synchronizer first stages"
  }
  if {$index != $last} {
    set tail [lindex $names $index]
    set names [lreplace $names $index $index]
    lappend names $tail
  }
  lappend fixed [list $domain $names]
}
set chains $fixed

# Stitch
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

set report [open $flow_dir/scan_chains.txt w]
puts $report "# chain clock scan_in scan_out length, then the flops from scan_in to scan_out; QN feeds the next SI"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $chains $chain] domain names
  set net [port_net $block "scan_in\[$chain\]"]
  foreach name $names {
    set inst [$block findInst $name]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [output_net $block $inst]
  }

  # scan_out is tied low in the RTL: take the port off its tie net.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL"} {
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net

  puts $report "chain $chain $domain scan_in\[$chain\] scan_out\[$chain\] [llength $names]"
  foreach name $names {
    puts $report "  $name"
  }
  puts "stitch: chain $chain on $domain, [llength $names] flops"
}
close $report

write_db $flow_dir/3_2_scan_stitch.odb
