#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK:-$root/build/chip_bist}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"
cd "$root"

# FILE LIST
python3 - "$work/files.f" <<'PY'
import json, sys
design = json.load(open("designs/sqm_chip.json"))
open(sys.argv[1], "w").write("\n".join(design["files"]) + "\n")
PY

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL --timescale 1ns/1ps \
  -f "$work/files.f" tests/unit/chip_bist/sqm_chip_bist_tb.sv \
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  -v "$kit/sg13g2_io/verilog/sg13g2_io.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  --top-module sqm_chip_bist_tb -Mdir "$work/obj" -j 4 -o sqm_chip_bist_tb > "$work/build.log" 2>&1

"$work/obj/sqm_chip_bist_tb" > "$work/run.log" 2>&1 || true
grep "FIGURE" "$work/run.log" || true
if grep -q "^BENCH PASS$" "$work/run.log" && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$work/run.log"; then
  echo "PASS chip_bist"
else
  echo "FAIL chip_bist (see $work/run.log)"
  exit 1
fi
