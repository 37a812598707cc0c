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
