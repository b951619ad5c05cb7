name,figure,value
galliwasp_kgu,bench_cycles_per_packet,4
galliwasp_kgu,bench_latency_cycles,7
galliwasp_kgu,bench_workload_end_ns,7850.6
galliwasp_kgu,bench_workload_start_ns,4438.6
galliwasp_kgu,cell_area_um2,10949.7
galliwasp_kgu,core_area_um2,41262.6
galliwasp_kgu,die_area_um2,43147.5
galliwasp_kgu,excepted_endpoints,364
galliwasp_kgu,exceptions,18
galliwasp_kgu,hold_slack_ns,0.015662
galliwasp_kgu,max_delays_ns,0.833
galliwasp_kgu,period_ns,0.833
galliwasp_kgu,power_mw,161.951
galliwasp_kgu,setup_slack_ns,0.061133
galliwasp_kgu,synth_cells,49879
galliwasp_kgu,timed_endpoints,68890
galliwasp_kgu,wire_length_um,581003
galliwasp_kgu_eco1,bench_cycles_per_packet,4
galliwasp_kgu_eco1,bench_latency_cycles,7
galliwasp_kgu_eco1,bench_workload_end_ns,7850.6
galliwasp_kgu_eco1,bench_workload_start_ns,4438.6
galliwasp_kgu_eco1,cell_area_um2,11027.5
galliwasp_kgu_eco1,core_area_um2,41262.6
galliwasp_kgu_eco1,die_area_um2,43147.5
galliwasp_kgu_eco1,excepted_endpoints,364
galliwasp_kgu_eco1,exceptions,18
galliwasp_kgu_eco1,hold_slack_ns,0.015668
galliwasp_kgu_eco1,max_delays_ns,0.833
galliwasp_kgu_eco1,period_ns,0.833
galliwasp_kgu_eco1,power_mw,162.398
galliwasp_kgu_eco1,setup_slack_ns,0.035981
galliwasp_kgu_eco1,synth_cells,50383
galliwasp_kgu_eco1,timed_endpoints,68928
galliwasp_kgu_eco1,wire_length_um,587116
galliwasp_kgu_eco2,bench_cycles_per_packet,4
galliwasp_kgu_eco2,bench_latency_cycles,7
galliwasp_kgu_eco2,bench_workload_end_ns,7850.6
galliwasp_kgu_eco2,bench_workload_start_ns,4438.6
galliwasp_kgu_eco2,cell_area_um2,11141
galliwasp_kgu_eco2,core_area_um2,41262.6
galliwasp_kgu_eco2,die_area_um2,43147.5
galliwasp_kgu_eco2,excepted_endpoints,364
galliwasp_kgu_eco2,exceptions,18
galliwasp_kgu_eco2,hold_slack_ns,0.015672
galliwasp_kgu_eco2,max_delays_ns,0.833
galliwasp_kgu_eco2,period_ns,0.833
galliwasp_kgu_eco2,power_mw,162.533
galliwasp_kgu_eco2,setup_slack_ns,0.035913
galliwasp_kgu_eco2,synth_cells,50384
galliwasp_kgu_eco2,timed_endpoints,68928
galliwasp_kgu_eco2,wire_length_um,588605
galliwasp_kgu_gated,bench_cycles_per_packet,4
galliwasp_kgu_gated,bench_latency_cycles,7
galliwasp_kgu_gated,bench_workload_end_ns,7850.6
galliwasp_kgu_gated,bench_workload_start_ns,4438.6
galliwasp_kgu_gated,cell_area_um2,11116.4
galliwasp_kgu_gated,core_area_um2,41262.6
galliwasp_kgu_gated,die_area_um2,43147.5
galliwasp_kgu_gated,excepted_endpoints,364
galliwasp_kgu_gated,exceptions,18
galliwasp_kgu_gated,hold_slack_ns,0.014135
galliwasp_kgu_gated,logic_power_mw,32.1305
galliwasp_kgu_gated,max_delays_ns,0.833
galliwasp_kgu_gated,period_ns,0.833
galliwasp_kgu_gated,power_mw,87.2479
galliwasp_kgu_gated,setup_slack_ns,0.017232
galliwasp_kgu_gated,synth_cells,51098
galliwasp_kgu_gated,timed_endpoints,69034
galliwasp_kgu_gated,wire_length_um,596376
galliwasp_kgu_spares,bench_cycles_per_packet,4
galliwasp_kgu_spares,bench_latency_cycles,7
galliwasp_kgu_spares,bench_workload_end_ns,7850.6
galliwasp_kgu_spares,bench_workload_start_ns,4438.6
galliwasp_kgu_spares,cell_area_um2,11141
galliwasp_kgu_spares,core_area_um2,41262.6
galliwasp_kgu_spares,die_area_um2,43147.5
galliwasp_kgu_spares,excepted_endpoints,364
galliwasp_kgu_spares,exceptions,18
galliwasp_kgu_spares,hold_slack_ns,0.015672
galliwasp_kgu_spares,max_delays_ns,0.833
galliwasp_kgu_spares,period_ns,0.833
galliwasp_kgu_spares,power_mw,162.532
galliwasp_kgu_spares,setup_slack_ns,0.035913
galliwasp_kgu_spares,synth_cells,50383
galliwasp_kgu_spares,timed_endpoints,68928
galliwasp_kgu_spares,wire_length_um,587937
