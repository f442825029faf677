# Flatten the hierarchical synthesis netlist for the layout stages
yosys -import

set out $::env(SYNTH_DIR)
set liberty_args {}
foreach lib $::env(LIB_FILES) {
  read_liberty -lib $lib
  lappend liberty_args -liberty $lib
}
read_verilog $::env(NETLIST)
hierarchy -check -top spicebush_src

# cells by module
tee -q -o $out/cells_by_module.txt stat -top spicebush_src {*}$liberty_args

# Mark the synchronizer flops before their module boundary disappears, so that
# scan stitching can find them by name.
setattr -set synchronizer 1 *sr_sync*/t:*
setattr -mod -unset keep_hierarchy *
scratchpad -set flatten.separator .
flatten -noscopeinfo
tee -q -o $out/synchronizer_cells.txt select -list a:synchronizer

opt_clean -purge
check -assert
write_verilog -noattr -noexpr -nohex -nodec $out/spicebush_src.v
