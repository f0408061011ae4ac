name,figure,value
cdf_slice,bench_dedup_visible_cycles,8
cdf_slice,bench_incompressible_fresh_lines_per_kcycle,482
cdf_slice,bench_incompressible_lines_per_kcycle,496
cdf_slice,bench_mapping_before_data_entries,0
cdf_slice,bench_workload_window_end_ns,44854
cdf_slice,bench_workload_window_start_ns,8496
cdf_slice,bench_write_lines_per_kcycle,546
cdf_slice,bench_write_order_lost_lines,0
cdf_slice,cell_area_um2,19136.9
cdf_slice,core_area_um2,42578.3
cdf_slice,die_area_um2,44416.5
cdf_slice,hold_slack_ns,0.009721
cdf_slice,period_ns,0.909
cdf_slice,power_mw,69.4261
cdf_slice,setup_slack_ns,0.0011
cdf_slice,synth_cells,114025
cdf_slice,wire_length_um,1.07142e+06
