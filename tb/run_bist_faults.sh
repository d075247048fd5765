#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
work=${WORK:-$root/build/bist_faults}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
io=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$work"
cd "$root"

if [ -z "$SIMULATE_RTL" ]; then
  echo "FAIL: SIMULATE_RTL must give the simulator command"
  exit 1
fi

# FILE LIST
python3 - "$work/files.f" <<'PY'
import json, sys
design = json.load(open("designs/sqm_chip.json"))
open(sys.argv[1], "w").write("\n".join(design["files"] + ["tb/sqm_bist_faults_tb.sv"]) + "\n")
PY
faults=$(python3 -c '
words = [l.split()[0] for l in open("tests/cases/bist_faults.hex") if l.strip() and not l.startswith("//")]
runs, index, total = int(words[0], 16), 1, 0
for _ in range(runs):
    kind, count = int(words[index], 16) & 0xFF, int(words[index], 16) >> 8 & 0xFF
    total += count
    index += 1 + count + (6 if kind == 0 else 2)
print(total)')

# The SRAM tops are the project's, as in the sign-off bench, around the kit's
# cores. With no +sram_fault they only pass the pins through, and the faults
# here are put into the cores' arrays and pins.
simulate() {
  $SIMULATE_RTL sqm_bist_faults_tb +define+FUNCTIONAL --timescale 1ns/1ps \
    -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" -v "$io/sg13g2_io.v" \
    -v "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" -v "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    tb/sram/sqm_sram_fault.sv tb/sram/RM_IHPSG13_1P_256x64_c2_bm_bist.sv tb/sram/RM_IHPSG13_1P_64x64_c2_bm_bist.sv \
    tb/sram/RM_IHPSG13_2P_256x32_c2_bm_bist.sv -f "$work/files.f" "$@"
}

# FAULTS INJECTED
simulate > "$work/faults.log" 2>&1 || true
sed -n '/^run  *m  *fault/,/results, /p' "$work/faults.log"
grep "core cycles" "$work/faults.log" || true
status=0
if grep -q "^BENCH PASS$" "$work/faults.log" && ! grep -q "BENCH FAIL" "$work/faults.log"; then
  echo "PASS every injected fault reported with its memory, address, bit, port and pass"
else
  echo "FAIL see $work/faults.log"
  grep -m 3 "BENCH FAIL\|rror" "$work/faults.log" || true
  status=1
fi

# NO FAULTS INJECTED
# The same bench must then find each of the faulted memories reported wrong, and only those.
simulate +no_inject > "$work/no_inject.log" 2>&1 || true
wrong=$(sed -n 's/^[0-9]* results, \([0-9]*\) wrong$/\1/p' "$work/no_inject.log")
if [ "$wrong" = "$faults" ] && ! grep -q "^BENCH PASS$" "$work/no_inject.log"; then
  echo "PASS without injection the bench fails all $faults faulted memories"
else
  echo "FAIL without injection the bench reported ${wrong:-no} wrong results of $faults faulted memories (see $work/no_inject.log)"
  status=1
fi
exit $status
