# Libraries, corners and parasitics of the layout stages
set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir

source $platform/liberty_suppressions.tcl

# views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
# RVT is read for the ECO stage's hold swaps alone (flow/eco.tcl); every
# stage keeps it out of its own repairs with set_dont_use.
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_32x46.lef

# The SRAMs have a typical view only, so both corners read the same file.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  # The SDC drives every input from an RVT buffer, and the ECO stage swaps
  # buffers and inverters on hold paths for their RVT twins; no other stage
  # uses RVT.
  read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_32x46.lib
}

# Settings that need a linked design, applied by each stage after loading
proc apply_settings {} {
  global platform

  # DFFHQx4 has no scan twin, and the fractional drive cells crowd the pins.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* *_ASAP7_75t_R}

  # parasitics
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

  # One free site on the right of every cell for pin access. The first full
  # route left 4,032 violations after two iterations, two thirds of them M2
  # to M4 end-of-line and spacing faults at the cells' pins, while placement
  # had filled 5 um bins to 55 to 80% with no padding (run record 06).
  set_placement_padding -global -left 0 -right 1

  # Signals stay on M1 to M7. M8 and M9 carry power alone.
  set_routing_layers -signal M2-M7 -clock M2-M7
}

# Hold repair with the delay cells. The HB cells are barred with the other
# fractional-drive cells, and repair_timing -hold then strings BUFx2 chains:
# run R4's routed database held 5,422 of them, six cells a bit on the ISP
# inputs, where 139 sat in one 6 x 6 um tile beside the south pins and half
# of the router's markers after its third iteration lay around them. An HB4
# cell gives about three BUFx2 delays at FF for two pins, so the delay cells
# are freed for hold repair alone.
proc repair_hold {margin} {
  set cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $cells
}
