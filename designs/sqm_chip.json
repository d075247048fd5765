{
  "top": "sqm_chip",
  "files": [
    "rtl/sqm_pkg.sv",
    "rtl/sqm_band_status.sv",
    "rtl/sqm_bist_control.sv",
    "rtl/sqm_buffer_mbist.sv",
    "rtl/sqm_chip.sv",
    "rtl/sqm_clock_gate.sv",
    "rtl/sqm_clock_mux.sv",
    "rtl/sqm_engine.sv",
    "rtl/sqm_engine_band.sv",
    "rtl/sqm_engine_control.sv",
    "rtl/sqm_engine_drain.sv",
    "rtl/sqm_engine_host.sv",
    "rtl/sqm_engine_lane.sv",
    "rtl/sqm_engine_lanes.sv",
    "rtl/sqm_engine_state.sv",
    "rtl/sqm_engine_wipe.sv",
    "rtl/sqm_front_end.sv",
    "rtl/sqm_host_bridge.sv",
    "rtl/sqm_host_port.sv",
    "rtl/sqm_march.sv",
    "rtl/sqm_mbist.sv",
    "rtl/sqm_offset.sv",
    "rtl/sqm_pad_in.sv",
    "rtl/sqm_pad_out.sv",
    "rtl/sqm_peak_monitor.sv",
    "rtl/sqm_read_arbiter.sv",
    "rtl/sqm_register_file.sv",
    "rtl/sqm_reset_control.sv",
    "rtl/sqm_reset_sync.sv",
    "rtl/sqm_scan_link.sv",
    "rtl/sqm_scheduler.sv",
    "rtl/sqm_spi_slave.sv",
    "rtl/sqm_sram_256x64.sv",
    "rtl/sqm_sram_2p_256x32.sv",
    "rtl/sqm_sram_64x64.sv",
    "rtl/sqm_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 6.982, "target_ns": 6.982},
    {"port": "l1_clk", "period_ns": 48.875, "target_ns": 48.875},
    {"port": "l2_clk", "period_ns": 48.875, "target_ns": 48.875},
    {"port": "spi_sclk", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "sqm_tb",
    "files": ["tb/sqm_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=spi",
      "+test=peaks",
      "+test=epoch_phase",
      "+test=late_l2 +sram_fault=data_pin:6:B:26:1",
      "+test=overrun",
      "+test=reseed +sram_fault=stuck:2:40:54:1,stuck:3:150:22:1,stuck:4:170:62:1",
      "+test=reset_core +sram_fault=stuck:0:200:42:1,coupling:1:201:12:1:180:21",
      "+test=reset_bands",
      "+test=reset_pin",
      "+test=saturation",
      "+test=bist"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sqm_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "sqm_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/sqm_chip/setup.tcl", "sdc": ["constraints/sqm_chip_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
