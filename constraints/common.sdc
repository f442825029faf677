# Clocks, port budgets and path groups of spicebush_src, common to every mode (ps, fF)

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 33 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays get twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Inputs' minimum delay is input_min_delay where the mode file sets it (the flow's, for hold margin
# on port paths) and 0 otherwise; outputs' is 0.
if {![info exists input_min_delay]} { set input_min_delay 0 }
proc set_port_delay {direction clock budget ports args} {
  set min 0
  if {$direction eq "input"} { set min [uplevel 1 {set input_min_delay}] }
  set_${direction}_delay {*}$clock -max $budget {*}$args $ports
  set_${direction}_delay {*}$clock -min $min -add_delay $ports
}

# Pixel input, west edge
set_port_delay input $core_clock 445 [get_ports {pix_in_tdata[*] pix_in_tuser pix_in_tlast pix_in_tvalid}]
set_port_delay output $core_clock 445 [get_ports pix_in_tready]

# Pixel output, east edge
set_port_delay output $core_clock 500 [get_ports {pix_out_tdata[*] pix_out_tuser pix_out_tlast pix_out_tvalid}]
set_port_delay input $core_clock 500 [get_ports pix_out_tready]

# Tile fill, south edge
set_port_delay input $core_clock 610 [get_ports {fill_tdata[*] fill_tuser[*] fill_tvalid}]
set_port_delay output $core_clock 610 [get_ports fill_tready]

# ISP frame bus, south to north
set_port_delay input $core_clock 555 [get_ports {isp_in_data[*] isp_in_side[*]}]
set_port_delay output $core_clock 555 [get_ports {isp_out_data[*] isp_out_side[*]}]

# APB3
set_port_delay input $apb_clock 4000 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_port_delay output $apb_clock 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan ports get 40% of their clock's period outside the block. Chains 0 to 14 run on clk and chain
# 15 on pclk.
for {set chain 0} {$chain < 15} {incr chain} {
  set_port_delay input $core_clock [expr {0.4 * $clk_period}] [get_ports "scan_in\[$chain\]"]
  set_port_delay output $core_clock [expr {0.4 * $clk_period}] [get_ports "scan_out\[$chain\]"]
}
set_port_delay input $apb_clock [expr {0.4 * $pclk_period}] [get_ports {scan_in[15]}]
set_port_delay output $apb_clock [expr {0.4 * $pclk_period}] [get_ports {scan_out[15]}]

# scan_en is timed from clk, with the budget that each mode file sets. Its paths to the pclk domain's
# scan flops and clock gates then fall under the clk to pclk bound below.
set_port_delay input $core_clock $scan_enable_budget [get_ports scan_en]

# clk and pclk are asynchronous. Every crossing passes an sr_sync or is held stable by the APPLY
# request and acknowledge, so each path is bounded and has no hold check. Both directions are bounded
# to one clk period: the minimum rst_n length (Interface, Minimum lengths) counts the acknowledge's
# path into the APB status synchronizer at one clk period, and the held set's capture counts its
# paths at one clk period (Specification, Clock crossings and exceptions).
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The resets are asserted asynchronously and enter only sr_sync first stages, so they are bounded and
# have no hold check. rst_n enters the clk synchronizer and is bounded to one clk period. presetn
# enters the pclk synchronizer and the core's copy on clk, and is bounded to one clk period for both.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Bank address and enable pins
set bank_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] \
  -filter "lib_pin_name =~ addr_in* || lib_pin_name == ce_in || lib_pin_name == we_in"]

# The scheduler loop is reported on its own. It ends at the registers of u_sched and at the
# address and enable pins of the eight banks.
group_path -name sched_loop -to [concat [get_cells -hierarchical u_sched.*] $bank_pins]

# The two ISP stages are reported on their own, with the port paths on both sides.
group_path -name isp_stages -to [concat [get_cells -hierarchical u_isp.*] [get_ports {isp_out_data[*] isp_out_side[*]}]]
