name,figure,value
cqe_slice,bench_completions_per_cycle,2
cqe_slice,bench_latency_cycles,12
cqe_slice,cell_area_um2,3907.98
cqe_slice,core_area_um2,14138.2
cqe_slice,die_area_um2,14688
cqe_slice,excepted_endpoints,0
cqe_slice,exceptions,2
cqe_slice,hold_slack_ns,0.001866
cqe_slice,period_ns,0.941
cqe_slice,power_mw,64.0348
cqe_slice,setup_slack_ns,0.008553
cqe_slice,synth_cells,22244
cqe_slice,timed_endpoints,20830
cqe_slice,wire_length_um,273334
moire_cqe,bench_completions_per_cycle,2
moire_cqe,bench_latency_cycles,12
moire_cqe,cell_area_um2,10534.3
moire_cqe,core_area_um2,173848
moire_cqe,die_area_um2,174376
moire_cqe,excepted_endpoints,448
moire_cqe,exceptions,20
moire_cqe,hold_slack_ns,0.008648
moire_cqe,max_delays_ns,14.941
moire_cqe,period_ns,0.941
moire_cqe,power_mw,524.111
moire_cqe,setup_slack_ns,0.00979
moire_cqe,synth_cells,49093
moire_cqe,timed_endpoints,68266
moire_cqe,wire_length_um,1.23935e+06
moire_cqe_revb,bench_completions_per_cycle,2
moire_cqe_revb,bench_latency_cycles,12
moire_cqe_revb,cell_area_um2,10566.1
moire_cqe_revb,core_area_um2,173848
moire_cqe_revb,die_area_um2,174376
moire_cqe_revb,excepted_endpoints,448
moire_cqe_revb,exceptions,20
moire_cqe_revb,hold_slack_ns,0.008779
moire_cqe_revb,max_delays_ns,14.941
moire_cqe_revb,period_ns,0.941
moire_cqe_revb,power_mw,524.175
moire_cqe_revb,revb_instances,538
moire_cqe_revb,setup_slack_ns,0.001256
moire_cqe_revb,synth_cells,49093
moire_cqe_revb,timed_endpoints,68266
moire_cqe_revb,wire_length_um,1.2406e+06
