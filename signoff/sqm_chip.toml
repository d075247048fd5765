include = ["signoff/sqm_chip.limits.toml", "signoff/sqm_chip_common.toml"]
design = "designs/sqm_chip.json"

[vars]
engine_build = "build/sqm_engine"

[files]
synth = "build/sqm_chip/synth.v"
def = "build/sqm_chip/final.def"
gds = "build/sqm_chip/final.gds"

# FAULTS
# The SRAM pin rules that run beside the testbench (make build/checks/sram_rules.log)
# catch these changes, which no chip pin shows. Each is a mutant that the
# sign-off command's mutant check drew and the testbench missed.
[[fault]]
name = "state_read_on_write"
patch = "tests/faults/state_read_on_write.patch"
command = "make build/checks/sram_rules.log"
says = "a_no_write_through"

[[fault]]
name = "monitor_both_engines"
patch = "tests/faults/monitor_both_engines.patch"
command = "make build/checks/sram_rules.log"
says = "a_snapshot_read_used"

[[fault]]
name = "snapshot_always_enabled"
patch = "tests/faults/snapshot_always_enabled.patch"
command = "make build/checks/sram_rules.log"
says = "a_snapshot_read_used"

# The fault bench (make build/checks/bist_faults.log), with faults in the
# SRAM models' cores, catches this mutant of run r19, which the sign-off
# bench misses without the buffer fault of its late_l2 run: the buffers'
# March does not stop on a mismatch (planted in every March sequencer).
[[fault]]
name = "march_no_stop_on_fail"
patch = "tests/faults/march_no_stop_on_fail.patch"
command = "make build/checks/bist_faults.log"
says = "42 results, 30 wrong"
