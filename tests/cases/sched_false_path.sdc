# Must fail scripts/report_groups.tcl: a false path ends on the banks' chip enables, inside the scheduler loop

source [file join [file dirname [file normalize [info script]]] ../../constraints/func.sdc]

set_false_path -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] \
  -filter "lib_pin_name == ce_in"]
