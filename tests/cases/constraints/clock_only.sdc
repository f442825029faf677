# Must fail scripts/check_constraints.tcl: pclk is missing and no port has a delay

create_clock -name clk -period 1111 [get_ports clk]
