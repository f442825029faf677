# Fill, final database, netlist, DEF, abstract and GDS
source flow/setup.tcl

read_db $flow_dir/5_eco.odb
apply_settings

# Fill
# Plain fillers only, in each Vt flavour, since the filler placement matches
# each gap's implant (RVT for the ECO stage's hold swaps). Decap cells placed
# after routing can break the spacing to wires already on M1.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose
report_design_area

# Database, DEF, netlist and abstract
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $flow_dir/6_final.v
write_abstract_lef -bloat_occupied_layers $flow_dir/6_final.lef

# GDS
# KLayout looks for the .lyt's LEFs relative to the DEF, and without them the
# GDS silently loses its vias. A run-time copy of the platform's .lyt lists
# them by absolute path instead.
set lefs [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/fakeram_256x64.lef \
  $platform/lef/fakeram_32x46.lef]
set template [open $platform/KLayout/asap7.lyt]
set technology [read $template]
close $template
set entries ""
foreach lef $lefs {
  append entries "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $technology $entries technology
set copy [open $flow_dir/klayout.lyt w]
puts -nonewline $copy $technology
close $copy

# The platform has no layout for the fakeram macros, so they stay empty
# cells in the GDS.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz \
  -rd design_name=spicebush_src \
  -rd in_def=$flow_dir/6_final.def \
  -rd "in_files=$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds" \
  -rd seal_file= \
  -rd out_file=$flow_dir/6_final.gds \
  -rd tech_file=$flow_dir/klayout.lyt \
  -rd layer_map= \
  -r [file normalize $platform/../../util/def2stream.py] >@ stdout 2>@ stderr
