#!/usr/bin/env python3
import argparse
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import bench  # noqa: E402
import floorplan  # noqa: E402
import lefdef  # noqa: E402

HERE = Path(__file__).resolve().parent
TIMEOUT = 600       # seconds, the whole simulation


# Lengths and inversions of the chains as stitched in the layout.
def stitched_chains(level, def_file, engine_def, lef_paths):
    layers, macros, sites = lefdef.read_lef(lef_paths)
    outcome = floorplan.Outcome()
    engine = floorplan.TARGETS["sqm_engine"]["scan_chains"]
    if level == "sqm_engine":
        chains = floorplan.trace_chains(lefdef.read_def(def_file, sites), macros, engine, {}, outcome)
        sources = [chain[0] for chain in engine]
    else:
        engine_chains = floorplan.trace_chains(lefdef.read_def(engine_def, sites), macros, engine, {}, outcome)
        top = floorplan.TARGETS["sqm_chip"]["scan_chains"]
        chains = floorplan.trace_chains(lefdef.read_def(def_file, sites), macros, top, engine_chains, outcome)
        sources = [chain[0] for chain in top]
    if outcome.faults or len(chains) != len(sources):
        sys.exit("scan_shift: the chains cannot be traced in the layout:\n  " + "\n  ".join(outcome.faults))
    return [chains[source] for source in sources]


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the routed netlists against the stitched chains.")
    parser.add_argument("level", choices=["sqm_engine", "sqm_chip"])
    parser.add_argument("def_file", help="the level's routed DEF, for the stitched chains")
    parser.add_argument("--engine-def", help="the engine's routed DEF, for the chip")
    parser.add_argument("--netlists", nargs="+", required=True, help="routed netlists, the level's and the engine's")
    parser.add_argument("--lef", nargs="+", help="technology LEF first, then the cells' and macros' (default: the kit's)")
    parser.add_argument("--out", required=True, help="folder for the file list and the log")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE_GATES", ""),
                        help="simulator command line up to the file list; the bench top is appended")
    args = parser.parse_args()

    if args.level == "sqm_chip" and not args.engine_def:
        sys.exit("scan_shift: the chip needs --engine-def")
    for path in [args.def_file] + ([args.engine_def] if args.engine_def else []):
        if not Path(path).is_file():
            sys.exit("scan_shift: missing input %s" % path)

    chains = stitched_chains(args.level, args.def_file, args.engine_def, args.lef or floorplan.kit_lefs())
    plusargs = []
    for index, (length, sink, inversions) in enumerate(chains):
        plusargs += ["+length%d=%d" % (index, length), "+invert%d=%d" % (index, inversions % 2)]
    print("scan shift %s: %s" % (args.level, ", ".join("%d flops" % chain[0] for chain in chains)))

    top = "scan_shift_engine_tb" if args.level == "sqm_engine" else "scan_shift_chip_tb"
    files = [HERE / "scan_shift_tb.sv"] + args.netlists + bench.kit_models()
    passed, text, log = bench.run("scan_shift", args.simulator, top, files, plusargs, args.out, "SCAN SHIFT", TIMEOUT)
    for line in text.splitlines():
        if line.startswith("chain ") or line.startswith("SCAN SHIFT"):
            print(line)
    if not passed:
        sys.exit("scan_shift: FAIL, see %s" % log)


if __name__ == "__main__":
    main()
