#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import lefdef  # noqa: E402

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN = 20.0          # um, spatial index
SLACK = 0.002       # um, node positions against shape edges
VIA_REACH = 10.0    # um, a via's nodes from its outline


class Index:
    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, box, item):
        for i in range(int(box[0] // BIN), int(box[2] // BIN) + 1):
            for j in range(int(box[1] // BIN), int(box[3] // BIN) + 1):
                self.bins[(i, j)].append((box, item))

    def at(self, x, y):
        for box, item in self.bins.get((int(x // BIN), int(y // BIN)), []):
            if box[0] - SLACK <= x <= box[2] + SLACK and box[1] - SLACK <= y <= box[3] + SLACK:
                yield box, item

    def near(self, x, y):
        i, j = int(x // BIN), int(y // BIN)
        for di in (-1, 0, 1):
            for dj in (-1, 0, 1):
                for box, item in self.bins.get((i + di, j + dj), []):
                    yield max(box[0] - x, x - box[2], 0.0) + max(box[1] - y, y - box[3], 0.0), item


# VIA DEFINITIONS
# Each DEF via gives its layers from the bottom up, its cut count and its
# outline. A VIARULE via is a cut array with enclosures.
def read_vias(text, units, layers):
    vias = {}
    for chunk in lefdef.section(text, "VIAS").split(";"):
        chunk = " ".join(chunk.split())
        if not chunk.startswith("-"):
            continue
        name = chunk.split()[1]
        rects = defaultdict(list)
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+) \+ LAYERS (\S+) (\S+) (\S+) \+ CUTSPACING (\d+) (\d+) "
                         r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", chunk)
        if rule:
            cut_x, cut_y, bottom, cut, top, space_x, space_y, bx, by, tx, ty = rule.groups()
            rows, columns = 1, 1
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", chunk)
            if rowcol:
                rows, columns = int(rowcol.group(1)), int(rowcol.group(2))
            width = (columns * int(cut_x) + (columns - 1) * int(space_x)) / units
            height = (rows * int(cut_y) + (rows - 1) * int(space_y)) / units
            dx, dy = 0.0, 0.0
            offset = re.search(r"\+ (?:ORIGIN|OFFSET) (-?\d+) (-?\d+)", chunk)
            if offset:
                dx, dy = int(offset.group(1)) / units, int(offset.group(2)) / units
            array = (dx - width / 2, dy - height / 2, dx + width / 2, dy + height / 2)
            rects[cut] = [array] * (rows * columns)
            for layer, ex, ey in ((bottom, bx, by), (top, tx, ty)):
                ex, ey = int(ex) / units, int(ey) / units
                rects[layer].append((array[0] - ex, array[1] - ey, array[2] + ex, array[3] + ey))
        else:
            for match in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", chunk):
                layer = match.group(1)
                x0, y0, x1, y1 = (int(v) / units for v in match.groups()[1:])
                rects[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        ordered = sorted(rects, key=lambda layer: layers[layer].index)
        cuts = [layer for layer in ordered if layers[layer].kind == "CUT"]
        metals = [layer for layer in ordered if layers[layer].kind == "ROUTING"]
        if len(cuts) != 1 or len(metals) != 2:
            raise ValueError("via %s is not one cut layer between two metals" % name)
        vias[name] = (metals[0], cuts[0], metals[1], len(rects[cuts[0]]),
                      {layer: envelope(rects[layer]) for layer in metals})
    return vias


def envelope(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def shifted(box, x, y):
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


# SUPPLY WIRING OF ONE NET
def read_special_net(text, units, net, vias):
    wires = defaultdict(list)
    placed_vias = []
    body = lefdef.section(text, "SPECIALNETS")
    match = re.search(r"^\s*-\s+%s\s(.*?);" % re.escape(net), body, re.M | re.S)
    if not match:
        raise ValueError("net %s is not in SPECIALNETS" % net)
    use = re.search(r"\+\s*USE\s+(\w+)", match.group(1))
    for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD \S+)\s|\bNEW\s", match.group(1))[1:]:
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        if words[0] == "RECT":
            continue
        layer, width = words[0], float(words[1]) / units
        points = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "(":
                x = words[index + 1]
                y = words[index + 2]
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units))
                index = words.index(")", index) + 1
            elif word in vias:
                x, y = points[-1]
                bottom, cut, top, cuts, metals = vias[word]
                placed_vias.append((bottom, top, cut, cuts,
                                    envelope([shifted(box, x, y) for box in metals.values()]), word))
                for metal, box in metals.items():
                    wires[metal].append(shifted(box, x, y))
                index += 1
            elif word == "+" and words[index + 1] == "SHAPE":
                index += 3
            elif word == "+" and words[index + 1] in ("MASK", "STYLE"):
                index += 3
            elif word == "+":
                break
            else:
                raise ValueError("via %s on net %s has no definition" % (word, net))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            half = width / 2
            wires[layer].append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    for match in re.finditer(r"\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1)):
        x0, y0, x1, y1 = (int(v) / units for v in match.groups()[1:])
        wires[match.group(1)].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return wires, placed_vias, use.group(1) if use else "POWER"


# Pin shapes of the net's ports and of the macros and pads on its kind of supply.
def add_pin_shapes(text, units, net, use, macros, wires):
    for chunk in lefdef.section(text, "PINS").split(";"):
        if not re.search(r"\+\s*NET\s+%s\s" % re.escape(net), chunk + " "):
            continue
        for port in re.split(r"\+\s*PORT\b", chunk)[1:] or [chunk]:
            placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not placed:
                continue
            px, py = int(placed.group(1)) / units, int(placed.group(2)) / units
            orient = placed.group(3)
            for shape in re.finditer(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                x0, y0, x1, y1 = (int(v) / units for v in shape.groups()[1:])
                corners = [rotate(orient, x, y) for x, y in ((x0, y0), (x1, y1))]
                wires[shape.group(1)].append((px + min(c[0] for c in corners), py + min(c[1] for c in corners),
                                              px + max(c[0] for c in corners), py + max(c[1] for c in corners)))
    # Pins that the net's connection list names one by one (a bond pad's
    # signal pin on a supply pad) count whatever their use.
    named = set()
    statement = re.search(r"^\s*-\s+%s\s(.*?);" % re.escape(net), lefdef.section(text, "SPECIALNETS"), re.M | re.S)
    if statement:
        for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.group(1).split("+")[0]):
            if component not in ("*", "PIN"):
                named.add((component, pin))
    named_components = {component for component, _ in named}
    for component in lefdef.read_components(text, units).values():
        macro = macros.get(component.master)
        if macro is None or component.status == "UNPLACED":
            continue
        if macro.kind not in ("BLOCK", "PAD") and component.name not in named_components:
            continue
        for pin_name, pin in macro.pins.items():
            if pin.use != use and (component.name, pin_name) not in named:
                continue
            for layer, x0, y0, x1, y1 in pin.rects:
                a = lefdef.transform(component.orient, macro.width, macro.height, x0, y0)
                b = lefdef.transform(component.orient, macro.width, macro.height, x1, y1)
                wires[layer].append((component.x + min(a[0], b[0]), component.y + min(a[1], b[1]),
                                     component.x + max(a[0], b[0]), component.y + max(a[1], b[1])))


# Pin shapes of a port are given about its placed point.
def rotate(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def limit_for(layer, key):
    table = layer.current_limit
    value = table[0][1]
    for threshold, entry in table:
        if key >= threshold:
            value = entry
    return value


# CHECK ONE NET
def check_net(csv_path, net, text, units, layers, macros, vias, outcome):
    wires, placed_vias, use = read_special_net(text, units, net, vias)
    add_pin_shapes(text, units, net, use, macros, wires)
    wire_index = defaultdict(Index)
    for layer, boxes in wires.items():
        for box in boxes:
            wire_index[layer].add(box, box)
    via_index = Index()
    for number, via in enumerate(placed_vias):
        via_index.add(via[4], number)
    cell_index = Index()
    for component in lefdef.read_components(text, units).values():
        macro = macros.get(component.master)
        if macro and macro.kind in ("CORE", "PAD") and component.status != "UNPLACED":
            cell_index.add(lefdef.bbox(component, macro), component.name)

    worst = {}
    unmatched = defaultdict(int)
    in_cells = [0, 0.0]
    via_current = defaultdict(float)
    rows = 0
    with open(csv_path, newline="") as handle:
        reader = csv.DictReader(handle)
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            outcome.append("%s lacks the columns %s (has %s)" % (csv_path, ", ".join(missing), reader.fieldnames))
            return
        for row in reader:
            rows += 1
            layer0, layer1 = row["Node0 Layer"], row["Node1 Layer"]
            x0, y0 = float(row["Node0 X location"]), float(row["Node0 Y location"])
            x1, y1 = float(row["Node1 X location"]), float(row["Node1 Y location"])
            current = abs(float(row["Current"])) * 1e3
            if layer0 == layer1:
                if x0 == x1 and y0 == y1:
                    continue
                width = segment_width(wire_index[layer0], x0, y0, x1, y1)
                if width is None and inside_cells(wire_index[layer0], cell_index, (x0, y0), (x1, y1)):
                    in_cells[0] += 1
                    in_cells[1] = max(in_cells[1], current)
                    continue
                if width is None:
                    unmatched[layer0] += 1
                    continue
                density = current / width
                ratio = density / limit_for(layers[layer0], width)
                if ratio > worst.get(layer0, (-1.0,))[0]:
                    worst[layer0] = (ratio, density, "mA/um", width, (x0, y0, x1, y1))
            else:
                number = find_via(via_index, placed_vias, layer0, layer1, (x0, y0), (x1, y1))
                if number is None:
                    unmatched["%s-%s" % (layer0, layer1)] += 1
                    continue
                via_current[number] += current

    # The kit's technology LEF gives cut layers a limit per cut, not per um2
    # as the LEF standard reads, so a via's current is shared over its cuts.
    for number, current in via_current.items():
        bottom, top, cut, cuts, box, name = placed_vias[number]
        per_cut = current / cuts
        ratio = per_cut / limit_for(layers[cut], 0.0)
        if ratio > worst.get(cut, (-1.0,))[0]:
            worst[cut] = (ratio, per_cut, "mA/cut", cuts, box)

    print("%s: %d segments from %s" % (net, rows, csv_path))
    # The supply metal inside a standard cell or a pad ring cell, off its pin
    # shapes, is the kit's design, not ours.
    print("  %d segments run inside standard or pad ring cells off their pin shapes, up to %.4g mA, not judged" % tuple(in_cells))
    for layer in sorted(worst, key=lambda name: layers[name].index):
        ratio, density, unit, size, where = worst[layer]
        print("  %-10s worst %.3f of the limit: %.4g %s (limit %.4g) at %.2f,%.2f" % (
            layer, ratio, density, unit, limit_for(layers[layer], size if unit == "mA/um" else 0.0), where[0], where[1]))
        if ratio > 1.0:
            outcome.append("%s on %s: %.4g %s, %.2f times the limit, at %.2f,%.2f" % (
                net, layer, density, unit, ratio, where[0], where[1]))
    for layer, count in sorted(unmatched.items()):
        outcome.append("%s: %d segments on %s match no wire or via of the DEF" % (net, count, layer))
    if rows == 0:
        outcome.append("%s holds no segments" % csv_path)


# Width of the widest-running shape that holds both ends of a segment. Where
# no one shape does, a segment that shapes cover end to end, each touching
# the next (a pad ring's rail passing through the pins of several cells),
# takes the narrowest width along it; a slanted one, each shape's smaller
# side.
STEP = 0.25         # um, between the points at which a covered segment is tried


def segment_width(index, x0, y0, x1, y1):
    def across(box):
        if y0 == y1:
            return box[2] - box[0], box[3] - box[1]
        if x0 == x1:
            return box[3] - box[1], box[2] - box[0]
        return 0.0, min(box[2] - box[0], box[3] - box[1])

    def holds(box, x, y):
        return box[0] - SLACK <= x <= box[2] + SLACK and box[1] - SLACK <= y <= box[3] + SLACK

    best = None
    for box, _ in index.at((x0 + x1) / 2, (y0 + y1) / 2):
        if not (holds(box, x0, y0) and holds(box, x1, y1)):
            continue
        run, width = across(box)
        if best is None or run > best[0]:
            best = (run, width)
    if best:
        return best[1]
    length = abs(x1 - x0) + abs(y1 - y0)
    steps = max(1, int(length / STEP))
    narrowest = None
    for step in range(steps + 1):
        x = x0 + (x1 - x0) * step / steps
        y = y0 + (y1 - y0) * step / steps
        widths = [across(box)[1] for box, _ in index.at(x, y)]
        if not widths:
            return None
        narrowest = max(widths) if narrowest is None else min(narrowest, max(widths))
    return narrowest


# The solver may put a via's nodes a little off its outline, at the nodes
# of the wires that it joins, so the nearest via of that layer pair counts.
# A segment from the rails into a cell's own supply pin.
def inside_cells(wire_index, cell_index, *points):
    off_wires = [p for p in points if not any(True for _ in wire_index.at(*p))]
    if off_wires:
        return all(any(True for _ in cell_index.at(*p)) for p in off_wires)
    # Both ends on pin shapes of cells in a row, the metal between them
    # inside a cell and off every pin shape (a pad ring's rail through a
    # filler cell).
    middle = tuple((a + b) / 2 for a, b in zip(*points))
    return not any(True for _ in wire_index.at(*middle)) and any(True for _ in cell_index.at(*middle))


def find_via(index, placed_vias, layer0, layer1, point0, point1):
    best = (VIA_REACH, None)
    for point in (point0, point1):
        for distance, number in index.near(*point):
            if {placed_vias[number][0], placed_vias[number][1]} == {layer0, layer1} and distance <= best[0]:
                best = (distance, number)
    return best[1]


def main():
    parser = argparse.ArgumentParser(description="DC current density of every supply segment and via against the technology LEF.")
    parser.add_argument("ir_dir", help="the sign-off run's ir folder, with NET.current.csv for each supply")
    parser.add_argument("def_file", help="the DEF that the sign-off run judged")
    parser.add_argument("--lef", nargs="+", default=[], help="macro and pad LEFs, for their supply pins")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                        "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
    args = parser.parse_args()

    files = sorted(Path(args.ir_dir).glob("*.current.csv"))
    for path in [args.tech_lef, args.def_file] + args.lef:
        if not Path(path).is_file():
            sys.exit("current_density: missing input %s" % path)
    if not files:
        sys.exit("current_density: no *.current.csv in %s" % args.ir_dir)

    layers, macros, _ = lefdef.read_lef([args.tech_lef] + args.lef)
    limited = [name for name, layer in layers.items() if layer.current_limit]
    print("limits from %s: %s" % (args.tech_lef, ", ".join(
        "%s %g" % (name, layers[name].current_limit[0][1]) for name in limited)))
    with open(args.def_file) as handle:
        text = handle.read()
    units = lefdef.read_units(text)
    vias = read_vias(text, units, layers)

    outcome = []
    for path in files:
        net = path.name[:-len(".current.csv")]
        try:
            check_net(path, net, text, units, layers, macros, vias, outcome)
        except (ValueError, KeyError) as error:
            outcome.append("%s: %s" % (net, error))
    if outcome:
        print("CURRENT DENSITY FAIL: %d faults" % len(outcome))
        for fault in outcome:
            print("  " + fault)
        sys.exit(1)
    print("CURRENT DENSITY PASS")


if __name__ == "__main__":
    main()
