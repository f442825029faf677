# Liberty of one corner (process SS, TT or FF), for the sessions that time a
# single corner: the timing models (flow/timing_model.tcl) and the standalone
# SDCs (scripts/standalone_sdc.tcl). With both corners loaded, the fast model
# got the slow clock-to-output. The RVT buffers and inverters are read for
# the cells that the ECO stage may swap in for hold.
proc read_corner_libs {platform process} {
  source $platform/liberty_suppressions.tcl
  set nldm $platform/lib/NLDM
  foreach vt {LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  read_liberty $nldm/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
  read_liberty $nldm/fakeram_256x64.lib
  read_liberty $nldm/fakeram_32x46.lib
}
