# Must fail scripts/check_constraints.tcl: scan_en held at 1 on the port stops every clock gate in
# OpenSTA, so the gated scan flops launch nothing in shift mode

set clk_period 5000
set pclk_period 5000

set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [file normalize [info script]]] .. .. .. constraints common.sdc]
