name,figure,value
overlap_refit,bench_output_latency_max_cycles,44
overlap_refit,bench_output_latency_min_cycles,44
overlap_refit,bench_refits_per_lane_per_crossing,2
overlap_refit,bench_sustained_from_ns,7930.1
overlap_refit,bench_sustained_to_ns,10955.6
overlap_refit,cell_area_um2,16377
overlap_refit,core_area_um2,33795.9
overlap_refit,die_area_um2,34612.6
overlap_refit,die_aspect,1.49262
overlap_refit,excepted_endpoints,2974
overlap_refit,exceptions,12
overlap_refit,hold_slack_ns,0.009413
overlap_refit,max_delays_ns,11.134
overlap_refit,period_ns,1.134
overlap_refit,power_mw,22.3862
overlap_refit,setup_slack_ns,0.034889
overlap_refit,synth_cells,92532
overlap_refit,timed_endpoints,59547
overlap_refit,wire_length_um,681894
overlap_refit_compact,bench_output_latency_max_cycles,44
overlap_refit_compact,bench_output_latency_min_cycles,44
overlap_refit_compact,bench_refits_per_lane_per_crossing,2
overlap_refit_compact,bench_sustained_from_ns,7930.1
overlap_refit_compact,bench_sustained_to_ns,10955.6
overlap_refit_compact,cell_area_um2,16080.7
overlap_refit_compact,core_area_um2,25036.8
overlap_refit_compact,die_area_um2,25741.6
overlap_refit_compact,die_aspect,1.50115
overlap_refit_compact,excepted_endpoints,2974
overlap_refit_compact,exceptions,12
overlap_refit_compact,hold_slack_ns,0.009899
overlap_refit_compact,max_delays_ns,11.134
overlap_refit_compact,period_ns,1.134
overlap_refit_compact,power_mw,22.2659
overlap_refit_compact,setup_slack_ns,0.023167
overlap_refit_compact,synth_cells,92532
overlap_refit_compact,timed_endpoints,59547
overlap_refit_compact,wire_length_um,628897
overlap_refit_lanes3,bench_output_latency_max_cycles,44
overlap_refit_lanes3,bench_output_latency_min_cycles,44
overlap_refit_lanes3,bench_refits_per_lane_per_crossing,2
overlap_refit_lanes3,bench_sustained_from_ns,11769.8
overlap_refit_lanes3,bench_sustained_to_ns,14795.3
overlap_refit_lanes3,cell_area_um2,18275.1
overlap_refit_lanes3,core_area_um2,37430.7
overlap_refit_lanes3,die_area_um2,38295.1
overlap_refit_lanes3,die_aspect,1.4989
overlap_refit_lanes3,excepted_endpoints,3034
overlap_refit_lanes3,exceptions,12
overlap_refit_lanes3,hold_slack_ns,0.011363
overlap_refit_lanes3,max_delays_ns,11.134
overlap_refit_lanes3,period_ns,1.134
overlap_refit_lanes3,power_mw,27.2291
overlap_refit_lanes3,setup_slack_ns,0.03364
overlap_refit_lanes3,synth_cells,104684
overlap_refit_lanes3,timed_endpoints,67823
overlap_refit_lanes3,wire_length_um,812606
overlap_refit_rev2,bench_output_latency_max_cycles,44
overlap_refit_rev2,bench_output_latency_min_cycles,44
overlap_refit_rev2,bench_refits_per_lane_per_crossing,2
overlap_refit_rev2,bench_sustained_from_ns,7930.1
overlap_refit_rev2,bench_sustained_to_ns,10955.6
overlap_refit_rev2,cell_area_um2,16377
overlap_refit_rev2,core_area_um2,33795.9
overlap_refit_rev2,die_area_um2,34612.6
overlap_refit_rev2,die_aspect,1.49262
overlap_refit_rev2,excepted_endpoints,2974
overlap_refit_rev2,exceptions,12
overlap_refit_rev2,hold_slack_ns,0.009413
overlap_refit_rev2,max_delays_ns,11.134
overlap_refit_rev2,period_ns,1.134
overlap_refit_rev2,power_mw,22.3862
overlap_refit_rev2,setup_slack_ns,0.034889
overlap_refit_rev2,synth_cells,92541
overlap_refit_rev2,timed_endpoints,59547
overlap_refit_rev2,wire_length_um,681894
overlap_refit_rev3,bench_output_latency_max_cycles,44
overlap_refit_rev3,bench_output_latency_min_cycles,44
overlap_refit_rev3,bench_refits_per_lane_per_crossing,2
overlap_refit_rev3,bench_sustained_from_ns,7930.1
overlap_refit_rev3,bench_sustained_to_ns,10955.6
overlap_refit_rev3,cell_area_um2,16377
overlap_refit_rev3,core_area_um2,33795.9
overlap_refit_rev3,die_area_um2,34612.6
overlap_refit_rev3,die_aspect,1.49262
overlap_refit_rev3,excepted_endpoints,2976
overlap_refit_rev3,exceptions,12
overlap_refit_rev3,hold_slack_ns,0.009416
overlap_refit_rev3,max_delays_ns,11.134
overlap_refit_rev3,period_ns,1.134
overlap_refit_rev3,power_mw,22.3887
overlap_refit_rev3,setup_slack_ns,0.034817
overlap_refit_rev3,synth_cells,92059
overlap_refit_rev3,timed_endpoints,59551
overlap_refit_rev3,wire_length_um,683657
