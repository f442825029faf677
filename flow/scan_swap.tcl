# Scan flops in place of plain flops
source flow/setup.tcl
source flow/clock_domain.tcl

read_db $flow_dir/1_floorplan.odb
apply_settings
read_sdc $::env(FLOW_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no scan_en net"
}

# The core's presetn synchronizer and its scan flag stay plain flops, so that they keep following
# presetn and scan_en through a shift (Specification, Resets).
set plain_flops {u_apb_rst_core_sync.* apb_reset_pending*}
proc plain_flop {name} {
  foreach pattern $::plain_flops {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Swap DFFHQN for SDFH
# The masters differ in their pins (SE, SI), so every flop is made anew under
# its own name and joined to its old nets. SDFH has only QN, like DFFHQN, so
# data keep their polarity and only the chains invert.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  if {[plain_flop [$inst getName]]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan: no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Every flop but the three kept plain must now be a scan flop.
# The spare flops are scan flops already and stay out of the chains.
set plain {}
set kept_plain 0
set domains {}
set spare_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[plain_flop [$inst getName]] && [string match DFFHQN* $master_name]} {
    incr kept_plain
  } elseif {[string match spare_* [$inst getName]]} {
    if {[string match SDFH* $master_name]} {
      incr spare_flops
    }
  } elseif {[string match SDFH* $master_name]} {
    dict incr domains [clock_domain $inst]
  } elseif {![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential] && ![string match ICG* $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if {[llength $plain] > 0} {
  error "scan: [llength $plain] flops without a scan twin, first [lrange $plain 0 4]"
}
if {$kept_plain != 3} {
  error "scan: $kept_plain plain flops kept where the core's presetn synchronizer and scan flag are 3"
}
puts "scan: $swapped flops swapped, $kept_plain kept plain, $spare_flops spare flops left out"
set report [open $flow_dir/scan_flops.txt w]
dict for {domain count} $domains {
  if {$domain eq ""} {
    error "scan: $count scan flops with no clock port behind them"
  }
  puts "scan: $count flops on $domain"
  puts $report "$domain $count"
}
close $report

write_db $flow_dir/2_1_scan.odb
