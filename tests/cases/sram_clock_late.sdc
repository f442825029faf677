# Must fail scripts/sram_hold.tcl: 100 ps of hold uncertainty at every SRAM clock pin, in place of the clock's 8 ps

source [file join [file dirname [file normalize [info script]]] ../../constraints/func.sdc]

set_clock_uncertainty -hold 100 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram_*"] \
  -filter "lib_pin_name == clk"]
