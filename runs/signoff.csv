name,figure,value
microburst,bench_bist_cycles,12808
microburst,bench_cycles,89645
microburst,bench_scatter_cycles_per_pixel,2
microburst,bench_window_end_ns,589240
microburst,bench_window_start_ns,548448
microburst,cell_area_um2,796251
microburst,core_area_um2,4.32559e+06
microburst,die_area_um2,4.34761e+06
microburst,excepted_endpoints,738
microburst,exceptions,16
microburst,hold_slack_ns,0.061819
microburst,max_delays_ns,49.434
microburst,period_ns,9.434
microburst,power_mw,117.29
microburst,setup_slack_ns,0.63332
microburst,synth_cells,36784
microburst,timed_endpoints,46464
microburst,wire_length_um,3.73017e+06
microburst_eco,bench_bist_cycles,12808
microburst_eco,bench_cycles,89645
microburst_eco,bench_scatter_cycles_per_pixel,2
microburst_eco,bench_window_end_ns,589240
microburst_eco,bench_window_start_ns,548448
microburst_eco,cell_area_um2,796251
microburst_eco,core_area_um2,4.32559e+06
microburst_eco,die_area_um2,4.34761e+06
microburst_eco,excepted_endpoints,744
microburst_eco,exceptions,16
microburst_eco,hold_slack_ns,0.061819
microburst_eco,max_delays_ns,49.434
microburst_eco,period_ns,9.434
microburst_eco,power_mw,117.291
microburst_eco,setup_slack_ns,0.632899
microburst_eco,synth_cells,36281
microburst_eco,timed_endpoints,46479
microburst_eco,wire_length_um,3.73208e+06
