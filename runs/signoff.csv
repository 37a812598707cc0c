name,figure,value
ossipee,bench_latency_cycles,11
ossipee,bench_pixels_per_cycle,2
ossipee,bench_power_from_ns,18378
ossipee,bench_power_to_ns,89641
ossipee,cell_area_um2,516280
ossipee,core_area_um2,2.01774e+06
ossipee,die_area_um2,2.08166e+06
ossipee,excepted_endpoints,0
ossipee,exceptions,1
ossipee,hold_slack_ns,0.087831
ossipee,period_ns,8.7
ossipee,power_mw,42.697
ossipee,setup_slack_ns,1.52814
ossipee,synth_cells,27941
ossipee,timed_endpoints,20273
ossipee,wire_length_um,1.56871e+06
ossipee_148,bench_latency_cycles,11
ossipee_148,bench_pixels_per_cycle,2
ossipee_148,bench_power_from_ns,14217
ossipee_148,bench_power_to_ns,69343
ossipee_148,cell_area_um2,526332
ossipee_148,core_area_um2,2.01774e+06
ossipee_148,die_area_um2,2.08166e+06
ossipee_148,excepted_endpoints,0
ossipee_148,exceptions,1
ossipee_148,hold_slack_ns,0.069571
ossipee_148,period_ns,6.73
ossipee_148,power_mw,56.0135
ossipee_148,setup_slack_ns,0.125963
ossipee_148,synth_cells,28103
ossipee_148,timed_endpoints,20283
ossipee_148,wire_length_um,1.56213e+06
ossipee_compact,bench_latency_cycles,11
ossipee_compact,bench_pixels_per_cycle,2
ossipee_compact,bench_power_from_ns,18378
ossipee_compact,bench_power_to_ns,89641
ossipee_compact,cell_area_um2,420857
ossipee_compact,cell_power_mw,19.5419
ossipee_compact,core_area_um2,1.84594e+06
ossipee_compact,die_area_um2,1.9071e+06
ossipee_compact,die_aspect,1.59807
ossipee_compact,excepted_endpoints,0
ossipee_compact,exceptions,1
ossipee_compact,hold_slack_ns,0.036661
ossipee_compact,period_ns,8.7
ossipee_compact,power_mw,29.1349
ossipee_compact,setup_slack_ns,0.884792
ossipee_compact,synth_cells,24774
ossipee_compact,timed_endpoints,14924
ossipee_compact,wire_length_um,1.45921e+06
ossipee_eco1,bench_latency_cycles,11
ossipee_eco1,bench_pixels_per_cycle,2
ossipee_eco1,bench_power_from_ns,18378
ossipee_eco1,bench_power_to_ns,89641
ossipee_eco1,cell_area_um2,516280
ossipee_eco1,core_area_um2,2.01774e+06
ossipee_eco1,die_area_um2,2.08166e+06
ossipee_eco1,excepted_endpoints,0
ossipee_eco1,exceptions,1
ossipee_eco1,hold_slack_ns,0.087829
ossipee_eco1,period_ns,8.7
ossipee_eco1,power_mw,42.7261
ossipee_eco1,setup_slack_ns,1.53141
ossipee_eco1,synth_cells,27986
ossipee_eco1,timed_endpoints,20277
ossipee_eco1,wire_length_um,1.57894e+06
ossipee_low_power,bench_latency_cycles,11
ossipee_low_power,bench_pixels_per_cycle,2
ossipee_low_power,bench_power_from_ns,18378
ossipee_low_power,bench_power_to_ns,89641
ossipee_low_power,cell_area_um2,445920
ossipee_low_power,cell_power_mw,22.6857
ossipee_low_power,core_area_um2,2.01774e+06
ossipee_low_power,die_area_um2,2.08166e+06
ossipee_low_power,excepted_endpoints,0
ossipee_low_power,exceptions,1
ossipee_low_power,hold_slack_ns,0.034081
ossipee_low_power,period_ns,8.7
ossipee_low_power,power_mw,32.2782
ossipee_low_power,setup_slack_ns,1.06309
ossipee_low_power,synth_cells,25090
ossipee_low_power,timed_endpoints,16815
ossipee_low_power,wire_length_um,1.491e+06
ossipee_wide,bench_latency_cycles,11
ossipee_wide,bench_line_pixels,2560
ossipee_wide,bench_pixels_per_cycle,2
ossipee_wide,bench_power_from_ns,22833
ossipee_wide,bench_power_to_ns,111913
ossipee_wide,cell_area_um2,518973
ossipee_wide,core_area_um2,2.86552e+06
ossipee_wide,die_area_um2,2.94159e+06
ossipee_wide,excepted_endpoints,0
ossipee_wide,exceptions,1
ossipee_wide,hold_slack_ns,0.071405
ossipee_wide,period_ns,8.7
ossipee_wide,power_mw,45.9573
ossipee_wide,setup_slack_ns,0.978991
ossipee_wide,synth_cells,27918
ossipee_wide,timed_endpoints,20321
ossipee_wide,wire_length_um,1.57732e+06
