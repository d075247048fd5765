#!/bin/sh
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK:-$root/build/engine_bist/bench}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"
cd "$root"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  rtl/sqm_pkg.sv rtl/sqm_clock_gate.sv rtl/sqm_reset_sync.sv rtl/sqm_march.sv rtl/sqm_mbist.sv \
  rtl/sqm_sram_256x64.sv rtl/sqm_sram_64x64.sv rtl/sqm_engine_wipe.sv rtl/sqm_engine_lane.sv \
  rtl/sqm_engine_lanes.sv rtl/sqm_engine_band.sv rtl/sqm_engine_state.sv rtl/sqm_engine_drain.sv \
  rtl/sqm_engine_host.sv rtl/sqm_engine_control.sv rtl/sqm_engine.sv \
  tests/unit/engine/sg13g2_slgcp_1.sv tests/unit/engine_bist/sg13g2_mux2_2.sv \
  tests/unit/engine_bist/sqm_engine_bist_tb.sv \
  -v "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  -v "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  -v "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  --top-module sqm_engine_bist_tb -Mdir "$work/obj" -j 4 -o sqm_engine_bist_tb > "$work/build.log" 2>&1 \
  || { echo "FAIL build (see $work/build.log)"; exit 1; }

"$work/obj/sqm_engine_bist_tb" > "$work/run.log" 2>&1
if grep -q "^BENCH PASS$" "$work/run.log" && ! grep -q "BENCH FAIL\|^ERROR\|%Error\|Assertion failed" "$work/run.log"; then
  echo "PASS $(grep '^run length' "$work/run.log")"
  echo "1 passed, 0 failed"
else
  echo "FAIL (see $work/run.log)"
  echo "0 passed, 1 failed"
  exit 1
fi
