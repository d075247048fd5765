#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK:-$root/build/engine_rtl/bench}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"
cd "$root"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  -f tests/unit/engine/files.f tests/unit/engine/sg13g2_slgcp_1.sv \
  -v "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  -v "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  -v "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  --top-module sqm_engine_tb -Mdir "$work/obj" -j 4 -o sqm_engine_tb > "$work/build.log" 2>&1

status=0
for args in "+seed=1 +turn=0" "+seed=2 +turn=1" "+seed=3 +turn=0 +correlated" "+seed=4 +turn=1 +correlated" "+seed=5 +turn=1 +saturate"; do
  name=$(echo "$args" | tr -d '+' | tr ' =' '_-')
  "$work/obj/sqm_engine_tb" $args > "$work/$name.log" 2>&1 || true
  if grep -q "^BENCH PASS$" "$work/$name.log" && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$work/$name.log"; then
    echo "PASS $args"
  else
    echo "FAIL $args (see $work/$name.log)"
    status=1
  fi
done
exit $status
