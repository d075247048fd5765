include = ["signoff/sqm_chip.limits.toml", "signoff/sqm_chip_common.toml"]
design = "designs/sqm_chip.json"

[vars]
engine_build = "build/sqm_engine"

[files]
synth = "build/sqm_chip/synth.v"
def = "build/sqm_chip/final.def"
gds = "build/sqm_chip/final.gds"
