name,figure,value
microburst,bench_bist_cycles,12808
microburst,bench_cycles,89645
microburst,bench_scatter_cycles_per_pixel,2
microburst,bench_window_end_ns,589240
microburst,bench_window_start_ns,548448
microburst,cell_area_um2,772822
microburst,core_area_um2,4.32559e+06
microburst,die_area_um2,4.34761e+06
microburst,excepted_endpoints,744
microburst,exceptions,16
microburst,hold_slack_ns,0.08053
microburst,max_delays_ns,49.434
microburst,period_ns,9.434
microburst,power_mw,80.2007
microburst,setup_slack_ns,0.107642
microburst,synth_cells,33329
microburst,timed_endpoints,46931
microburst,wire_length_um,3.6231e+06
