#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
import lefdef  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Write a level's spare cells, by group, from its final DEF.")
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros'")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for path in args.lef + [args.def_file]:
        if not Path(path).is_file():
            sys.exit("spare list: missing input %s" % path)

    _, macros, sites = lefdef.read_lef(args.lef)
    design = lefdef.read_def(args.def_file, sites)
    spares = sorted((name, c) for name, c in design.components.items() if name.startswith("spare_"))
    if not spares:
        sys.exit("spare list: no spare cells in %s" % args.def_file)

    with open(args.out, "w", newline="") as handle:
        handle.write("# Spare cells of %s, written by flow/spare_list.py from its final DEF.\n" % args.level)
        handle.write("# Inputs are tied to the group's tie cell and outputs are open. Locations are the\n")
        handle.write("# lower-left corners in um, as placed.\n")
        writer = csv.writer(handle)
        writer.writerow(["group", "cell", "instance", "x_um", "y_um", "orient"])
        for name, component in spares:
            writer.writerow([name.split("_")[1], component.master, lefdef.unescape(name),
                             "%.2f" % component.x, "%.2f" % component.y, component.orient])
    groups = len({name.split("_")[1] for name, _ in spares})
    print("spare list: %s, %d cells in %d groups" % (args.out, len(spares), groups))


if __name__ == "__main__":
    main()
