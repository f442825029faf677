# Standalone SDC, bad case: one port delay counts from the clock port, not from a register
create_clock -name clk -period 1111 [get_ports {clk}]
set_propagated_clock [all_clocks]
set_input_delay -clock clk -reference_pin [get_pins {u_gather.gen_slot[4].gen_row[2].gen_column[3].quad[35]$_DFF_P_/CLK}] -max 445 [get_ports {pix_in_tvalid}]
set_output_delay -clock clk -max 500 [get_ports {pix_out_tvalid}]
