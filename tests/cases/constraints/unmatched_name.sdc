# Must fail scripts/check_constraints.tcl: the functional SDC with one pin that matches nothing

source [file join [file dirname [file normalize [info script]]] .. .. .. constraints func.sdc]

set_max_delay 500 -from [get_cells -hierarchical u_sched.*] -to [get_pins u_bank9.u_ram/ce_in]
