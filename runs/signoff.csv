name,figure,value
floe_gso,bench_after_refill_vertices_binned_per_cycle,1
floe_gso,bench_after_refill_vertices_written_per_cycle,1
floe_gso,bench_first_vertex_cycles,10
floe_gso,bench_refill_vertices_binned_per_cycle,0.052631
floe_gso,bench_refill_vertices_written_per_cycle,1
floe_gso,bench_vertices_binned_per_cycle,1
floe_gso,bench_vertices_written_per_cycle,1
floe_gso,cell_area_um2,15992
floe_gso,core_area_um2,38631.2
floe_gso,die_area_um2,40394.8
floe_gso,excepted_endpoints,31
floe_gso,exceptions,7
floe_gso,hold_slack_ns,0.005375
floe_gso,max_delays_ns,0.9434
floe_gso,period_ns,0.9434
floe_gso,power_mw,134.345
floe_gso,setup_slack_ns,0.000352
floe_gso,synth_cells,110910
floe_gso,timed_endpoints,68857
floe_gso,wire_length_um,954155
