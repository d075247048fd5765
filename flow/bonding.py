#!/usr/bin/env python3
import argparse
import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pad_list  # noqa: E402

# PACKAGE
# Assumed figures of the 56-lead QFN, to be replaced by those of the
# package drawing. Lengths in um, from the centre of the package, on which
# the die is centred.
BODY = 7000.0
LEAD_PITCH = 400.0
LEAD_WIDTH = 200.0
LEAD_LENGTH = 400.0
PADDLE = 3200.0
STITCH_INSET = 150.0           # wire lands this far in from the lead's inner end
WIRE = 25.0                    # gold wire diameter

# RULES
MAX_LENGTH = 3500.0            # in plan
MAX_ANGLE = 45.0               # degrees off the bond pad's outward normal
MIN_SPACING = 2 * WIRE         # centre line to centre line, in plan
MIN_PADDLE_MARGIN = 200.0      # die edge to paddle edge, for the die attach

# PICTURE
IMAGE_SIZE = 2400              # pixels
DBU = 0.001
NAME_HEIGHT = 45.0
NAME_AT = 0.6                  # of the way from the bond pad to the lead
NAME_OFFSET = 45.0
COLOURS = {
    "core supply": 0xd02020,
    "core ground": 0x2040d0,
    "I/O supply": 0xe08000,
    "I/O ground": 0x108040,
    "signal": 0x202020,
}
COLOUR_NAMES = {"core supply": "red", "core ground": "blue", "I/O supply": "orange",
                "I/O ground": "green", "signal": "black"}


@dataclass
class Wire:
    lead: object
    start: tuple               # bond pad centre
    end: tuple                 # stitch on the lead
    length: float = 0.0
    angle: float = 0.0
    nearest: float = math.inf
    neighbour: int = 0
    misses: list = field(default_factory=list)


@dataclass
class Rule:
    name: str
    limit: str
    worst: str
    passed: bool


# GEOMETRY
def lead_centre(lead, per_side):
    along = (lead.site - (per_side - 1) / 2) * LEAD_PITCH
    return {"west": (-BODY / 2, along), "east": (BODY / 2, along),
            "south": (along, -BODY / 2), "north": (along, BODY / 2)}[lead.side]


def lead_box(lead, per_side):
    x, y = lead_centre(lead, per_side)
    dx, dy = pad_list.OUTWARD[lead.side]
    inner = (x - dx * LEAD_LENGTH, y - dy * LEAD_LENGTH)
    if dx:
        return (min(x, inner[0]), y - LEAD_WIDTH / 2, max(x, inner[0]), y + LEAD_WIDTH / 2)
    return (x - LEAD_WIDTH / 2, min(y, inner[1]), x + LEAD_WIDTH / 2, max(y, inner[1]))


def stitch(lead, per_side):
    x, y = lead_centre(lead, per_side)
    dx, dy = pad_list.OUTWARD[lead.side]
    depth = LEAD_LENGTH - STITCH_INSET
    return (x - dx * depth, y - dy * depth)


def cross(o, a, b):
    return (a[0] - o[0]) * (b[1] - o[1]) - (a[1] - o[1]) * (b[0] - o[0])


def segments_cross(p1, p2, q1, q2):
    d1, d2 = cross(q1, q2, p1), cross(q1, q2, p2)
    d3, d4 = cross(p1, p2, q1), cross(p1, p2, q2)
    return d1 * d2 < 0 and d3 * d4 < 0


def point_segment(p, a, b):
    vx, vy = b[0] - a[0], b[1] - a[1]
    t = max(0.0, min(1.0, ((p[0] - a[0]) * vx + (p[1] - a[1]) * vy) / (vx * vx + vy * vy)))
    return math.hypot(p[0] - a[0] - t * vx, p[1] - a[1] - t * vy)


def segment_distance(p1, p2, q1, q2):
    if segments_cross(p1, p2, q1, q2):
        return 0.0
    return min(point_segment(p1, q1, q2), point_segment(p2, q1, q2),
               point_segment(q1, p1, p2), point_segment(q2, p1, p2))


# READ
def keepout(design):
    # The keep-out is the hard placement blockage that the routing layers
    # are blocked over too.
    hard = [rect for kind, soft, rects in design.blockages if kind == "PLACEMENT" and not soft for rect in rects]
    routing = {rect for kind, soft, rects in design.blockages if kind != "PLACEMENT" for rect in rects}
    found = [rect for rect in hard if rect in routing]
    if len(found) != 1:
        sys.exit("bonding: found %d keep-outs in the DEF, not one" % len(found))
    return found[0]


def seal_ring(path, die):
    if not Path(path).is_file():
        sys.exit("bonding: missing input %s" % path)
    layout = kdb.Layout()
    layout.read(path)
    if not layout.top_cells():
        sys.exit("bonding: %s holds no cell" % path)
    top = layout.top_cells()[0]
    size = top.dbbox()
    if abs(size.width() - (die[2] - die[0])) > 0.01 or abs(size.height() - (die[3] - die[1])) > 0.01:
        sys.exit("bonding: the seal ring in %s is for a %.2f x %.2f um die, the DEF's die is %.2f x %.2f um"
                 % (path, size.width(), size.height(), die[2] - die[0], die[3] - die[1]))
    ring = kdb.Region()
    for index in layout.layer_indexes():
        shapes = kdb.Region(top.begin_shapes_rec(index))
        shapes.merge()
        for polygon in shapes.each():
            if polygon.holes():
                ring.insert(polygon)
    ring.merge()
    if ring.is_empty():
        sys.exit("bonding: no ring shape in %s" % path)

    # The kit's ring is a set of narrow concentric lines, drawn here as one
    # band from the outermost edge to the innermost.
    holes = [kdb.Polygon([point for point in polygon.each_point_hole(index)])
             for polygon in ring.each() for index in range(polygon.holes())]
    band = ring.hulls() - kdb.Region(min(holes, key=lambda hole: hole.area()))
    return band.transformed(kdb.ICplxTrans(layout.dbu / DBU))


# RULES
def wires_of(ring):
    die = ring.design.die
    middle = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    wires = []
    for lead in ring.leads:
        if lead.kind == "spare":
            continue
        start = (lead.x - middle[0], lead.y - middle[1])
        end = stitch(lead, ring.per_side)
        wire = Wire(lead, start, end)
        vx, vy = end[0] - start[0], end[1] - start[1]
        wire.length = math.hypot(vx, vy)
        dx, dy = pad_list.OUTWARD[lead.side]
        wire.angle = math.degrees(math.acos(max(-1.0, min(1.0, (vx * dx + vy * dy) / wire.length))))
        wires.append(wire)
    return wires


def judge(wires, die):
    crossings = []
    for index, wire in enumerate(wires):
        for other in wires[index + 1:]:
            if segments_cross(wire.start, wire.end, other.start, other.end):
                crossings.append((wire.lead.number, other.lead.number))
                wire.misses.append("crosses %d" % other.lead.number)
                other.misses.append("crosses %d" % wire.lead.number)
            distance = segment_distance(wire.start, wire.end, other.start, other.end)
            for one, two in ((wire, other), (other, wire)):
                if distance < one.nearest:
                    one.nearest, one.neighbour = distance, two.lead.number
    for wire in wires:
        if wire.length > MAX_LENGTH:
            wire.misses.append("length")
        if wire.angle > MAX_ANGLE:
            wire.misses.append("angle")
        if wire.nearest < MIN_SPACING and not any(m.startswith("crosses") for m in wire.misses):
            wire.misses.append("spacing to %d" % wire.neighbour)

    longest = max(wires, key=lambda w: w.length)
    steepest = max(wires, key=lambda w: w.angle)
    closest = min(wires, key=lambda w: w.nearest)
    margin = (PADDLE - max(die[2] - die[0], die[3] - die[1])) / 2
    return [
        Rule("wire length in plan", "at most %.2f mm" % (MAX_LENGTH / 1000),
             "%.3f mm, lead %d" % (longest.length / 1000, longest.lead.number), longest.length <= MAX_LENGTH),
        Rule("angle off the bond pad's outward normal", "at most %.0f degrees" % MAX_ANGLE,
             "%.1f degrees, lead %d" % (steepest.angle, steepest.lead.number), steepest.angle <= MAX_ANGLE),
        Rule("crossing wires", "none",
             ", ".join("%d and %d" % pair for pair in crossings) or "none", not crossings),
        Rule("spacing between wires in plan, centre lines", "at least %.0f um" % MIN_SPACING,
             "%.1f um, leads %d and %d" % (closest.nearest, closest.lead.number, closest.neighbour),
             closest.nearest >= MIN_SPACING),
        Rule("die edge to paddle edge", "at least %.2f mm" % (MIN_PADDLE_MARGIN / 1000),
             "%.3f mm" % (margin / 1000), margin >= MIN_PADDLE_MARGIN),
    ]


# PICTURE
class Drawing:
    def __init__(self):
        self.layout = kdb.Layout()
        self.layout.dbu = DBU
        self.top = self.layout.create_cell("bonding")
        self.styles = []
        self.text = kdb.TextGenerator.default_generator()

    def layer(self, fill, frame, dither=0, width=1):
        number = len(self.styles) + 1
        self.styles.append((number, fill, frame, dither, width))
        return self.layout.layer(number, 0)

    def box(self, layer, box):
        self.top.shapes(layer).insert(kdb.DBox(*box))

    def wire(self, layer, start, end, width):
        self.top.shapes(layer).insert(kdb.DPath([kdb.DPoint(*start), kdb.DPoint(*end)], width))

    def region(self, layer, region):
        self.top.shapes(layer).insert(region)

    # Centred on x, y, turned by an angle in degrees.
    def label(self, layer, string, height, x, y, angle=0.0):
        glyphs = self.text.text(string.upper(), self.layout.dbu, height / 0.7)   # capitals are 0.7 of the size
        box = glyphs.bbox()
        glyphs.move(-box.center().x, -box.center().y)
        glyphs.transform(kdb.ICplxTrans(1.0, angle, False, int(round(x / self.layout.dbu)),
                                        int(round(y / self.layout.dbu))))
        self.top.shapes(layer).insert(glyphs)

    def save(self, path, view_box):
        view = klay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        for number, fill, frame, dither, width in self.styles:
            node = klay.LayerPropertiesNode()
            node.source = "%d/0" % number
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = dither
            node.width = width
            view.insert_layer(view.end_layers(), node)
        view.save_image_with_options(path, IMAGE_SIZE, IMAGE_SIZE, 0, 2, 0, kdb.DBox(*view_box), False)


def draw(ring, wires, keepout_box, seal, path):
    die = ring.design.die
    middle = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)

    def shift(box):
        return (box[0] - middle[0], box[1] - middle[1], box[2] - middle[0], box[3] - middle[1])

    drawing = Drawing()
    body = drawing.layer(0xf4f4f4, 0x404040, 0, 2)
    paddle = drawing.layer(0xd8d8d8, 0x909090)
    leads = drawing.layer(0xd4a94a, 0x8a6d1f)
    spares = drawing.layer(0xffffff, 0x8a6d1f, 1, 2)
    die_layer = drawing.layer(0xe6edf5, 0x303030, 0, 2)
    seal_layer = drawing.layer(0x606060, 0x606060)
    keepout_layer = drawing.layer(0xd03030, 0xd03030, 5, 2)
    pad_cells = drawing.layer(0xb8c4d8, 0x607090)
    bond_pads = drawing.layer(0x203060, 0x203060)
    miss = drawing.layer(0xff00ff, 0xff00ff)
    wire_layers = {kind: drawing.layer(colour, colour) for kind, colour in COLOURS.items()}
    numbers = drawing.layer(0x000000, 0x000000)
    names = drawing.layer(0x303030, 0x303030)

    # Package
    drawing.box(body, (-BODY / 2, -BODY / 2, BODY / 2, BODY / 2))
    drawing.box(paddle, (-PADDLE / 2, -PADDLE / 2, PADDLE / 2, PADDLE / 2))
    marker = kdb.DPolygon.ellipse(kdb.DBox(-BODY / 2 + 150, BODY / 2 - 350, -BODY / 2 + 350, BODY / 2 - 150), 32)
    drawing.region(numbers, kdb.Region(marker.to_itype(drawing.layout.dbu)))
    for lead in ring.leads:
        drawing.box(spares if lead.kind == "spare" else leads, lead_box(lead, ring.per_side))
        x, y = lead_centre(lead, ring.per_side)
        dx, dy = pad_list.OUTWARD[lead.side]
        drawing.label(numbers, str(lead.number), 150, x + dx * 200, y + dy * 170)
    drawing.label(numbers, "%s in a %d-lead QFN, top view" % (ring.design.name, pad_list.LEADS), 180,
                  0, BODY / 2 + 600)

    # Die
    drawing.box(die_layer, shift(die))
    drawing.region(seal_layer, seal.moved(kdb.Vector(int(round(-middle[0] / drawing.layout.dbu)),
                                                     int(round(-middle[1] / drawing.layout.dbu)))))
    drawing.box(keepout_layer, shift(keepout_box))
    for lead in ring.leads:
        if lead.kind == "spare":
            continue
        drawing.box(pad_cells, shift(lead.pad_box))
        drawing.box(bond_pads, shift(lead.bond_box))

    # Wires
    # Each net's name runs along its wire, where the wires have fanned out,
    # and reads from the left or from below.
    for wire in wires:
        kind = wire.lead.kind if wire.lead.kind in COLOURS else "signal"
        if wire.misses:
            drawing.wire(miss, wire.start, wire.end, 4 * WIRE)
        drawing.wire(wire_layers[kind], wire.start, wire.end, WIRE)
        vx, vy = wire.end[0] - wire.start[0], wire.end[1] - wire.start[1]
        heading = math.degrees(math.atan2(vy, vx))
        if heading > 90.0:
            heading -= 180.0
        elif heading <= -90.0:
            heading += 180.0
        normal = (-math.sin(math.radians(heading)), math.cos(math.radians(heading)))
        x = wire.start[0] + NAME_AT * vx + NAME_OFFSET * normal[0]
        y = wire.start[1] + NAME_AT * vy + NAME_OFFSET * normal[1]
        drawing.label(names, wire.lead.net, NAME_HEIGHT, x, y, heading)

    drawing.save(str(path), (-BODY / 2 - 600, -BODY / 2 - 450, BODY / 2 + 600, BODY / 2 + 750))


# REPORT
def write_rst(ring, wires, rules, keepout_box, path):
    die = ring.design.die
    spare = [lead.number for lead in ring.leads if lead.kind == "spare"]
    class_net = {lead.kind: lead.net for lead in ring.leads if lead.kind in COLOURS}
    colours = ", ".join("%s for ``%s``" % (COLOUR_NAMES[kind], class_net[kind])
                        for kind in COLOURS if kind in class_net)
    paragraph = pad_list.paragraph
    lines = ["Bonding diagram", "==============="]
    lines += paragraph(
        "The die of ``%s`` is bonded into a %d-lead QFN with one gold wire from each of its %d bond pads "
        "to the lead of the same position. Leads are numbered as in the pad list, lead 1 at the north end "
        "of the west side and counter-clockwise as seen from the top. Leads %s stay unbonded, kept for "
        "the process monitor of the next revision."
        % (ring.design.name, pad_list.LEADS, len(wires), pad_list.spans(spare)))
    lines += ["", ".. image:: images/bonding.png", "   :width: 640",
              "   :alt: die in the QFN frame, one wire from each bond pad to its lead, leads numbered"]
    lines += paragraph(
        "The picture shows the package body with a dot at lead 1, the die paddle, the leads (spare ones "
        "hollow), the die of %.2f x %.2f um with its seal ring, the pad cells, the bond pads and the "
        "%.0f x %.0f um keep-out in the north-east corner of the core (hatched). Wires are %s and %s for "
        "signals, and a wire that misses a rule is drawn over magenta."
        % (die[2] - die[0], die[3] - die[1], keepout_box[2] - keepout_box[0], keepout_box[3] - keepout_box[1],
           colours, COLOUR_NAMES["signal"]))

    lines += ["", "Package", "-------"]
    lines += paragraph("The package figures below are assumed until the package drawing is fixed. "
                       "The die is centred on the paddle.")
    lines += [""] + pad_list.table(["Figure", "Assumed"], [
        ["body", "%.2f x %.2f mm" % (BODY / 1000, BODY / 1000)],
        ["leads", "%d a side, centred, at %.2f mm pitch" % (ring.per_side, LEAD_PITCH / 1000)],
        ["lead", "%.2f mm wide, %.2f mm long" % (LEAD_WIDTH / 1000, LEAD_LENGTH / 1000)],
        ["die paddle", "%.2f x %.2f mm" % (PADDLE / 1000, PADDLE / 1000)],
        ["wire", "%.0f um gold" % WIRE],
        ["stitch on the lead", "on its centre line, %.2f mm in from its inner end" % (STITCH_INSET / 1000)],
    ])

    lines += ["", "Rules", "-----"]
    lines += paragraph(
        "Each wire is taken as a straight line in plan from the centre of its bond pad to its stitch on "
        "the lead. The length limit is held at the short end of what is usual for %.0f um gold wire, "
        "because the moulding compound sweeps long wires toward their neighbours. The angle is that "
        "between the wire and the outward normal of the die edge at its bond pad. The die edge is held "
        "back from the paddle's edge to leave room for the die attach." % WIRE)
    lines += [""] + pad_list.table(
        ["Rule", "Limit", "Worst", "Result"],
        [[rule.name, rule.limit, rule.worst, "pass" if rule.passed else "**MISS**"] for rule in rules])
    missed = [rule.name for rule in rules if not rule.passed]
    lines += paragraph("All %d rules pass." % len(rules) if not missed else
                       "%d of %d rules miss: %s." % (len(missed), len(rules), ", ".join(missed)))

    lines += ["", "Wires", "-----"]
    lines += paragraph("Lengths are in plan, without the loop. The nearest wire is the one whose centre "
                       "line comes closest.")
    rows = []
    for wire in sorted(wires, key=lambda w: w.lead.number):
        rows.append([str(wire.lead.number), wire.lead.side, "``%s``" % wire.lead.net,
                     "%.3f" % (wire.length / 1000), "%.1f" % wire.angle,
                     "%.0f (%d)" % (wire.nearest, wire.neighbour),
                     "**MISS** %s" % ", ".join(wire.misses) if wire.misses else "pass"])
    lines += [""] + pad_list.table(
        ["Lead", "Side", "Net", "Length (mm)", "Angle (deg)", "Nearest wire (um, lead)", "Result"], rows)

    lines += ["", "Generation", "----------"]
    lines += paragraph("This page and its picture are generated from the chip's final DEF and its seal "
                       "ring by ``flow/bonding.py`` with ``make bonding``, which writes them beside the "
                       "final layout and copies them into the documents.")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Bonding diagram of the chip in its 56-lead QFN from the final DEF.")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--seal", required=True, help="the chip's seal ring GDS")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    ring = pad_list.load(args.def_path, args.lef)
    keepout_box = keepout(ring.design)
    seal = seal_ring(args.seal, ring.design.die)
    wires = wires_of(ring)
    rules = judge(wires, ring.design.die)
    draw(ring, wires, keepout_box, seal, args.png)
    write_rst(ring, wires, rules, keepout_box, args.rst)

    for rule in rules:
        print("%-44s %-22s %-28s %s" % (rule.name, rule.limit, rule.worst, "pass" if rule.passed else "MISS"))
    for wire in wires:
        if wire.misses:
            print("  lead %d (%s): %s" % (wire.lead.number, wire.lead.net, ", ".join(wire.misses)))
    missed = [rule.name for rule in rules if not rule.passed]
    if missed:
        print("BONDING: %d of %d rules miss: %s" % (len(missed), len(rules), ", ".join(missed)))
    else:
        print("BONDING: %d wires, all %d rules pass" % (len(wires), len(rules)))


if __name__ == "__main__":
    main()
