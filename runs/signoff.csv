name,figure,value
mlse_slice,bench_cycles,4674
mlse_slice,bench_symbols_per_cycle,3.5
mlse_slice,cell_area_um2,3929.3
mlse_slice,core_area_um2,8432.14
mlse_slice,die_area_um2,8843.18
mlse_slice,excepted_endpoints,0
mlse_slice,exceptions,4
mlse_slice,hold_slack_ns,0.006808
mlse_slice,period_ns,1.25
mlse_slice,power_mw,14.2773
mlse_slice,setup_slack_ns,0.22722
mlse_slice,synth_cells,29816
mlse_slice,timed_endpoints,12304
mlse_slice,wire_length_um,126294
