name,figure,value
mebsuta_cra,bench_cycles,52363
mebsuta_cra,bench_drain_4k_cycles,128
mebsuta_cra,bench_idle_host_cycles,0
mebsuta_cra,bench_line_rate_refused_1,0
mebsuta_cra,bench_line_rate_refused_2,0
mebsuta_cra,bench_release_latency_cycles,12
mebsuta_cra,bench_sustained_permille,1000
mebsuta_cra,bench_sustained_window_end_ns,18975
mebsuta_cra,bench_sustained_window_start_ns,2591
mebsuta_cra,cell_area_um2,17170.9
mebsuta_cra,core_area_um2,46918.7
mebsuta_cra,die_area_um2,47878.4
mebsuta_cra,excepted_endpoints,784
mebsuta_cra,exceptions,12
mebsuta_cra,hold_slack_ns,-0.01249
mebsuta_cra,max_delays_ns,1
mebsuta_cra,period_ns,1
mebsuta_cra,power_mw,106.222
mebsuta_cra,setup_slack_ns,-0.050044
mebsuta_cra,synth_cells,90229
mebsuta_cra,timed_endpoints,87762
mebsuta_cra,wire_length_um,1.15092e+06
