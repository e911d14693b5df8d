name,figure,value
bobbio_ec,bench_av1_gsym_per_s,1.35
bobbio_ec,bench_cycles,3057
bobbio_ec,bench_regular_gbin_per_s,2.7
bobbio_ec,bench_steady_end_ns,3085.2
bobbio_ec,bench_steady_start_ns,1307.6
