name,figure,value
mebsuta_cra,bench_cycles,52363
mebsuta_cra,bench_drain_4k_cycles,198
mebsuta_cra,bench_idle_host_cycles,0
mebsuta_cra,bench_release_latency_cycles,12
mebsuta_cra,bench_sustained_permille,1000
mebsuta_cra,bench_sustained_window_end_ns,18989
mebsuta_cra,bench_sustained_window_start_ns,2605
mebsuta_cra,cell_area_um2,13913.1
mebsuta_cra,core_area_um2,45497
mebsuta_cra,die_area_um2,47396.6
mebsuta_cra,excepted_endpoints,786
mebsuta_cra,exceptions,12
mebsuta_cra,hold_slack_ns,-0.089595
mebsuta_cra,max_delays_ns,1
mebsuta_cra,period_ns,1
mebsuta_cra,power_mw,96.8731
mebsuta_cra,setup_slack_ns,-0.074926
mebsuta_cra,synth_cells,80019
mebsuta_cra,timed_endpoints,83891
mebsuta_cra,wire_length_um,877912
