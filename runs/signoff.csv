name,figure,value
overlap_refit,bench_output_latency_max_cycles,44
overlap_refit,bench_output_latency_min_cycles,44
overlap_refit,bench_refits_per_lane_per_crossing,2
overlap_refit,bench_sustained_from_ns,7930.1
overlap_refit,bench_sustained_to_ns,10955.6
overlap_refit,cell_area_um2,16968.6
overlap_refit,core_area_um2,33795.9
overlap_refit,die_area_um2,34612.6
overlap_refit,die_aspect,1.49262
overlap_refit,excepted_endpoints,2972
overlap_refit,exceptions,12
overlap_refit,hold_slack_ns,0.008899
overlap_refit,max_delays_ns,11.134
overlap_refit,period_ns,1.134
overlap_refit,power_mw,37.8175
overlap_refit,setup_slack_ns,0.080511
overlap_refit,synth_cells,99380
overlap_refit,timed_endpoints,59535
overlap_refit,wire_length_um,734281
