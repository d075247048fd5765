#!/bin/sh
# Buffers' self-test length over a grid of band clock phases against clk_core.
# Usage: phase_sweep.sh [STEPS] [JOBS], after run.sh has built the bench.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK:-$root/build/chip_bist}
steps=${1:-28}
jobs=${2:-4}
bench=$work/obj/sqm_chip_bist_tb
[ -x "$bench" ] || { echo "FAIL phase sweep: no bench at $bench, run run.sh first"; exit 1; }

# GRID
# Phases step through one band period, 48.875 ns, for each band.
awk -v n="$steps" 'BEGIN { for (i = 0; i < n; i++) for (j = 0; j < n; j++) printf "%.4f %.4f\n", 48.875 * i / n, 48.875 * j / n }' \
  > "$work/phase_grid.txt"
xargs -P "$jobs" -n 2 sh -c '
  out=$("$0" +l1_phase_ns=$1 +l2_phase_ns=$2 2>&1)
  cycles=$(echo "$out" | sed -n "s/^FIGURE buffers_cycles //p")
  if echo "$out" | grep -q "^BENCH PASS$" && [ -n "$cycles" ]; then echo "$1 $2 $cycles"; else echo "$1 $2 FAIL"; fi
' "$bench" < "$work/phase_grid.txt" > "$work/phase_sweep.txt"

# RANGE
runs=$(wc -l < "$work/phase_sweep.txt")
if grep -q FAIL "$work/phase_sweep.txt" || [ "$runs" -ne $((steps * steps)) ]; then
  echo "FAIL phase sweep: $(grep -c FAIL "$work/phase_sweep.txt") failed runs of $runs (see $work/phase_sweep.txt)"
  exit 1
fi
sort -n -k3 "$work/phase_sweep.txt" | awk -v runs="$runs" '
  NR == 1 { least = $3 } { most = $3; count[$3]++ }
  END { printf "PASS phase sweep: %d runs, buffers_cycles %d to %d\n", runs, least, most
        for (c = least; c <= most; c++) printf "  %d: %d runs\n", c, count[c] }'
