#!/usr/bin/env python3
"""Workload power of a level by kind of cell and by module, from the sign-off run's instance table.

Usage: power_breakdown.py LABEL=build/signoff/LEVEL/power/instances.tsv [LABEL=...]
"""
import collections
import csv
import re
import sys

KINDS = ("clock network", "registers", "logic", "memories", "pads")


def kind_of(instance, cell):
    if cell.startswith("RM_IHPSG13"):
        return "memories"
    if re.search(r"IOPad|bondpad|Corner|Filler", cell):
        return "pads"
    if re.match(r"(clkbuf|clkload|clock_pad|engine_clock_buffer)", instance) or "lgcp" in cell \
            or re.search(r"clock_(gate|mux|delay)|u_run_gate", instance):
        return "clock network"
    if re.search(r"_(s?df|dl[lh])", cell):
        return "registers"
    return "logic"


def module_of(instance):
    parts = re.split(r"[./]", instance, maxsplit=1)
    return parts[0] if len(parts) > 1 else "top level cells"


def read(path):
    kinds = collections.Counter()
    modules = collections.Counter()
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        sys.exit(f"{path}: no instance rows")
    for row in rows:
        watts = float(row["total_w"])
        kinds[kind_of(row["instance"], row["cell"])] += watts
        modules[module_of(row["instance"])] += watts
    return kinds, modules


def main():
    runs = []
    for argument in sys.argv[1:]:
        label, _, path = argument.partition("=")
        if not path:
            sys.exit(__doc__)
        runs.append((label, *read(path)))
    if not runs:
        sys.exit(__doc__)
    width = 14
    print("Kind".ljust(28) + "".join(label.rjust(width) for label, _, _ in runs))
    for kind in KINDS:
        print(kind.ljust(28) + "".join(f"{kinds[kind] * 1e3:{width}.3f}" for _, kinds, _ in runs))
    print("total (mW)".ljust(28) + "".join(f"{sum(kinds.values()) * 1e3:{width}.3f}" for _, kinds, _ in runs))
    print()
    names = sorted({name for _, _, modules in runs for name in modules},
                   key=lambda name: -max(modules[name] for _, _, modules in runs))
    print("Module".ljust(28) + "".join(label.rjust(width) for label, _, _ in runs))
    for name in names:
        if max(modules[name] for _, _, modules in runs) < 1e-5:
            continue
        print(name.ljust(28) + "".join(f"{modules[name] * 1e3:{width}.3f}" for _, _, modules in runs))


if __name__ == "__main__":
    main()
