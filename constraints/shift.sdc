# spicebush_src, scan shift mode at 200 MHz

set clk_period 5000
set pclk_period 5000
set scan_enable_budget [expr {0.4 * $clk_period}]

set scan_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
if {![llength $scan_enables]} { error "shift.sdc: the netlist has no scan flops" }

# Every scan flop shifts. The constant goes on the flops' SE pins and not on the scan_en port, because
# an ASAP7 clock gate whose test enable is held at 1 passes no edge in OpenSTA and would leave the
# gated flops unclocked. The gates' test enables stay free and are timed from scan_en.
set_case_analysis 1 $scan_enables

source [file join [file dirname [file normalize [info script]]] common.sdc]
