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
# Each run with its plusargs, its name first.
python3 - "$work/runs.txt" <<'EOF'
import json, sys
runs = json.load(open("designs/sqm_chip.json"))["bench"]["plusargs"]
open(sys.argv[1], "w").write("".join(f"{plusargs.split()[0].split('=')[1]} {plusargs}\n" for plusargs in runs))
EOF
tests=$(cut -d " " -f 1 "$work/runs.txt")

# RUNS
# The SRAM tops are the project's, which take the memory faults that a run's
# plusargs name. Arguments are passed to every run as plusargs.
xargs -P 4 -L 1 sh -c '
  kit=$1 work=$2 extra=$3 name=$4
  shift 4
  $SIMULATE_RTL sqm_tb +define+FUNCTIONAL --timescale 1ns/1ps \
    -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    -v "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    tb/sram/sqm_sram_fault.sv tb/sram/RM_IHPSG13_1P_256x64_c2_bm_bist.sv tb/sram/RM_IHPSG13_1P_64x64_c2_bm_bist.sv \
    tb/sram/RM_IHPSG13_2P_256x32_c2_bm_bist.sv \
    -f "$work/files.f" "$@" $extra > "$work/$name.log" 2>&1 || true' sh "$kit" "$work" "$*" < "$work/runs.txt"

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
