name,figure,value
gavial_cdc,bench_event_latency_cycles,11
gavial_cdc,bench_events_per_cycle,1
gavial_cdc,bench_idle_end_ns,3270.5
gavial_cdc,bench_idle_start_ns,1230.5
gavial_cdc,bench_partial_end_ns,9249
gavial_cdc,bench_partial_start_ns,7889
gavial_cdc,bench_samples_per_cycle,8
gavial_cdc,bench_workload_end_ns,24289.3
gavial_cdc,bench_workload_start_ns,22929.3
gavial_cdc,cell_area_um2,1738.18
gavial_cdc,core_area_um2,113575
gavial_cdc,die_area_um2,115238
gavial_cdc,excepted_endpoints,640
gavial_cdc,exceptions,32
gavial_cdc,hold_slack_ns,0.009303
gavial_cdc,max_delays_ns,10.68
gavial_cdc,period_ns,0.68
gavial_cdc,power_mw,177.411
gavial_cdc,setup_slack_ns,0.018357
gavial_cdc,synth_cells,6987
gavial_cdc,timed_endpoints,9193
gavial_cdc,wire_length_um,242743
gavial_cdc_1_2,bench_event_latency_cycles,11
gavial_cdc_1_2,bench_events_per_cycle,1
gavial_cdc_1_2,bench_idle_end_ns,3270.5
gavial_cdc_1_2,bench_idle_start_ns,1230.5
gavial_cdc_1_2,bench_partial_end_ns,9249
gavial_cdc_1_2,bench_partial_start_ns,7889
gavial_cdc_1_2,bench_samples_per_cycle,8
gavial_cdc_1_2,bench_workload_end_ns,24289.3
gavial_cdc_1_2,bench_workload_start_ns,22929.3
gavial_cdc_1_2,cell_area_um2,1759.97
gavial_cdc_1_2,core_area_um2,113575
gavial_cdc_1_2,die_area_um2,115238
gavial_cdc_1_2,excepted_endpoints,644
gavial_cdc_1_2,exceptions,32
gavial_cdc_1_2,hold_slack_ns,0.009988
gavial_cdc_1_2,max_delays_ns,10.68
gavial_cdc_1_2,period_ns,0.68
gavial_cdc_1_2,power_mw,159.21
gavial_cdc_1_2,setup_slack_ns,0.020985
gavial_cdc_1_2,synth_cells,7053
gavial_cdc_1_2,timed_endpoints,9211
gavial_cdc_1_2,wire_length_um,243011
gavial_cdc_eco,bench_event_latency_cycles,11
gavial_cdc_eco,bench_events_per_cycle,1
gavial_cdc_eco,bench_idle_end_ns,3270.5
gavial_cdc_eco,bench_idle_start_ns,1230.5
gavial_cdc_eco,bench_partial_end_ns,9249
gavial_cdc_eco,bench_partial_start_ns,7889
gavial_cdc_eco,bench_samples_per_cycle,8
gavial_cdc_eco,bench_workload_end_ns,24289.3
gavial_cdc_eco,bench_workload_start_ns,22929.3
gavial_cdc_eco,cell_area_um2,1744.56
gavial_cdc_eco,core_area_um2,113575
gavial_cdc_eco,die_area_um2,115238
gavial_cdc_eco,excepted_endpoints,640
gavial_cdc_eco,exceptions,32
gavial_cdc_eco,hold_slack_ns,0.009536
gavial_cdc_eco,max_delays_ns,10.68
gavial_cdc_eco,moved_beyond_sized,0
gavial_cdc_eco,period_ns,0.68
gavial_cdc_eco,power_mw,177.666
gavial_cdc_eco,setup_slack_ns,0.009145
gavial_cdc_eco,synth_cells,7019
gavial_cdc_eco,timed_endpoints,9193
gavial_cdc_eco,wire_length_um,243179
gv_tile,bench_tile_peak_records_per_cycle,1
gv_tile,bench_tile_records_per_cycle,0.125
gv_tile,bench_tile_samples_per_cycle,1
gv_tile,bench_workload_end_ns,19394
gv_tile,bench_workload_start_ns,5794
gv_tile,cell_area_um2,6079.9
gv_tile,core_area_um2,8718.37
gv_tile,die_area_um2,9135.13
gv_tile,excepted_endpoints,428
gv_tile,exceptions,24
gv_tile,hold_slack_ns,0.008978
gv_tile,max_delays_ns,11.08
gv_tile,period_ns,0.68
gv_tile,power_mw,19.6794
gv_tile,setup_slack_ns,0.012093
gv_tile,synth_cells,36953
gv_tile,timed_endpoints,25734
gv_tile,wire_length_um,322908
gv_tile_1_2,bench_tile_peak_records_per_cycle,1
gv_tile_1_2,bench_tile_records_per_cycle,0.125
gv_tile_1_2,bench_tile_samples_per_cycle,1
gv_tile_1_2,bench_workload_end_ns,19394
gv_tile_1_2,bench_workload_start_ns,5794
gv_tile_1_2,cell_area_um2,6068.49
gv_tile_1_2,core_area_um2,8718.37
gv_tile_1_2,die_area_um2,9135.13
gv_tile_1_2,excepted_endpoints,432
gv_tile_1_2,exceptions,24
gv_tile_1_2,hold_slack_ns,0.008133
gv_tile_1_2,max_delays_ns,11.08
gv_tile_1_2,period_ns,0.68
gv_tile_1_2,power_mw,17.3825
gv_tile_1_2,setup_slack_ns,0.016271
gv_tile_1_2,synth_cells,36999
gv_tile_1_2,timed_endpoints,25736
gv_tile_1_2,wire_length_um,314281
gv_tile_eco,bench_tile_peak_records_per_cycle,1
gv_tile_eco,bench_tile_records_per_cycle,0.125
gv_tile_eco,bench_tile_samples_per_cycle,1
gv_tile_eco,bench_workload_end_ns,19394
gv_tile_eco,bench_workload_start_ns,5794
gv_tile_eco,cell_area_um2,6150.97
gv_tile_eco,core_area_um2,8718.37
gv_tile_eco,die_area_um2,9135.13
gv_tile_eco,excepted_endpoints,428
gv_tile_eco,exceptions,24
gv_tile_eco,hold_slack_ns,0.009187
gv_tile_eco,max_delays_ns,11.08
gv_tile_eco,moved_beyond_sized,-49
gv_tile_eco,period_ns,0.68
gv_tile_eco,power_mw,19.7112
gv_tile_eco,setup_slack_ns,0.006095
gv_tile_eco,synth_cells,37035
gv_tile_eco,timed_endpoints,25734
gv_tile_eco,wire_length_um,326256
