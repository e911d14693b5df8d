name,figure,value
bobbio_ec,bench_av1_gsym_per_s,1.35
bobbio_ec,bench_cycles,2704
bobbio_ec,bench_regular_gbin_per_s,2.7
bobbio_ec,cell_area_um2,11352.6
bobbio_ec,core_area_um2,49684.9
bobbio_ec,die_area_um2,51669.2
bobbio_ec,excepted_endpoints,11150
bobbio_ec,exceptions,19
bobbio_ec,hold_slack_ns,-0.090034
bobbio_ec,max_delays_ns,13.333
bobbio_ec,period_ns,1.111
bobbio_ec,power_mw,38.5022
bobbio_ec,setup_slack_ns,-0.579236
bobbio_ec,synth_cells,77237
bobbio_ec,timed_endpoints,39739
bobbio_ec,wire_length_um,786065
