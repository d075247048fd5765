#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
work=${WORK:-$root/build/sram_rules}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"
cd "$root"

if [ -z "$SIMULATE_RTL" ]; then
  echo "FAIL: SIMULATE_RTL must give the simulator command"
  exit 1
fi

# FILE LIST
python3 - "$work/files.f" <<'EOF'
import json, sys
design = json.load(open("designs/sqm_chip.json"))
files = design["files"] + design["bench"]["files"] + ["tb/sqm_sram_rules.sv"]
open(sys.argv[1], "w").write("\n".join(files) + "\n")
EOF
tests=$(python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("designs/sqm_chip.json"))["bench"]["plusargs"]))')

# RUNS
# Arguments are passed to every run as plusargs.
for test in $tests; do echo "$test"; done | xargs -P 4 -I{} sh -c '
  $SIMULATE_RTL sqm_tb +define+FUNCTIONAL --timescale 1ns/1ps \
    -v "$0/sg13g2_stdcell/verilog/sg13g2_udp.v" -v "$0/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    -v "$0/sg13g2_io/verilog/sg13g2_io.v" \
    -v "$0/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    -v "$0/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    -v "$0/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    -v "$0/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    -v "$0/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    -f "$1/files.f" +test={} $2 > "$1/{}.log" 2>&1 || true' "$kit" "$work" "$*"

# VERDICT
passed=0
failed=0
for test in $tests; do
  if grep -q "^BENCH PASS$" "$work/$test.log" && ! grep -q "BENCH FAIL" "$work/$test.log"; then
    echo "PASS $test"
    passed=$((passed + 1))
  else
    echo "FAIL $test (see $work/$test.log)"
    grep -m 1 "BENCH FAIL" "$work/$test.log" || true
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
