import re
from dataclasses import dataclass, field


@dataclass
class Layer:
    name: str
    kind: str                      # ROUTING, CUT, MASTERSLICE, ...
    index: int                     # order from the substrate up
    width: float = 0.0
    current_limit: list = field(default_factory=list)   # [(width or cut area, mA)], one entry for a single value


@dataclass
class Pin:
    direction: str
    use: str
    rects: list                    # (layer, x0, y0, x1, y1) in um, macro coordinates


@dataclass
class Macro:
    name: str
    kind: str                      # CORE, BLOCK, PAD, ...
    subkind: str                   # SPACER, ANTENNACELL, INPUT, ... or ""
    width: float
    height: float
    pins: dict


@dataclass
class Component:
    name: str
    master: str
    status: str                    # PLACED, FIXED, COVER or UNPLACED
    x: float
    y: float
    orient: str


@dataclass
class Port:
    name: str
    net: str
    direction: str
    use: str
    layer: str
    x: float
    y: float


@dataclass
class Design:
    name: str
    units: float
    die: tuple
    rows: list                     # (x0, y0, x1, y1) in um
    components: dict
    ports: dict
    blockages: list                # (PLACEMENT or layer name, soft, [rects])
    nets: dict                     # net -> [(instance or PIN, pin)]
    routed: bool

    def core(self):
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[3] for r in self.rows))


# LEF
def read_lef(paths):
    layers = {}
    macros = {}
    sites = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"#[^\n]*", "", handle.read())
        for match in re.finditer(r"^\s*SITE\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            name, body = match.groups()
            kind = re.search(r"\bTYPE\s+(\w+)", body)
            if not kind:
                continue
            layer = Layer(name, kind.group(1), len(layers))
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            if width:
                layer.width = float(width.group(1))
            layer.current_limit = read_current_limit(body)
            layers[name] = layer
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            name, body = match.groups()
            kind = re.search(r"\bCLASS\s+(\w+)\s*(\w*)\s*;", body)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s|$)", body, re.M | re.S):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
                use = re.search(r"\bUSE\s+(\w+)", pin_body)
                rects = []
                layer = None
                for token in re.finditer(r"\bLAYER\s+(\S+)\s*;|\bRECT\s+([-\d.\s]+);", pin_body):
                    if token.group(1):
                        layer = token.group(1)
                    else:
                        x0, y0, x1, y1 = (float(v) for v in token.group(2).split()[:4])
                        rects.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                pins[pin_name] = Pin(direction.group(1) if direction else "INPUT",
                                     use.group(1) if use else "SIGNAL", rects)
            macros[name] = Macro(name, kind.group(1) if kind else "CORE", kind.group(2) if kind else "",
                                 float(size.group(1)), float(size.group(2)), pins)
    return layers, macros, sites


# DCCURRENTDENSITY AVERAGE value ; or a WIDTH or CUTAREA table with TABLEENTRIES.
def read_current_limit(body):
    match = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);(\s*TABLEENTRIES\s+([^;]*);)?", body)
    if not match:
        return []
    words = match.group(1).split()
    if words[0] in ("WIDTH", "CUTAREA"):
        keys = [float(v) for v in words[1:]]
        values = [float(v) for v in match.group(3).split()]
        if len(keys) != len(values):
            raise ValueError("DCCURRENTDENSITY table with %d keys and %d entries" % (len(keys), len(values)))
        return list(zip(keys, values))
    return [(0.0, float(words[0]))]


# DEF
def section(text, name):
    match = re.search(r"^\s*%s\b[^;]*;(.*?)^\s*END\s+%s\b" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


def statements(body):
    for chunk in body.split(";"):
        chunk = chunk.strip()
        if chunk.startswith("-"):
            yield chunk[1:].split()


def read_units(text):
    return float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))


def read_components(text, units):
    components = {}
    for words in statements(section(text, "COMPONENTS")):
        name, master = words[0], words[1]
        status, x, y, orient = "UNPLACED", 0.0, 0.0, "N"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                status = word
                x, y = float(words[index + 2]) / units, float(words[index + 3]) / units
                orient = words[index + 5]
                break
        components[name] = Component(name, master, status, x, y, orient)
    return components


def read_def(path, sites):
    with open(path) as handle:
        text = handle.read()
    units = read_units(text)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M).group(1)
    die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, orient, nx, ny, sx, sy = match.groups()
        x, y = float(x) / units, float(y) / units
        site_width, site_height = sites[site]
        width = (int(nx) - 1) * float(sx) / units + site_width
        height = (int(ny) - 1) * float(sy) / units + site_height
        rows.append((x, y, x + width, y + height))

    components = read_components(text, units)

    ports = {}
    for words in statements(section(text, "PINS")):
        port = Port(words[0], "", "INPUT", "SIGNAL", "", None, None)
        for index, word in enumerate(words[:-1]):
            if word == "NET":
                port.net = words[index + 1]
            elif word == "DIRECTION":
                port.direction = words[index + 1]
            elif word == "USE":
                port.use = words[index + 1]
            elif word == "LAYER" and not port.layer:
                port.layer = words[index + 1]
            elif word in ("PLACED", "FIXED", "COVER") and port.x is None:
                port.x, port.y = float(words[index + 2]) / units, float(words[index + 3]) / units
        ports[port.name] = port

    blockages = []
    for chunk in section(text, "BLOCKAGES").split(";"):
        words = chunk.split()
        if not words or words[0] != "-":
            continue
        kind = "PLACEMENT" if words[1] == "PLACEMENT" else words[2]
        soft = "SOFT" in words or "PARTIAL" in words
        rects = []
        for match in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", chunk):
            x0, y0, x1, y1 = (float(v) / units for v in match.groups())
            rects.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        blockages.append((kind, soft, rects))

    # Pad nets may be special, so both sections give connections.
    nets = {}
    routed = False
    for title in ("SPECIALNETS", "NETS"):
        for chunk in section(text, title).split(";"):
            chunk = chunk.strip()
            if not chunk.startswith("-"):
                continue
            head = re.split(r"\s\+\s", chunk, maxsplit=1)
            name = head[0][1:].split()[0]
            nets.setdefault(name, []).extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]))
            if title == "NETS" and len(head) > 1 and re.search(r"\+\s*(ROUTED|FIXED)\s", "+ " + head[1]):
                routed = True
    return Design(design, units, tuple(die), rows, components, ports, blockages, nets, routed)


def unescape(name):
    return name.replace("\\", "")


# GEOMETRY
# Placed position of a point of a macro, for the DEF orientations.
def transform(orient, width, height, x, y):
    return {
        "N": (x, y),
        "S": (width - x, height - y),
        "W": (height - y, x),
        "E": (y, width - x),
        "FN": (width - x, y),
        "FS": (x, height - y),
        "FW": (y, x),
        "FE": (height - y, width - x),
    }[orient]


def placed_size(orient, width, height):
    return (height, width) if orient in ("W", "E", "FW", "FE") else (width, height)


def bbox(component, macro):
    width, height = placed_size(component.orient, macro.width, macro.height)
    return (component.x, component.y, component.x + width, component.y + height)


def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def nearest_edge(box, x, y):
    distances = {"west": x - box[0], "east": box[2] - x, "south": y - box[1], "north": box[3] - y}
    return min(distances, key=distances.get)
