# Bad databases for the scan flush, SLVT share and outline scripts
# usage: GOOD_DB=... BAD_CASE=cut_scan_link|sram_enable_high|slvt_heavy|tall_outline BAD_DB=... [CHAIN_LIST=...] openroad -exit -no_init tests/cases/broken_layout.tcl
read_db $::env(GOOD_DB)
set db [ord::get_db]
set block [ord::get_db_block]

switch $::env(BAD_CASE) {
  cut_scan_link {
    # the middle flop of chain 7 loses its scan input
    set handle [open $::env(CHAIN_LIST)]
    set names {}
    set current ""
    foreach line [split [read $handle] \n] {
      if {[regexp {^chain (\d+) } $line -> current]} continue
      if {$current eq "7" && [string trim $line] ne ""} {
        lappend names [string trim $line]
      }
    }
    close $handle
    if {[llength $names] < 3} {
      error "broken_layout: chain 7 has [llength $names] flops in $::env(CHAIN_LIST)"
    }
    set name [lindex $names [expr {[llength $names] / 2}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "broken_layout: no instance $name"
    }
    [$inst findITerm SI] disconnect
    puts "broken_layout: cut the scan input of $name"
  }
  sram_enable_high {
    # one bank's chip enable comes from a tie-high cell, so shifting enables it
    set bank ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set bank $inst
        break
      }
    }
    if {$bank eq ""} {
      error "broken_layout: no fakeram_256x64"
    }
    set tie [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_L] broken_layout_tie]
    set net [odb::dbNet_create $block broken_layout_tie_net]
    [$tie findITerm H] connect $net
    set enable [$bank findITerm ce_in]
    $enable disconnect
    $enable connect $net
    puts "broken_layout: chip enable of [$bank getName] tied high"
  }
  slvt_heavy {
    # every LVT cell with an SLVT twin of the same size becomes SLVT
    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[$inst isDoNotTouch]} continue
      if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name]} continue
      set twin [$db findMaster $twin_name]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
      }
    }
    puts "broken_layout: $swapped cells swapped to SLVT"
  }
  tall_outline {
    # the die turned upright about its lower left corner
    set die [$block getDieArea]
    set upright [odb::Rect]
    $upright init [$die xMin] [$die yMin] [expr {[$die xMin] + [$die dy]}] [expr {[$die yMin] + [$die dx]}]
    $block setDieArea $upright
    puts "broken_layout: die now [[$block getDieArea] dx] x [[$block getDieArea] dy]"
  }
  default {
    error "broken_layout: unknown BAD_CASE $::env(BAD_CASE)"
  }
}

write_db $::env(BAD_DB)
