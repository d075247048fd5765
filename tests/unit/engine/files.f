+define+FUNCTIONAL
rtl/sqm_pkg.sv
rtl/sqm_clock_gate.sv
rtl/sqm_reset_sync.sv
rtl/sqm_sram_256x64.sv
rtl/sqm_sram_64x64.sv
rtl/sqm_march.sv
rtl/sqm_mbist.sv
rtl/sqm_engine_wipe.sv
rtl/sqm_engine_lane.sv
rtl/sqm_engine_lanes.sv
rtl/sqm_engine_band.sv
rtl/sqm_engine_state.sv
rtl/sqm_engine_drain.sv
rtl/sqm_engine_host.sv
rtl/sqm_engine_control.sv
rtl/sqm_engine.sv
tests/unit/engine_bist/sg13g2_mux2_2.sv
tests/unit/engine/sqm_engine_tb.sv
