# Must fail scripts/check_constraints.tcl: pix_out_tready is timed on pclk but feeds clk registers

source [file join [file dirname [file normalize [info script]]] .. .. .. constraints func.sdc]

set_input_delay -clock pclk -max 500 [get_ports pix_out_tready]
set_input_delay -clock pclk -min 0 [get_ports pix_out_tready]
