name,figure,value
fsc_chip,bench_band_cycles,1310
fsc_chip,bench_band_latency_cycles,12
fsc_chip,bench_power_end_ns,1.16031e+06
fsc_chip,bench_power_start_ns,680213
fsc_chip,bench_static_skipped_percent,90.7
fsc_chip,bench_still_skipped_percent,98
fsc_chip,cell_area_um2,745241
fsc_chip,core_area_um2,9.51593e+06
fsc_chip,die_area_um2,1.64674e+07
fsc_chip,excepted_endpoints,1508
fsc_chip,exceptions,16
fsc_chip,hold_slack_ns,0.039722
fsc_chip,max_delays_ns,111.36
fsc_chip,period_ns,11.36
fsc_chip,power_mw,65.2315
fsc_chip,setup_slack_ns,0.2264
fsc_chip,synth_cells,33654
fsc_chip,timed_endpoints,64449
fsc_chip,wire_length_um,3.24988e+06
