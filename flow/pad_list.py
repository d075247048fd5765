#!/usr/bin/env python3
import argparse
import csv
import difflib
import re
import sys
import textwrap
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "checks"))
import lefdef  # noqa: E402

# TARGETS
LEADS = 56
PADS = 52
SPARES = 4                     # at the north-east end of the north side
SIGNAL_PADS = 28
SUPPLY_PADS = {"core supply": 8, "core ground": 8, "I/O supply": 4, "I/O ground": 4}
SITE_TOLERANCE = 0.25          # of the lead pitch
TOUCH = 0.5                    # um, bond pad to pad cell

# The kit's LEF gives its supply cells no more than CLASS PAD POWER.
SUPPLY_CELLS = {
    "sg13g2_IOPadVdd": "core supply",
    "sg13g2_IOPadVss": "core ground",
    "sg13g2_IOPadIOVdd": "I/O supply",
    "sg13g2_IOPadIOVss": "I/O ground",
}
SUPPLY_USE = {"core supply": "POWER", "core ground": "GROUND", "I/O supply": "POWER", "I/O ground": "GROUND"}
DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "bidirectional"}
CLASS_ORDER = ["input", "output", "bidirectional", "core supply", "core ground", "I/O supply", "I/O ground", "spare"]

SIDES = ["west", "south", "east", "north"]
OUTWARD = {"west": (-1, 0), "south": (0, -1), "east": (1, 0), "north": (0, 1)}
FIELDS = ["lead", "side", "instance", "cell", "net", "class", "x_um", "y_um"]


@dataclass
class Lead:
    number: int
    side: str
    site: int                  # from the west or south end of the side
    instance: str = ""
    cell: str = ""
    net: str = ""
    kind: str = "spare"
    x: float = None            # bond pad centre, um
    y: float = None
    pad_box: tuple = None
    bond_box: tuple = None


@dataclass
class Ring:
    design: object
    leads: list
    per_side: int
    problems: list


# Counter-clockwise from the top, lead 1 at the north end of the west side.
def lead_number(side, site, per_side):
    if side == "west":
        return per_side - site
    if side == "south":
        return per_side + 1 + site
    if side == "east":
        return 2 * per_side + 1 + site
    return 4 * per_side - site


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def gap(a, b):
    return max(a[0] - b[2], b[0] - a[2], a[1] - b[3], b[1] - a[3])


# READ
def read(def_path, lef_paths):
    for path in [def_path] + list(lef_paths):
        if not Path(path).is_file():
            sys.exit("pad_list: missing input %s" % path)
    _, macros, sites = lefdef.read_lef(lef_paths)
    try:
        design = lefdef.read_def(def_path, sites)
    except KeyError as error:
        sys.exit("pad_list: %s uses site %s, which no LEF given defines" % (def_path, error))
    return design, macros


def pad_ring(design, macros):
    problems = []
    per_side = LEADS // 4
    unknown = sorted({c.master for c in design.components.values() if c.master not in macros})
    boxes = {}
    pads, corners, fillers, bonds = [], [], [], []
    for component in design.components.values():
        macro = macros.get(component.master)
        if macro is None:
            continue
        box = lefdef.bbox(component, macro)
        boxes[component.name] = box
        if macro.kind == "PAD" and macro.subkind in ("INPUT", "OUTPUT", "INOUT", "POWER"):
            pads.append(component)
        elif macro.kind == "PAD" and macro.subkind == "SPACER":
            (corners if macro.width == macro.height else fillers).append(component)
        elif macro.kind == "COVER" and macro.pins:
            bonds.append(component)
    if not pads and unknown:
        problems.append("no pad cell found, and the LEFs lack %d masters, such as %s" % (len(unknown), unknown[0]))

    # Connections
    pin_net = {}
    port_nets = {}
    instance_nets = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                port_nets.setdefault(net, []).append(pin)
            elif instance != "*":
                pin_net[(instance, pin)] = net
                instance_nets.setdefault(lefdef.unescape(instance), set()).add(net)
    ports = design.ports

    # Lead sites
    # Each side's sites divide the ring between its two corner cells evenly.
    if len(corners) != 4:
        problems.append("found %d corner cells, not 4, so the lead sites are unknown" % len(corners))
        return Ring(design, [], per_side, problems)
    corner_boxes = [boxes[c.name] for c in corners]
    span_x = (min(b[2] for b in corner_boxes), max(b[0] for b in corner_boxes))
    span_y = (min(b[3] for b in corner_boxes), max(b[1] for b in corner_boxes))
    ends = {"west": span_y, "east": span_y, "south": span_x, "north": span_x}
    bands = {"west": (min(b[0] for b in corner_boxes) + min(b[2] for b in corner_boxes)) / 2,
             "east": (max(b[0] for b in corner_boxes) + max(b[2] for b in corner_boxes)) / 2,
             "south": (min(b[1] for b in corner_boxes) + min(b[3] for b in corner_boxes)) / 2,
             "north": (max(b[1] for b in corner_boxes) + max(b[3] for b in corner_boxes)) / 2}
    pitch = {side: (ends[side][1] - ends[side][0]) / per_side for side in SIDES}

    leads = {}
    for side in SIDES:
        for site in range(per_side):
            lead = Lead(lead_number(side, site, per_side), side, site)
            leads[(side, site)] = lead

    # Pads
    for pad in sorted(pads, key=lambda c: c.name):
        box = boxes[pad.name]
        cx, cy = centre(box)
        side = lefdef.nearest_edge(design.die, cx, cy)
        along = cx if side in ("south", "north") else cy
        raw = (along - ends[side][0]) / pitch[side] - 0.5
        site = int(round(raw))
        name = lefdef.unescape(pad.name)
        if site < 0 or site >= per_side or abs(raw - site) > SITE_TOLERANCE:
            problems.append("%s lies %.1f um off the nearest lead site of the %s side"
                            % (name, abs(raw - site) * pitch[side], side))
            continue
        lead = leads[(side, site)]
        if lead.instance:
            problems.append("%s and %s share lead %d" % (lead.instance, name, lead.number))
            continue
        lead.instance, lead.cell, lead.pad_box = name, pad.master, box

    # Bond pads
    owners = {}
    for lead in leads.values():
        if not lead.instance:
            continue
        box = lead.pad_box
        dx, dy = OUTWARD[lead.side]
        along = 0 if lead.side in ("south", "north") else 1
        cx, cy = centre(box)
        found = []
        for bond in bonds:
            bond_box = boxes[bond.name]
            bx, by = centre(bond_box)
            outward = (bx - cx) * dx + (by - cy) * dy > 0
            inside_span = box[along] <= (bx, by)[along] <= box[along + 2]
            if outward and inside_span and gap(box, bond_box) <= TOUCH:
                found.append(bond)
        if len(found) != 1:
            problems.append("%s has %s" % (lead.instance, "no bond pad" if not found else "%d bond pads" % len(found)))
            continue
        bond = found[0]
        owners.setdefault(bond.name, []).append(lead.instance)
        lead.bond_box = boxes[bond.name]
        lead.x, lead.y = centre(lead.bond_box)
        bond_nets = {pin_net[(bond.name, pin)] for pin in macros[bond.master].pins if (bond.name, pin) in pin_net}
        if len(bond_nets) != 1:
            problems.append("the bond pad of %s is on %d nets" % (lead.instance, len(bond_nets)))
            continue
        lead.net = lefdef.unescape(bond_nets.pop())
    for bond in bonds:
        if bond.name not in owners:
            problems.append("bond pad %s stands at no pad" % lefdef.unescape(bond.name))

    # Classes
    class_nets = {}
    for lead in leads.values():
        if not lead.instance or not lead.net:
            continue
        macro = macros[lead.cell]
        if macro.subkind == "POWER":
            kind = SUPPLY_CELLS.get(lead.cell)
            if kind is None:
                problems.append("%s is a supply cell %s of no known class" % (lead.instance, lead.cell))
                continue
            uses = {ports[name].use for name in port_nets.get(lead.net, []) if name in ports}
            if uses != {SUPPLY_USE[kind]}:
                problems.append("%s, a %s pad, is on net %s, whose ports are %s"
                                % (lead.instance, kind, lead.net, ", ".join(sorted(uses)) or "none"))
            lead.kind = kind
            class_nets.setdefault(kind, set()).add(lead.net)
            continue
        pad_nets = {net for net in instance_nets.get(lead.instance, ()) if net in port_nets}
        if pad_nets != {lead.net}:
            problems.append("%s is on %s, its bond pad on %s"
                            % (lead.instance, ", ".join(sorted(pad_nets)) or "no port's net", lead.net))
        signal_ports = [ports[name] for name in port_nets.get(lead.net, []) if name in ports]
        if len(signal_ports) != 1:
            problems.append("%s is on net %s with %d ports" % (lead.instance, lead.net, len(signal_ports)))
            continue
        port = signal_ports[0]
        if port.direction != macro.subkind:
            problems.append("%s is a PAD %s cell on %s port %s"
                            % (lead.instance, macro.subkind, port.direction.lower(), port.name))
        lead.kind = DIRECTIONS.get(port.direction, port.direction.lower())
    for kind, nets in sorted(class_nets.items()):
        if len(nets) != 1:
            problems.append("%s pads are on %d nets: %s" % (kind, len(nets), ", ".join(sorted(nets))))

    # Ports
    padded = {}
    for lead in leads.values():
        if lead.instance and lead.kind in DIRECTIONS.values():
            padded.setdefault(lead.net, []).append(lead)
    for port in sorted(design.ports.values(), key=lambda p: p.name):
        if port.use in ("POWER", "GROUND"):
            continue
        on = padded.get(lefdef.unescape(port.net), [])
        if len(on) != 1:
            problems.append("port %s is on %d pads" % (lefdef.unescape(port.name), len(on)))
        elif port.x is not None and not (on[0].pad_box[0] <= port.x <= on[0].pad_box[2]
                                         and on[0].pad_box[1] <= port.y <= on[0].pad_box[3]):
            problems.append("port %s lies off its pad %s" % (lefdef.unescape(port.name), on[0].instance))

    # Counts
    rows = sorted(leads.values(), key=lambda lead: lead.number)
    if len(rows) != LEADS:
        problems.append("%d lead positions, not %d" % (len(rows), LEADS))
    placed = [lead for lead in rows if lead.instance]
    if len(pads) != PADS:
        problems.append("%d pad cells, not %d" % (len(pads), PADS))
    signals = [lead for lead in placed if lead.kind in DIRECTIONS.values()]
    if len(signals) != SIGNAL_PADS:
        problems.append("%d signal pads, not %d" % (len(signals), SIGNAL_PADS))
    for kind, count in SUPPLY_PADS.items():
        found = sum(1 for lead in placed if lead.kind == kind)
        if found != count:
            problems.append("%d %s pads, not %d" % (found, kind, count))
    empty = [lead.number for lead in rows if not lead.instance]
    for lead in rows:
        if lead.instance:
            continue
        along = ends[lead.side][0] + (lead.site + 0.5) * pitch[lead.side]
        x, y = (along, bands[lead.side]) if lead.side in ("south", "north") else (bands[lead.side], along)
        if not any(boxes[f.name][0] <= x <= boxes[f.name][2] and boxes[f.name][1] <= y <= boxes[f.name][3]
                   for f in fillers):
            problems.append("lead %d has neither a pad nor I/O filler" % lead.number)
    wanted = [lead_number("north", per_side - 1 - k, per_side) for k in range(SPARES)]
    if empty != wanted:
        problems.append("leads without a pad are %s, not the %d at the north-east end of the north side (%s)"
                        % (", ".join(map(str, empty)) or "none", SPARES, ", ".join(map(str, wanted))))
    return Ring(design, rows, per_side, problems)


def load(def_path, lef_paths):
    design, macros = read(def_path, lef_paths)
    ring = pad_ring(design, macros)
    if ring.problems:
        for problem in ring.problems:
            print("  " + problem)
        sys.exit("PAD LIST FAIL: %d %s in the pad ring of %s"
                 % (len(ring.problems), "problem" if len(ring.problems) == 1 else "problems", def_path))
    return ring


# WRITE
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(c).ljust(w) for c, w in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def literal(text):
    return "``%s``" % text if text else "--"


def spans(numbers):
    return "%d to %d" % (min(numbers), max(numbers))


def paragraph(text):
    return [""] + textwrap.wrap(text, 76, break_on_hyphens=False)


def write_rst(ring, path):
    leads = ring.leads
    die = ring.design.die
    spare = [lead.number for lead in leads if lead.kind == "spare"]
    by_side = {side: spans([lead.number for lead in leads if lead.side == side]) for side in SIDES}
    lines = ["Pad list", "========"]
    lines += paragraph(
        "The chip sits in a %d-lead QFN, %d leads a side, and %d of the lead positions have a pad. "
        "Lead 1 is at the north end of the west side, and the leads are numbered counter-clockwise as "
        "seen from the top: %s from north to south on the west side, %s from west to east on the south "
        "side, %s from south to north on the east side and %s from east to west on the north side. "
        "Leads %s, at the north-east end of the north side, have no pad. Their positions hold I/O filler "
        "and are kept for the process monitor of the next revision."
        % (LEADS, ring.per_side, len(leads) - len(spare), by_side["west"], by_side["south"],
           by_side["east"], by_side["north"], spans(spare)))
    lines += paragraph(
        "Each pad's bond pad stands outside its pad cell. Its centre is given in um from the south-west "
        "corner of the die, which is %.2f x %.2f um." % (die[2] - die[0], die[3] - die[1]))

    lines += ["", "Classes", "-------", ""]
    classes = []
    for kind in CLASS_ORDER:
        members = [lead for lead in leads if lead.kind == kind]
        if members:
            nets = sorted({lead.net for lead in members if lead.net})
            net_text = ", ".join(literal(net) for net in nets) if kind in SUPPLY_PADS else "--"
            classes.append([kind, str(len(members)), net_text])
    lines += table(["Class", "Leads", "Net"], classes)

    lines += ["", "Leads", "-----", ""]
    rows = []
    for lead in leads:
        x = "%.2f" % lead.x if lead.x is not None else "--"
        y = "%.2f" % lead.y if lead.y is not None else "--"
        rows.append([str(lead.number), lead.side, literal(lead.instance), literal(lead.cell), literal(lead.net),
                     lead.kind, x, y])
    lines += table(["Lead", "Side", "Pad", "Cell", "Net", "Class", "X", "Y"], rows)

    lines += ["", "Generation", "----------"]
    lines += paragraph(
        "This page is generated from the chip's final DEF by ``flow/pad_list.py`` with ``make pad-list``, "
        "which also writes the CSV for the hand-off. The ``pad_list`` project check fails when the "
        "committed page differs from the one generated from the final layout.")
    Path(path).write_text("\n".join(lines) + "\n")


def write_csv(ring, path):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(FIELDS)
        for lead in ring.leads:
            writer.writerow([lead.number, lead.side, lead.instance, lead.cell, lead.net, lead.kind,
                             "%.2f" % lead.x if lead.x is not None else "",
                             "%.2f" % lead.y if lead.y is not None else ""])


# COMPARE
LEAD_ROW = re.compile(r"^(\d+)\s+(west|south|east|north)\s")


def split_rows(path):
    rows, other = {}, []
    for line in Path(path).read_text().splitlines():
        match = LEAD_ROW.match(line)
        if match:
            rows[int(match.group(1))] = " ".join(line.split())
        else:
            other.append(line)
    return rows, other


def compare(committed, generated):
    for path in (committed, generated):
        if not Path(path).is_file():
            sys.exit("PAD LIST FAIL: missing %s" % path)
    committed_rows, committed_other = split_rows(committed)
    generated_rows, generated_other = split_rows(generated)
    if len(generated_rows) != LEADS:
        sys.exit("PAD LIST FAIL: %s has %d lead rows, not %d" % (generated, len(generated_rows), LEADS))
    differing = 0
    for number in sorted(set(committed_rows) | set(generated_rows)):
        old = committed_rows.get(number, "(none)")
        new = generated_rows.get(number, "(none)")
        if old != new:
            differing += 1
            print("lead %d:\n  committed  %s\n  layout     %s" % (number, old, new))
    text = list(difflib.unified_diff(committed_other, generated_other, "committed", "layout", lineterm="", n=0))
    for line in text:
        print(line)
    if differing or text:
        sys.exit("PAD LIST FAIL: %s differs from the layout's pad list in %d lead %s%s"
                 % (committed, differing, "row" if differing == 1 else "rows", " and in its text" if text else ""))
    print("pad list matches the layout: %d leads" % len(generated_rows))


def main():
    parser = argparse.ArgumentParser(description="Pad list of the chip's 56-lead QFN from its final DEF.")
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write the page and the CSV")
    write.add_argument("def_path", metavar="DEF")
    write.add_argument("--lef", nargs="+", required=True)
    write.add_argument("--rst", required=True)
    write.add_argument("--csv", required=True)
    check = commands.add_parser("compare", help="fail when a committed page differs from a generated one")
    check.add_argument("committed")
    check.add_argument("generated")
    args = parser.parse_args()

    if args.command == "compare":
        compare(args.committed, args.generated)
        return
    ring = load(args.def_path, args.lef)
    write_rst(ring, args.rst)
    write_csv(ring, args.csv)
    counts = {kind: sum(1 for lead in ring.leads if lead.kind == kind) for kind in CLASS_ORDER}
    print("pad list: %d leads, %s"
          % (len(ring.leads), ", ".join("%d %s" % (count, kind) for kind, count in counts.items() if count)))


if __name__ == "__main__":
    main()
