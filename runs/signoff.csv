name,figure,value
mlse_slice,bench_cycles,4674
mlse_slice,bench_symbols_per_cycle,3.5
mlse_slice,cell_area_um2,3958.47
mlse_slice,core_area_um2,8432.14
mlse_slice,die_area_um2,8843.18
mlse_slice,excepted_endpoints,0
mlse_slice,exceptions,4
mlse_slice,hold_slack_ns,0.005367
mlse_slice,period_ns,1.25
mlse_slice,power_mw,14.3063
mlse_slice,setup_slack_ns,0.231503
mlse_slice,synth_cells,29816
mlse_slice,timed_endpoints,12338
mlse_slice,wire_length_um,127025
parakeet_mlse,bench_cycles,4674
parakeet_mlse,bench_symbols_per_cycle,3.5
parakeet_mlse,cell_area_um2,3332.49
parakeet_mlse,core_area_um2,57335.8
parakeet_mlse,die_area_um2,58457.4
parakeet_mlse,excepted_endpoints,7572
parakeet_mlse,exceptions,10
parakeet_mlse,hold_slack_ns,0.00658
parakeet_mlse,max_delays_ns,13.75
parakeet_mlse,period_ns,1.25
parakeet_mlse,power_mw,71.5855
parakeet_mlse,setup_slack_ns,0.063047
parakeet_mlse,synth_cells,24871
parakeet_mlse,timed_endpoints,15998
parakeet_mlse,wire_length_um,145430
