name,figure,value
mebsuta_cra,bench_cycles,52433
mebsuta_cra,bench_drain_4k_cycles,128
mebsuta_cra,bench_idle_host_cycles,0
mebsuta_cra,bench_release_latency_cycles,12
mebsuta_cra,bench_sustained_permille,1000
mebsuta_cra,bench_sustained_window_end_ns,18987
mebsuta_cra,bench_sustained_window_start_ns,2603
mebsuta_cra,cell_area_um2,16152.3
mebsuta_cra,core_area_um2,46063.1
mebsuta_cra,die_area_um2,47974.3
mebsuta_cra,excepted_endpoints,786
mebsuta_cra,exceptions,12
mebsuta_cra,hold_slack_ns,-0.011578
mebsuta_cra,max_delays_ns,1
mebsuta_cra,period_ns,1
mebsuta_cra,power_mw,103.072
mebsuta_cra,setup_slack_ns,-0.06313
mebsuta_cra,synth_cells,86209
mebsuta_cra,timed_endpoints,86987
mebsuta_cra,wire_length_um,1.04649e+06
