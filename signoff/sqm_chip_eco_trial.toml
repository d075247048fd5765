include = ["signoff/sqm_chip.limits.toml", "signoff/sqm_chip_common.toml"]
name = "sqm_chip_eco_trial"
design = "build/eco_trial/sqm_chip.json"

[vars]
engine_build = "build/sqm_engine"

# The trial's RTL is the chip's with the patch in eco/trial, and its
# synthesized netlist is the reference of the equivalence proof.
[files]
synth = "build/eco_trial/synth.v"
def = "build/eco_trial/final.def"
gds = "build/eco_trial/final.gds"

[frozen]
start = "build/sqm_chip/final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change: the new gate is a spare cell of the release, so no cell is added, moved or resized"
