#!/bin/sh
# Runs each project check on its small cases: the good ones must pass, and
# each bad one must fail with its own message.
root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases/checks
work=${WORK:-$root/build/checks/cases}
python=${PYTHON_EXE:-python3}
mkdir -p "$work"
cd "$root" || exit 1

if [ -z "$SIMULATE_GATES" ] || [ -z "$SIMULATE_RTL" ]; then
  echo "FAIL: SIMULATE_GATES and SIMULATE_RTL must give the simulator commands"
  exit 1
fi

failures=0
count=0

# expect pass|fail MESSAGE NAME COMMAND...
expect() {
  outcome=$1
  message=$2
  name=$3
  shift 3
  count=$((count + 1))
  "$@" > "$work/$name.log" 2>&1
  status=$?
  if [ "$outcome" = pass ] && [ $status -eq 0 ]; then
    echo "ok    $name passes"
  elif [ "$outcome" = fail ] && [ $status -ne 0 ] && grep -qF -- "$message" "$work/$name.log"; then
    echo "ok    $name fails: $(grep -F -- "$message" "$work/$name.log" | head -1 | sed 's/^ *//')"
  else
    echo "WRONG $name (exit $status, wanted $outcome), see $work/$name.log"
    failures=$((failures + 1))
  fi
}

# FLOORPLAN
"$python" "$cases/floorplan/make_defs.py" "$work/floorplan" || exit 1
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
lefs="$kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
  $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $kit/sg13g2_io/lef/sg13g2_io.lef $work/floorplan/sqm_engine.lef"
engine() {
  expect "$1" "$2" "floorplan_$3" "$python" checks/floorplan.py sqm_engine "$work/floorplan/$3.def" \
    --lef $lefs --setup "$cases/floorplan/sqm_engine_setup.tcl"
}
chip() {
  expect "$1" "$2" "floorplan_$3" "$python" checks/floorplan.py sqm_chip "$work/floorplan/$3.def" \
    --engine-def "$work/floorplan/engine_good.def" --lef $lefs \
    --setup "$cases/floorplan/${4:-sqm_chip_setup}.tcl" --engine-setup "$cases/floorplan/sqm_engine_setup.tcl"
}
engine pass "" engine_good
engine fail "u_snapshot has its pins on the north edge" engine_sram_turned
engine fail "host pins are not on the east edge" engine_pins
engine fail "engine density 80.1% is over 70%" engine_dense
chip pass "" chip_good
chip fail "cells lie in the keep-out" chip_keepout_cell
chip fail "no routing blockage covers the keep-out on Metal3" chip_keepout_unblocked
chip fail "wiring below TopMetal2 crosses the keep-out" chip_keepout_wire
chip fail "pad u_pad_alarm is on the east side" chip_pad_side
chip fail "takes a north-east lead site" chip_lead_site
chip fail "u_l1_buffer has its pins on the south edge" chip_buffer_turned
chip fail "on a synchronizer's first stage" chip_scan_sync_last
chip fail "chains differ by 8 flops" chip_scan_unbalanced
chip fail "chip utilization 40.0% is off the 52% target" chip_sparse
cp "$work/floorplan/chip_good.def" "$work/floorplan/chip_settings.def"
chip fail "signal_layers Metal2-TopMetal2 leaves Metal1 to TopMetal1" chip_settings sqm_chip_setup_bad

# TOPMETAL2 SPACING
"$python" "$cases/make_gds.py" "$work/tm2" || exit 1
expect pass "" tm2_clean "$python" checks/tm2_spacing.py "$work/tm2/tm2_clean.gds" --require-wide
expect fail "no TopMetal2 line wider than 5 um" tm2_narrow "$python" checks/tm2_spacing.py "$work/tm2/tm2_narrow.gds" --require-wide
expect fail "4.00 um apart" tm2_close "$python" checks/tm2_spacing.py "$work/tm2/tm2_close.gds"
expect fail "4.00 um apart" tm2_notch "$python" checks/tm2_spacing.py "$work/tm2/tm2_notch.gds"

# THE KIT'S DECKS AT A BLOCK'S OUTLINE
# The main deck alone, which holds the TopMetal1 filler rule that the bad
# case breaks.
"$python" "$cases/edge_drc/make_gds.py" "$work/edge_drc" || exit 1
edge() {
  expect "$1" "$2" "edge_drc_$3" "$python" checks/edge_drc.py "$work/edge_drc/edge_$3.gds" --top edge_case --block blk \
    --decks main --threads 2 --out "$work/edge_drc/run_$3"
}
edge pass "" good
edge fail "main deck: TM1Fil.c at (218.000, 198.300; 223.000, 200.500) um" bad
edge fail "no instance of blk in edge_case" none

# CURRENT DENSITY
density() {
  expect "$1" "$2" "current_density_$3" "$python" checks/current_density.py "$cases/current_density/ir_$3" \
    "$cases/current_density/tiny.def"
}
density pass "" good
density fail "VDD on Metal5: 3.409 mA/um" over
density fail "lacks the columns" columns
density fail "segments on Metal3 match no wire or via" stray

# FLAT TIMING
flat() {
  FLAT_TOP=tiny_top FLAT_NETLISTS=$cases/flat_timing/tiny.v \
  FLAT_LIBS=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  FLAT_SPEF="$2" FLAT_SDC=$cases/flat_timing/$3.sdc FLAT_REPORT=$work/flat_timing_$1.rpt \
  sta -no_splash -exit checks/flat_timing.tcl
}
both_spef="$cases/flat_timing/tiny_top.spef u_block=$cases/flat_timing/tiny_block.spef"
expect pass "" flat_timing_good flat good "$both_spef" slow_clock
expect fail "FLAT TIMING FAIL: negative slack" flat_timing_setup flat setup "$both_spef" fast_clock
expect fail "drivers have no parasitics" flat_timing_spef flat spef "$cases/flat_timing/tiny_top.spef" slow_clock
expect fail "no path is timed" flat_timing_clock flat clock "$both_spef" no_clock

# BOUNDARY TIMING
# Views of the flat timing case's block from sta: one true to the slow
# corner, one made with the fast corner's cells, one with its arc cut.
mkdir -p "$work/boundary_timing"
slow_cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
for view in good fast cut; do
  cells=$slow_cells
  [ $view = fast ] && cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  cut=
  [ $view = cut ] && cut=1
  env VIEW_LIB="$cells" VIEW_SPEF="$cases/flat_timing/tiny_block.spef" VIEW_OUT="$work/boundary_timing/$view.lib" \
    ${cut:+VIEW_CUT=1} sta -no_splash -exit "$cases/boundary_timing/write_view.tcl" > "$work/boundary_timing/$view.log" 2>&1 || exit 1
done
boundary() {
  expect "$1" "$2" "boundary_timing_$3" "$python" checks/boundary_timing.py --top tiny_top --block tiny_block \
    --instances u_block --mode func --corner slow --sdc "$cases/flat_timing/slow_clock.sdc" --libs "$slow_cells" \
    --view-libs "$work/boundary_timing/$3.lib" --netlist "$cases/boundary_timing/top.v" \
    --block-netlist "$cases/boundary_timing/block.v" --spef "$cases/flat_timing/tiny_top.spef" \
    --block-spef "$cases/flat_timing/tiny_block.spef" --out "$work/boundary_timing/$3" --threads 1
}
boundary pass "" good
boundary fail "optimistic by over 20 ps, u_block/a setup" fast
boundary fail "u_block/y setup is timed flat (+4.050 ns) but not with the views" cut

# SCAN SHIFT
shift_case() {
  expect "$1" "$2" "scan_shift_$3" "$python" checks/scan_shift.py sqm_engine "$cases/scan_shift/engine.def" \
    --netlists "$cases/scan_shift/engine_$3.v" --out "$work/scan_shift_$3" --simulator "$SIMULATE_GATES"
}
shift_case pass "" good
shift_case fail "chain 1: stitched 3 flops, measured -1" lost
shift_case fail "chain 1: stitched 3 flops, measured 2" short

# X STATES
expect fail "XSTATE FAIL" xstate_sram_alarm "$python" checks/xstate.py \
  --rtl rtl/sqm_pkg.sv rtl/sqm_clock_gate.sv rtl/sqm_sram_256x64.sv "$cases/xstate/chip_sram_alarm.sv" \
  --out "$work/xstate_sram_alarm" --simulator "$SIMULATE_RTL"

# PAD LIST
"$python" "$cases/pad_list/make_defs.py" "$work/pad_list" || exit 1
pad_lefs="$kit/sg13g2_io/lef/sg13g2_io.lef $FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
pads() {
  expect "$1" "$2" "pad_list_$3" "$python" flow/pad_list.py write "$work/pad_list/$3.def" --lef $pad_lefs \
    --rst "$work/pad_list/$3.rst" --csv "$work/pad_list/$3.csv"
}
pads pass "" good
pads fail "u_pad_alarm has no bond pad" no_bond
pads fail "leads without a pad are 53, 54, 55, 56" spare_west
pads fail "port test_mode is on 2 pads" two_pads
pads fail "lead 44 has neither a pad nor I/O filler" no_filler
expect pass "" pad_list_same "$python" flow/pad_list.py compare "$cases/pad_list/good.rst" "$work/pad_list/good.rst"
expect fail "differs from the layout's pad list in 2 lead rows" pad_list_swapped \
  "$python" flow/pad_list.py compare "$cases/pad_list/swapped.rst" "$work/pad_list/good.rst"

# SPARE CELLS
"$python" "$cases/spares/make_defs.py" "$work/spares" || exit 1
spare_lefs="$kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
spares() {
  expect "$1" "$2" "spares_$3" "$python" checks/spares.py "$work/spares/$3.def" --lef $spare_lefs
}
spares pass "" good
spares fail "spare_00_nand2_1/B is on net logic_a, driven by u_logic_0/Y" logic_net
spares fail "spare_00_inv_4/Y drives u_logic_1/A" output_load
spares fail "spare_00_mux2_1/S floats" floating
spares fail "group 00 differs from the mix: lacks sg13g2_mux2_1" mix
spares fail "spare_00_xor2_1 lies in a placement blockage" blockage
spares fail "no spare cells" none
expect fail "outside 5% to 10%" spares_share "$python" checks/spares.py "$work/spares/good.def" --lef $spare_lefs --share 0.05 0.10

# SCAN CAPTURE AND FAULTS
"$python" "$cases/capture/make_netlists.py" "$work/capture" || exit 1
small="$work/capture"
capture() {
  expect "$1" "$2" "capture_$3" "$python" checks/capture.py --netlists "$small/$4.v" "$small/engine.v" \
    --chains "$small/$5_chains.txt" "$small/$6_chains.txt" --patterns 16 --shifted 2 --x-limit 0.5 \
    --out "$work/capture_$3" --simulator "$SIMULATE_GATES" $7
}
capture pass "" good chip chip engine
capture fail "loaded by shifting: 2 flops differ from the chain list" order chip chip_swapped engine
capture fail "flops of u_engine0 do not follow any chain of the engine's list" engine_list chip chip engine_swapped
capture fail "15 captured bits are unknown with no memory behind them" floating chip_floating chip engine
capture fail "missing input" missing chip_absent chip engine
expect fail "4.167% of the scan flops take memory read data, over the regression bound 2.000%" capture_limit \
  "$python" checks/capture.py --netlists "$small/chip.v" "$small/engine.v" \
  --chains "$small/chip_chains.txt" "$small/engine_chains.txt" --patterns 16 --shifted 2 --x-limit 0.02 \
  --out "$work/capture_limit" --simulator "$SIMULATE_GATES"
faults() {
  expect "$1" "$2" "fault_sim_$3" "$python" checks/fault_sim.py --netlists "$small/chip.v" "$small/engine.v" \
    --chains "$small/chip_chains.txt" "$small/engine_chains.txt" --spares "$small/$4_spares.csv" "$small/engine_spares.csv" \
    --patterns 16 --jobs 2 --batch 10 --out "$work/fault_sim_$3" --simulator "$SIMULATE_GATES" $5
}
faults pass "" sample chip "--faults 60"
faults pass "" sample_unknown chip "--faults 60 --memories unknown --reset-every 0"
faults pass "" control chip "--control-only"
faults fail "the control run went wrong for u_top.t00\$_DFF_PN0_/Q stuck-at-0 (detected, expected undetected)" \
  control_swapped chip "--control-only --swap-expectations"
faults fail "spare list of sqm_chip disagrees with the netlist of sqm_chip: 1 unlisted (spare_00_nand2_1)" spares chip_short "--control-only"
expect fail "loaded by shifting: 2 flops differ from the chain list" fault_sim_order \
  "$python" checks/fault_sim.py --netlists "$small/chip.v" "$small/engine.v" \
  --chains "$small/chip_swapped_chains.txt" "$small/engine_chains.txt" --spares "$small/chip_spares.csv" \
  "$small/engine_spares.csv" --patterns 16 --jobs 2 --control-only --out "$work/fault_sim_order" --simulator "$SIMULATE_GATES"
capture pass "" held chip_held chip engine --memories-held
capture fail "bist: the read data of u_state.u_macro left its deposited word in" not_held chip chip engine --memories-held
capture fail "bist: reset pattern 9: 1 scan flops are not cleared with rst_n low across the capture edge" unreset \
  chip_unreset chip engine
capture fail "hold no reset pattern of each kind" few_resets chip chip engine "--reset-every 20"

echo "$((count - failures)) of $count cases as expected"
[ $failures -eq 0 ]
