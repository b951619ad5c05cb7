name,figure,value
galliwasp_kgu,bench_cycles_per_packet,4
galliwasp_kgu,bench_latency_cycles,7
galliwasp_kgu,bench_workload_end_ns,7848.7
galliwasp_kgu,bench_workload_start_ns,4436.8
galliwasp_kgu,cell_area_um2,11490.4
galliwasp_kgu,core_area_um2,41262.6
galliwasp_kgu,die_area_um2,43147.5
galliwasp_kgu,excepted_endpoints,364
galliwasp_kgu,exceptions,18
galliwasp_kgu,hold_slack_ns,0.004255
galliwasp_kgu,max_delays_ns,0.833
galliwasp_kgu,period_ns,0.833
galliwasp_kgu,power_mw,164.144
galliwasp_kgu,setup_slack_ns,0.029795
galliwasp_kgu,synth_cells,49879
galliwasp_kgu,timed_endpoints,68890
galliwasp_kgu,wire_length_um,574872
