# Floe-GSO sign-off configuration
include = ["signoff/floe_gso.limits.toml", "signoff/floe_gso.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/floe_gso.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

