name,figure,value
fsc_chip,bench_band_cycles,1310
fsc_chip,bench_band_latency_cycles,12
fsc_chip,bench_power_end_ns,1.16031e+06
fsc_chip,bench_power_start_ns,680213
fsc_chip,cell_area_um2,689976
fsc_chip,core_area_um2,9.37964e+06
fsc_chip,die_area_um2,1.64674e+07
fsc_chip,hold_slack_ns,-1.19304
fsc_chip,period_ns,11.36
fsc_chip,setup_slack_ns,0.520808
fsc_chip,synth_cells,27714
