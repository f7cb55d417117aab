# Floe-GSO release 1.1 sign-off: the corrected-error interrupt ECO
include = ["signoff/floe_gso.limits.toml", "signoff/floe_gso.common.toml"]
name = "floe_gso-corrected-irq"
design = "eco/corrected_irq/design.json"
patience = 4

[files]
synth = "build/eco/corrected_irq/synth/floe_gso.v"
odb = "build/eco/corrected_irq/final.odb"
gds = "build/eco/corrected_irq/final.gds"
