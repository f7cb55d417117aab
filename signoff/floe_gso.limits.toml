# Floe-GSO: the specification's limits for the flat block
kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 6.0, fakeregfile_128x64 = 2.0 }

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# Clocks by mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.9434
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk_ctrl"]
modes = ["func"]
period_ns = 1.8868
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk_fabric"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# Port budgets by interface, functional mode
[[timing.port]]
name = ["vtx_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["setup_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["tile_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["fabric_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Port budgets, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# Drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput and latency from the testbench's workload and latency runs
[[goal]]
figure = "bench_vertices_written_per_cycle"
min = 1.0

[[goal]]
figure = "bench_vertices_binned_per_cycle"
min = 1.0

[[goal]]
figure = "bench_first_vertex_cycles"
max = 11

# Outline fixed at RTL freeze: core 248.40 x 155.52 um (52% utilization at
# 1.6:1 for the frozen netlist and the eight macros) with 2.16 um margins
[[goal]]
figure = "die_area_um2"
max = 40395
