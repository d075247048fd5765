#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# RING
# A pad ring as the chip's floorplan places it, on a smaller die, with
# nothing inside. Each bad case changes one thing.
DIE = 2000.0
RING_OFFSET = 140.0            # die edge to the pad cells, past the bond pads
PAD_WIDTH, PAD_DEPTH = 80.0, 180.0
BOND = 70.0
FILLER = 50.0
SITES = 14

WEST = ["west_iovss", "l2_data3", "l2_data2", "l2_clk", "l2_data1", "l2_data0", "west_vss", "west_vdd",
        "l1_data0", "l1_data1", "l1_clk", "l1_data2", "l1_data3", "west_iovdd"]
SOUTH = ["south_iovdd", "south_vdd0", "south_vss0", "south_iovss", "epoch", "rst_n", "clk_core", "south_vdd1",
         "south_vss1", "spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "alarm"]
EAST = ["east_iovss", "scan_in0", "scan_out0", "scan_in1", "scan_out1", "east_vdd", "east_vss", "test_mode",
        "scan_en", "scan_in2", "scan_out2", "scan_in3", "scan_out3", "east_iovdd"]
NORTH = ["north_vdd0", "north_vss0", "north_iovdd", "north_vdd1", "north_vss1", "north_vdd2", "north_vss2",
         "north_iovss", "north_vdd3", "north_vss3", None, None, None, None]

SUPPLIES = {"iovdd": ("sg13g2_IOPadIOVdd", "IOVDD", "POWER"), "iovss": ("sg13g2_IOPadIOVss", "IOVSS", "GROUND"),
            "vdd": ("sg13g2_IOPadVdd", "VDD", "POWER"), "vss": ("sg13g2_IOPadVss", "VSS", "GROUND")}
OUTPUTS = {"spi_miso": "sg13g2_IOPadOut16mA", "alarm": "sg13g2_IOPadOut16mA"}


def um(value):
    return int(round(value * 1000))


def supply(name):
    match = re.match(r"(west|south|east|north)_(iovdd|iovss|vdd|vss)\d?$", name)
    return SUPPLIES[match.group(2)] if match else None


def port(name):
    match = re.match(r"(l1_data|l2_data|scan_in|scan_out)(\d)$", name)
    return "%s[%s]" % match.groups() if match else name


def master(name):
    if supply(name):
        return supply(name)[0]
    if name.startswith("scan_out"):
        return "sg13g2_IOPadOut4mA"
    return OUTPUTS.get(name, "sg13g2_IOPadIn")


# Pad cell origin, its orientation and the bond pad's origin, for a site.
def placement(side, site):
    pitch = (DIE - 2 * (RING_OFFSET + PAD_DEPTH)) / SITES
    along = round(RING_OFFSET + PAD_DEPTH + (site + 0.5) * pitch - PAD_WIDTH / 2)
    inset = (PAD_WIDTH - BOND) / 2
    far = DIE - RING_OFFSET - PAD_DEPTH
    return {
        "west": ((RING_OFFSET, along), "FW", (RING_OFFSET - BOND, along + inset)),
        "east": ((far, along), "W", (DIE - RING_OFFSET, along + inset)),
        "south": ((along, RING_OFFSET), "N", (along + inset, RING_OFFSET - BOND)),
        "north": ((along, far), "FS", (along + inset, DIE - RING_OFFSET)),
    }[side]


def ring(case):
    components, pins, nets = [], [], {}
    far = DIE - RING_OFFSET - PAD_DEPTH
    for x, y in ((RING_OFFSET, RING_OFFSET), (far, RING_OFFSET), (RING_OFFSET, far), (far, far)):
        components.append("- corner_%d_%d sg13g2_Corner + FIXED ( %d %d ) N ;" % (x, y, um(x), um(y)))

    north = NORTH[-4:] + NORTH[:-4] if case == "spare_west" else NORTH
    supply_ports = {}
    for side, pads in (("west", WEST), ("south", SOUTH), ("east", EAST), ("north", north)):
        for site, name in enumerate(pads):
            if name is None:
                if case == "no_filler" and site == 12:
                    continue
                (x, y), orient, _ = placement(side, site)
                shift = (PAD_WIDTH - FILLER) / 2
                x, y = (x + shift, y) if side in ("south", "north") else (x, y + shift)
                components.append("- fill_%s_%d sg13g2_Filler10000 + FIXED ( %d %d ) %s ;"
                                  % (side, site, um(x), um(y), orient))
                continue
            (x, y), orient, (bx, by) = placement(side, site)
            instance = "u_pad_" + name
            components.append("- %s %s + FIXED ( %d %d ) %s ;" % (instance, master(name), um(x), um(y), orient))
            if not (case == "no_bond" and name == "alarm"):
                components.append("- IO_BOND_%s bondpad_70x70 + FIXED ( %d %d ) N ;" % (instance, um(bx), um(by)))
            if supply(name):
                _, net, use = supply(name)
                count = supply_ports.get(net, 0)
                supply_ports[net] = count + 1
                pin = net if count == 0 else "%s.%d" % (net, count)
                pins.append("- %s + NET %s + DIRECTION INOUT + USE %s + PORT + LAYER TopMetal2 ( -35000 -35000 ) "
                            "( 35000 35000 ) + FIXED ( %d %d ) N ;" % (pin, net, use, um(bx + BOND / 2), um(by + BOND / 2)))
                nets.setdefault(net, []).extend([("PIN", pin), ("IO_BOND_" + instance, "pad")])
                continue
            net = port(name)
            if case == "two_pads" and name == "scan_en":
                net = "test_mode"
            direction = "OUTPUT" if "Out" in master(name) else "INPUT"
            centre_x, centre_y = (x + PAD_DEPTH / 2, y + PAD_WIDTH / 2) if side in ("west", "east") \
                else (x + PAD_WIDTH / 2, y + PAD_DEPTH / 2)
            pins.append("- %s + NET %s + DIRECTION %s + USE SIGNAL + PORT + LAYER TopMetal1 ( -1500 -1500 ) "
                        "( 1500 1500 ) + FIXED ( %d %d ) N ;" % (port(name), port(name), direction,
                                                                 um(centre_x), um(centre_y)))
            nets.setdefault(port(name), []).append(("PIN", port(name)))
            nets.setdefault(net, []).extend([(instance, "pad"), ("IO_BOND_" + instance, "pad")])

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN sqm_chip ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( %d %d ) ;" % (um(DIE), um(DIE))]
    net_lines = ["- %s %s ;" % (net, " ".join("( %s %s )" % c for c in connections))
                 for net, connections in sorted(nets.items())]
    for title, items in (("COMPONENTS", components), ("PINS", pins), ("NETS", net_lines)):
        lines.append("%s %d ;" % (title, len(items)))
        lines += ["    " + item for item in items]
        lines.append("END %s" % title)
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    for case in ("good", "no_bond", "spare_west", "two_pads", "no_filler"):
        (out / (case + ".def")).write_text(ring(case))


if __name__ == "__main__":
    main()
