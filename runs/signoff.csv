name,figure,value
spicebush_src,bench_fill_throughput_pct,100
spicebush_src,bench_nofill_throughput_pct,100
spicebush_src,cell_area_um2,8319.44
spicebush_src,core_area_um2,24560.4
spicebush_src,die_area_um2,25970.6
spicebush_src,excepted_endpoints,1470
spicebush_src,exceptions,10
spicebush_src,hold_slack_ns,0.005816
spicebush_src,max_delays_ns,16.111
spicebush_src,period_ns,1.111
spicebush_src,power_mw,53.8154
spicebush_src,setup_slack_ns,0.049125
spicebush_src,synth_cells,50930
spicebush_src,timed_endpoints,39680
spicebush_src,wire_length_um,473848
