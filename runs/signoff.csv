name,figure,value
dargaville_xc,bench_bank_read_busy_pct,100
dargaville_xc,bench_cycles,3179
dargaville_xc,bench_due_latency_max_cycles,8
dargaville_xc,bench_egress_underruns,0
dargaville_xc,bench_sustained_end_ns,29457.1
dargaville_xc,bench_sustained_start_ns,8805.79
dargaville_xc,cell_area_um2,1.1363e+06
dargaville_xc,core_area_um2,7.33007e+06
dargaville_xc,die_area_um2,7.44834e+06
dargaville_xc,die_aspect,1.5929
dargaville_xc,excepted_endpoints,12018
dargaville_xc,exceptions,13
dargaville_xc,hold_slack_ns,0.096868
dargaville_xc,max_delays_ns,81.333
dargaville_xc,period_ns,13.333
dargaville_xc,power_mw,193.393
dargaville_xc,setup_slack_ns,0.803309
dargaville_xc,synth_cells,86906
dargaville_xc,timed_endpoints,77824
dargaville_xc,wire_length_um,9.5836e+06
dargaville_xc_eco,bench_bank_read_busy_pct,100
dargaville_xc_eco,bench_cycles,3179
dargaville_xc_eco,bench_due_latency_max_cycles,8
dargaville_xc_eco,bench_egress_underruns,0
dargaville_xc_eco,bench_sustained_end_ns,29457.1
dargaville_xc_eco,bench_sustained_start_ns,8805.79
dargaville_xc_eco,cell_area_um2,1.13681e+06
dargaville_xc_eco,core_area_um2,7.33007e+06
dargaville_xc_eco,die_area_um2,7.44834e+06
dargaville_xc_eco,die_aspect,1.5929
dargaville_xc_eco,eco_changed_cells_pct,0.165696
dargaville_xc_eco,excepted_endpoints,12018
dargaville_xc_eco,exceptions,13
dargaville_xc_eco,hold_slack_ns,0.100969
dargaville_xc_eco,max_delays_ns,81.333
dargaville_xc_eco,period_ns,13.333
dargaville_xc_eco,power_mw,197.364
dargaville_xc_eco,setup_slack_ns,0.484044
dargaville_xc_eco,synth_cells,86906
dargaville_xc_eco,timed_endpoints,77824
dargaville_xc_eco,wire_length_um,9.58519e+06
