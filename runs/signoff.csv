name,figure,value
denmark_rtr,bench_idle_end_ns,2485
denmark_rtr,bench_idle_start_ns,35
denmark_rtr,bench_inj_head_latency_cycles,8
denmark_rtr,bench_link_head_latency_cycles,6
denmark_rtr,bench_port_flits_per_kcycle,1000
denmark_rtr,cell_area_um2,20088.2
denmark_rtr,core_area_um2,50463.1
denmark_rtr,die_area_um2,52422.7
denmark_rtr,excepted_endpoints,0
denmark_rtr,exceptions,4
denmark_rtr,hold_slack_ns,0.005746
denmark_rtr,period_ns,0.98
denmark_rtr,power_mw,125.523
denmark_rtr,setup_slack_ns,-0.052695
denmark_rtr,synth_cells,130046
denmark_rtr,timed_endpoints,71260
denmark_rtr,wire_length_um,1.1721e+06
