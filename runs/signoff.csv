name,figure,value
denmark_rtr,bench_idle_end_ns,2485
denmark_rtr,bench_idle_start_ns,35
denmark_rtr,bench_inj_head_latency_cycles,8
denmark_rtr,bench_link_head_latency_cycles,6
denmark_rtr,bench_port_flits_per_kcycle,1000
denmark_rtr,synth_cells,130046
