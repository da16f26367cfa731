name,figure,value
fsc_chip,bench_band_cycles,1310
fsc_chip,bench_band_latency_cycles,12
fsc_chip,bench_power_end_ns,1.16031e+06
fsc_chip,bench_power_start_ns,680213
fsc_chip,bench_static_skipped_percent,90.7
fsc_chip,bench_still_skipped_percent,98
fsc_chip,cell_area_um2,739152
fsc_chip,core_area_um2,9.51593e+06
fsc_chip,die_area_um2,1.64674e+07
fsc_chip,excepted_endpoints,1648
fsc_chip,exceptions,16
fsc_chip,hold_slack_ns,0.034023
fsc_chip,max_delays_ns,111.36
fsc_chip,period_ns,11.36
fsc_chip,power_mw,64.3015
fsc_chip,setup_slack_ns,0.334651
fsc_chip,synth_cells,33624
fsc_chip,timed_endpoints,64545
fsc_chip,wire_length_um,3.26959e+06
