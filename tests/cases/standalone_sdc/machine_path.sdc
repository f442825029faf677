# Standalone SDC, bad case: the driver's library is named by a path on one machine
create_clock -name clk -period 1111 [get_ports {clk}]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -library /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz -pin Y [all_inputs]
set_input_delay -clock clk -reference_pin [get_pins {u_gather.gen_slot[4].gen_row[2].gen_column[3].quad[35]$_DFF_P_/CLK}] -max 445 [get_ports {pix_in_tvalid}]
