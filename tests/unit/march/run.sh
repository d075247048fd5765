#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK:-$root/build/march_rtl/bench}
mkdir -p "$work"
cd "$root"

status=0
for latency in 3 2; do
  for bits in 64 32; do
    name=latency${latency}_bits${bits}
    verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
      -GREAD_LATENCY=$latency -GDATA_BITS=$bits \
      rtl/sqm_march.sv tests/unit/march/sqm_march_tb.sv \
      --top-module sqm_march_tb -Mdir "$work/obj_$name" -j 4 -o sqm_march_tb > "$work/build_$name.log" 2>&1 \
      || { echo "FAIL $name: build (see $work/build_$name.log)"; status=1; continue; }
    "$work/obj_$name/sqm_march_tb" > "$work/$name.log" 2>&1 || true
    if grep -q "^[0-9]* passed, 0 failed$" "$work/$name.log" && ! grep -q "^FAIL\|%Error\|Assertion failed" "$work/$name.log"; then
      echo "PASS $name: $(grep 'passed, 0 failed' "$work/$name.log")"
    else
      echo "FAIL $name (see $work/$name.log)"
      status=1
    fi
  done
done
exit $status
