# spicebush_src, functional mode

set clk_period 1111
set pclk_period 10000
set scan_enable_budget [expr {0.4 * $clk_period}]

# Scan is off in functional mode, so the scan flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [file normalize [info script]]] common.sdc]
