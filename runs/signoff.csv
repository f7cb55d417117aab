name,figure,value
floe_gso,bench_after_refill_vertices_binned_per_cycle,1
floe_gso,bench_after_refill_vertices_written_per_cycle,1
floe_gso,bench_first_vertex_cycles,10
floe_gso,bench_refill_vertices_binned_per_cycle,0.052631
floe_gso,bench_refill_vertices_written_per_cycle,1
floe_gso,bench_vertices_binned_per_cycle,1
floe_gso,bench_vertices_written_per_cycle,1
floe_gso,cell_area_um2,15717.6
floe_gso,core_area_um2,38631.2
floe_gso,die_area_um2,40394.8
floe_gso,excepted_endpoints,29
floe_gso,exceptions,7
floe_gso,hold_slack_ns,0.005493
floe_gso,max_delays_ns,0.9434
floe_gso,period_ns,0.9434
floe_gso,power_mw,133.48
floe_gso,setup_slack_ns,0.005557
floe_gso,synth_cells,108245
floe_gso,timed_endpoints,68490
floe_gso,wire_length_um,934987
floe_gso-corrected-irq,bench_after_refill_vertices_binned_per_cycle,1
floe_gso-corrected-irq,bench_after_refill_vertices_written_per_cycle,1
floe_gso-corrected-irq,bench_first_vertex_cycles,10
floe_gso-corrected-irq,bench_refill_vertices_binned_per_cycle,0.052631
floe_gso-corrected-irq,bench_refill_vertices_written_per_cycle,1
floe_gso-corrected-irq,bench_vertices_binned_per_cycle,1
floe_gso-corrected-irq,bench_vertices_written_per_cycle,1
floe_gso-corrected-irq,cell_area_um2,15743.4
floe_gso-corrected-irq,core_area_um2,38631.2
floe_gso-corrected-irq,die_area_um2,40394.8
floe_gso-corrected-irq,excepted_endpoints,29
floe_gso-corrected-irq,exceptions,7
floe_gso-corrected-irq,hold_slack_ns,0.00552
floe_gso-corrected-irq,max_delays_ns,0.9434
floe_gso-corrected-irq,period_ns,0.9434
floe_gso-corrected-irq,power_mw,133.5
floe_gso-corrected-irq,setup_slack_ns,0.002232
floe_gso-corrected-irq,synth_cells,108876
floe_gso-corrected-irq,timed_endpoints,68562
floe_gso-corrected-irq,wire_length_um,935936
