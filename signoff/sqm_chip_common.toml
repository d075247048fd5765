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

# The chip's layout reads the pad ring's and the bond pads' LEFs beside the
# kit's technology and cell LEFs, which are listed first as the kit's own.
[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]

[[mode]]
name = "func"
sdc = ["constraints/sqm_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sqm_chip_shift.sdc"]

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

[[macro]]
name = "sqm_engine"
lef = "$engine_build/sqm_engine.lef"
gds = "$engine_build/final.gds"
lib = { slow = "$engine_build/sqm_engine_slow.lib", typical = "$engine_build/sqm_engine_typ.lib", fast = "$engine_build/sqm_engine_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chain wiring are put in after placement, and the scan outputs are tied low in the RTL"

[[timing.port]]
name = "alarm"
modes = ["func"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["l1_data*", "l2_data*", "spi_cs_n", "spi_mosi", "scan_in*", "scan_en", "rst_n"]
modes = ["shift"]
input_ns = [18.0, 22.0]

[[timing.port]]
name = ["spi_miso", "alarm", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

[[crossing]]
scheme = "other"
from = ["rst_n", "u_reset_control.spi_enable_q"]
to = ["u_spi_slave.*"]
modes = ["func"]
reason = "rst_n releases the SPI frame logic and command registers while spi_sclk is stopped (the host keeps spi_cs_n high for 100 ns after rst_n rises), and spi_enable_q rising only asserts the frame reset, which spi_cs_n then releases, timed against spi_sclk"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_register_file.l1_reset_q", "u_register_file.l2_reset_q", "u_buffer_mbist.hold_q"]
modes = ["func"]
reason = "pin and band soft resets, and the buffers' self-test holding a band in reset, assert at once and are released through the reset synchronizer of their domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode takes every reset from rst_n through the bypass muxes, and rst_n changes within 2 ns of a falling edge of clk_core like every other tester input, so the shift constraints time its release against clk_core, as recovery at the next rising edge and removal at the one before"

[[crossing]]
scheme = "synchroniser"
from = ["epoch", "spi_cs_n"]
reason = "outside pins, with epoch synchronized separately into L1, L2 and the core and spi_cs_n into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_l1_front_end.word_pointer_q", "u_l2_front_end.word_pointer_q"]
reason = "Gray-coded word pointers, one bit changes per word written"

[[crossing]]
scheme = "synchroniser"
from = ["u_l1_front_end.ready_q", "u_l2_front_end.ready_q", "u_l1_front_end.stamp_toggle_q", "u_l2_front_end.stamp_toggle_q"]
reason = "band ready levels and epoch stamp toggles"

[[crossing]]
scheme = "synchroniser"
from = ["u_spi_slave.write_toggle_q", "u_spi_slave.read_toggle_q", "u_spi_slave.late_toggle_q", "u_host_bridge.answer_toggle_q"]
reason = "host command and answer toggles"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer_mbist.fill_request_q", "u_buffer_mbist.fill_invert_q", "u_l1_front_end.fill_done_q", "u_l2_front_end.fill_done_q"]
reason = "the fill pass's four-phase handshake, each level through its own two-flop synchronizer; fill_invert changes only in the core cycle in which fill_request rises and the band's reset is released, and holds until the band is in reset again, so both levels have settled when the band's reset synchronizer lets the front end read them"

[[crossing]]
scheme = "qualified"
from = ["u_l1_front_end.stamp_q", "u_l2_front_end.stamp_q"]
reason = "epoch stamps are stable from a band cycle before their toggle flips, and the core copies them under a clock gate that the synchronized toggle enables"

[[crossing]]
scheme = "qualified"
from = ["u_spi_slave.command_address_q", "u_spi_slave.write_data_q"]
reason = "command address and write data are held until the next toggle, and the core takes them under a clock gate that the synchronized toggle enables"

[[crossing]]
scheme = "qualified"
from = ["u_host_bridge.answer_q"]
reason = "the read answer is held from before its toggle flips until the next read, and the SPI side loads it only when the synchronized toggle shows it ready"

[[timing.macro_pin]]
name = ["u_pad_spi_miso*/pad", "u_pad_alarm*/pad", "u_pad_scan_out*/pad"]
reason = "the outside pins of the output pads drive the board's 10 pF, beyond their Liberty limits but inside their delay tables"

[decks]
# The kit's whole deck, its extra rules (the Activ and GatPoly filler rules
# among them) included, in release runs too.
extra_rules = true
