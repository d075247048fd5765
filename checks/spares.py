#!/usr/bin/env python3
import argparse
import collections
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import lefdef  # noqa: E402

# TARGETS
# Every group holds this mix, and the spares are this share of the level's
# logic cells (fill, decap and antenna diodes, pads and macros left out).
GROUP_MIX = collections.Counter([
    "sg13g2_inv_1", "sg13g2_inv_4", "sg13g2_buf_1", "sg13g2_buf_4",
    "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_and2_1", "sg13g2_or2_1", "sg13g2_xor2_1",
    "sg13g2_mux2_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1", "sg13g2_dfrbp_1", "sg13g2_sdfrbp_1",
    "sg13g2_tielo",
])
SHARE = (0.02, 0.03)
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")
NOT_LOGIC = ("fill", "decap", "antenna")


def group_of(name):
    return name.split("_")[1]


def main():
    parser = argparse.ArgumentParser(description="Hold a level's spare cells to their mix, share and ties.")
    parser.add_argument("def_file", help="routed DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros'")
    parser.add_argument("--share", nargs=2, type=float, default=SHARE, metavar=("MIN", "MAX"),
                        help="bounds of the spares' share of the logic cells")
    args = parser.parse_args()
    for path in args.lef + [args.def_file]:
        if not Path(path).is_file():
            sys.exit("spares: missing input %s" % path)

    _, macros, sites = lefdef.read_lef(args.lef)
    design = lefdef.read_def(args.def_file, sites)
    missing = sorted({c.master for c in design.components.values() if c.master not in macros})
    if missing:
        sys.exit("spares: no LEF for %s" % ", ".join(missing))

    faults = []
    pin_net = {}
    wildcard = set()
    for net, pins in design.nets.items():
        for instance, pin in pins:
            if instance == "*":
                wildcard.add(pin)
            else:
                pin_net[(instance, pin)] = net

    def direction(instance, pin):
        if instance == "PIN":
            return "PORT"
        return macros[design.components[instance].master].pins[pin].direction

    spares = {name: c for name, c in design.components.items() if name.startswith("spare_")}
    if not spares:
        sys.exit("spares: FAIL, no spare cells in %s" % args.def_file)

    # MIX
    groups = collections.defaultdict(collections.Counter)
    for name, component in spares.items():
        groups[group_of(name)][component.master] += 1
    for group, mix in sorted(groups.items()):
        if mix != GROUP_MIX:
            lacking = GROUP_MIX - mix
            extra = mix - GROUP_MIX
            faults.append("group %s differs from the mix: lacks %s, has extra %s" % (
                group, ", ".join(sorted(lacking)) or "nothing", ", ".join(sorted(extra)) or "nothing"))

    # PINS
    for name, component in sorted(spares.items()):
        macro = macros[component.master]
        if component.status not in ("PLACED", "FIXED"):
            faults.append("%s is %s" % (name, component.status))
        for pin_name, pin in macro.pins.items():
            net = pin_net.get((name, pin_name))
            if pin.use in ("POWER", "GROUND"):
                if net is None and pin_name not in wildcard:
                    faults.append("%s/%s has no supply" % (name, pin_name))
                continue
            others = [(i, p) for i, p in design.nets.get(net, []) if (i, p) != (name, pin_name)]
            if pin.direction == "INPUT":
                if net is None:
                    faults.append("%s/%s floats" % (name, pin_name))
                    continue
                drivers = [(i, p) for i, p in others if direction(i, p) != "INPUT"]
                ties = [(i, p) for i, p in drivers
                        if i != "PIN" and design.components[i].master in TIE_CELLS and i.startswith("spare_")]
                if len(drivers) != 1 or len(ties) != 1:
                    faults.append("%s/%s is on net %s, driven by %s, not by a spare tie cell" % (
                        name, pin_name, net, ", ".join("%s/%s" % d for d in drivers) or "nothing"))
            elif component.master in TIE_CELLS:
                loads = [(i, p) for i, p in others if not i.startswith("spare_") or direction(i, p) != "INPUT"]
                if loads:
                    faults.append("tie %s drives %s, which is not a spare input" % (
                        name, ", ".join("%s/%s" % load for load in loads[:3])))
            elif others:
                faults.append("%s/%s drives %s" % (name, pin_name, ", ".join("%s/%s" % o for o in others[:3])))

    # PLACES
    # No spare in a placement blockage, which covers the halos and the keep-out.
    rects = [rect for kind, soft, rects in design.blockages if kind == "PLACEMENT" for rect in rects]
    for name, component in sorted(spares.items()):
        box = lefdef.bbox(component, macros[component.master])
        if any(lefdef.overlaps(box, rect) for rect in rects):
            faults.append("%s lies in a placement blockage" % name)

    # SHARE
    logic = [c for c in design.components.values()
             if macros[c.master].kind == "CORE" and not any(word in c.master for word in NOT_LOGIC)]
    share = len(spares) / len(logic)
    print("spares: %d groups, %d cells in %d logic cells, %.2f%% (bounds %.0f%% to %.0f%%)" % (
        len(groups), len(spares), len(logic), 100 * share, 100 * args.share[0], 100 * args.share[1]))
    if not args.share[0] <= share <= args.share[1]:
        faults.append("spares are %.2f%% of the logic cells, outside %.0f%% to %.0f%%" % (
            100 * share, 100 * args.share[0], 100 * args.share[1]))

    for fault in faults[:40]:
        print("FAULT: " + fault)
    if faults:
        print("spares: FAIL, %d faults" % len(faults))
        sys.exit(1)
    print("spares: PASS, every spare input on its group's tie cell, every output open")


if __name__ == "__main__":
    main()
