include = "signoff/sqm_engine.limits.toml"
design = "designs/sqm_engine.json"

[files]
synth = "build/sqm_engine/synth.v"
def = "build/sqm_engine/final.def"
gds = "build/sqm_engine/final.gds"

# The chip's bench, in which the engine is tested, needs the pads and the sample buffers too.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/sqm_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sqm_engine_shift.sdc"]

# The SRAM models are the kit's behavioural cores behind the project's tops,
# which put in the memory faults that a run's +sram_fault names.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = [
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
  "tb/sram/RM_IHPSG13_2P_256x32_c2_bm_bist.sv",
  "tb/sram/sqm_sram_fault.sv",
]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = [
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
  "tb/sram/RM_IHPSG13_1P_256x64_c2_bm_bist.sv",
  "tb/sram/sqm_sram_fault.sv",
]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = [
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
  "tb/sram/RM_IHPSG13_1P_64x64_c2_bm_bist.sv",
  "tb/sram/sqm_sram_fault.sv",
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chain wiring are put in after placement, and the scan outputs are tied low in the RTL"

[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 50

[decks]
# The kit's whole deck, its extra rules (the Activ and GatPoly filler rules
# among them) included, in release runs too.
extra_rules = true

# FAULTS
# The fault bench (make build/checks/bist_faults.log) puts faults into the
# SRAM models' cores and reads each memory's result over SPI. These changes
# alter only what a failing memory reports; each is a mutant that the
# sign-off command's mutant check drew in run r19, and that its bench misses
# without the memory faults of its reset_core and reseed runs.
[[fault]]
name = "mbist_bit5_low"
patch = "tests/faults/mbist_bit5_low.patch"
command = "make build/checks/bist_faults.log"
says = "fail address 150 bit 10 port 0 pass 2"

[[fault]]
name = "mbist_bit_cleared"
patch = "tests/faults/mbist_bit_cleared.patch"
command = "make build/checks/bist_faults.log"
says = "42 results, 16 wrong"

[[fault]]
name = "march_low_bit0_high"
patch = "tests/faults/march_low_bit0_high.patch"
command = "make build/checks/bist_faults.log"
says = "fail address 77 bit 41 port 0 pass 2"

[[fault]]
name = "march_low_bit1_low"
patch = "tests/faults/march_low_bit1_low.patch"
command = "make build/checks/bist_faults.log"
says = "fail address 99 bit 28 port 0 pass 2"

[[fault]]
name = "march_pass4_up"
patch = "tests/faults/march_pass4_up.patch"
command = "make build/checks/bist_faults.log"
says = "fail address 19 bit 44 port 0 pass 9"
