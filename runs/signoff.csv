name,figure,value
spicebush_src,bench_fill_throughput_pct,100
spicebush_src,bench_nofill_throughput_pct,100
spicebush_src,cell_area_um2,8482.56
spicebush_src,core_area_um2,24560.4
spicebush_src,die_area_um2,25970.6
spicebush_src,excepted_endpoints,1474
spicebush_src,exceptions,10
spicebush_src,hold_slack_ns,0.000215
spicebush_src,max_delays_ns,6.111
spicebush_src,period_ns,1.111
spicebush_src,power_mw,54.222
spicebush_src,setup_slack_ns,0.068543
spicebush_src,synth_cells,50974
spicebush_src,timed_endpoints,39702
spicebush_src,wire_length_um,477685
