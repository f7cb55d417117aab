# Floe-GSO release 1.1 sign-off: the corrected-error interrupt ECO
include = ["signoff/floe_gso.limits.toml", "signoff/floe_gso.common.toml"]
name = "floe_gso-corrected-irq"
design = "eco/corrected_irq/design.json"
patience = 4

[vars]
start = "build/flow"
eco = "build/eco/corrected_irq"

[files]
synth = "$eco/synth/floe_gso.v"
odb = "$eco/flow/final.odb"
gds = "$eco/flow/final.gds"

# Release 1.0's final database, of which the ECO may change only its own cells
[frozen]
start = "$start/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the corrected-error interrupt is an all-layer ECO on release 1.0's routed database; the 18 new flip-flops join clk_ctrl leaves, the only change to the clock tree"
except = ["u_reg_block.corrected_sampled*", "u_reg_block.irq_status[2]*", "u_reg_block.irq_enable[2]*"]

# Targets of the ECO, from its plan (runs/eco-corrected-irq.rst)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 259

[[goal]]
figure = "nets_rerouted"
max = 618
