# Must fail scripts/clock_slew.tcl: a 5 ps limit on the clock paths, which no clock tree meets

source [file join [file dirname [file normalize [info script]]] ../../constraints/func.sdc]

set_max_transition -clock_path 5 [get_clocks {clk pclk}]
