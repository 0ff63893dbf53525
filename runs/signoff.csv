name,figure,value
xhci_sched,bench_burst_rate_pct,99.95
xhci_sched,bench_cycles,18659
xhci_sched,bench_erdy_latency_cycles,8
xhci_sched,bench_event_rate_pct,99.88
xhci_sched,bench_mixed_burst_rate_pct,99.95
xhci_sched,bench_mixed_event_rate_pct,99.9
xhci_sched,bench_rotation_burst_rate_pct,99.96
xhci_sched,bench_rotation_event_rate_pct,99.88
xhci_sched,cell_area_um2,1.4057e+06
xhci_sched,core_area_um2,3.53739e+06
xhci_sched,die_area_um2,3.65406e+06
xhci_sched,excepted_endpoints,4034
xhci_sched,exceptions,16
xhci_sched,hold_slack_ns,0.035759
xhci_sched,max_delays_ns,7.8
xhci_sched,period_ns,7.8
xhci_sched,power_mw,80.9634
xhci_sched,setup_slack_ns,0.116464
xhci_sched,synth_cells,120600
xhci_sched,timed_endpoints,42829
xhci_sched,wire_length_um,7.35956e+06
xhci_sched_eco,bench_burst_rate_pct,100
xhci_sched_eco,bench_cycles,18529
xhci_sched_eco,bench_erdy_latency_cycles,8
xhci_sched_eco,bench_event_rate_pct,99.95
xhci_sched_eco,bench_mixed_burst_rate_pct,100
xhci_sched_eco,bench_mixed_event_rate_pct,99.95
xhci_sched_eco,bench_rotation_burst_rate_pct,100
xhci_sched_eco,bench_rotation_event_rate_pct,100.04
xhci_sched_eco,cell_area_um2,1.40772e+06
xhci_sched_eco,core_area_um2,3.53739e+06
xhci_sched_eco,die_area_um2,3.65406e+06
xhci_sched_eco,eco_changed_pct,0.154268
xhci_sched_eco,excepted_endpoints,4034
xhci_sched_eco,exceptions,16
xhci_sched_eco,hold_slack_ns,0.030165
xhci_sched_eco,max_delays_ns,7.5
xhci_sched_eco,period_ns,7.5
xhci_sched_eco,power_mw,84.1759
xhci_sched_eco,setup_slack_ns,0.100667
xhci_sched_eco,synth_cells,120600
xhci_sched_eco,timed_endpoints,42829
xhci_sched_eco,wire_length_um,7.36073e+06
xhci_sched_pause,bench_burst_rate_pct,100
xhci_sched_pause,bench_cycles,18529
xhci_sched_pause,bench_erdy_latency_cycles,8
xhci_sched_pause,bench_event_rate_pct,99.95
xhci_sched_pause,bench_mixed_burst_rate_pct,100
xhci_sched_pause,bench_mixed_event_rate_pct,99.95
xhci_sched_pause,bench_rotation_burst_rate_pct,100
xhci_sched_pause,bench_rotation_event_rate_pct,100.04
xhci_sched_pause,cell_area_um2,1.40944e+06
xhci_sched_pause,core_area_um2,3.53739e+06
xhci_sched_pause,die_area_um2,3.65406e+06
xhci_sched_pause,eco_changed_pct,0.159187
xhci_sched_pause,excepted_endpoints,4042
xhci_sched_pause,exceptions,16
xhci_sched_pause,hold_slack_ns,0.033774
xhci_sched_pause,max_delays_ns,7.5
xhci_sched_pause,period_ns,7.5
xhci_sched_pause,power_mw,84.2184
xhci_sched_pause,setup_slack_ns,0.017206
xhci_sched_pause,synth_cells,120827
xhci_sched_pause,timed_endpoints,42853
xhci_sched_pause,wire_length_um,7.37354e+06
