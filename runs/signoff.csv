name,figure,value
are_port,bench_adder_lanes,4
are_port,bench_adds_per_cycle,24.012
are_port,bench_completing_latency_cycles,12
are_port,bench_cycles,2504
are_port,bench_mbist_cycles,2635
are_port,bench_steady_end_ns,2600.9
are_port,bench_steady_start_ns,383.3
are_port,cell_area_um2,6983.48
are_port,core_area_um2,13943.6
are_port,die_area_um2,14488.9
are_port,excepted_endpoints,0
are_port,exceptions,2
are_port,hold_slack_ns,0.00719
are_port,period_ns,1.111
are_port,power_mw,30.0058
are_port,setup_slack_ns,0.004429
are_port,synth_cells,40930
are_port,timed_endpoints,37230
are_port,wire_length_um,347671
