name,figure,value
cqe_slice,bench_completions_per_cycle,2
cqe_slice,bench_latency_cycles,12
cqe_slice,cell_area_um2,3864.33
cqe_slice,core_area_um2,14138.2
cqe_slice,die_area_um2,14688
cqe_slice,excepted_endpoints,0
cqe_slice,exceptions,2
cqe_slice,hold_slack_ns,0.004299
cqe_slice,period_ns,0.941
cqe_slice,power_mw,63.1512
cqe_slice,setup_slack_ns,-0.094333
cqe_slice,synth_cells,23078
cqe_slice,timed_endpoints,19774
cqe_slice,wire_length_um,295223
