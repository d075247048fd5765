#!/usr/bin/env python3
import argparse
import os
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "checks"))
import floorplan  # noqa: E402
import lefdef  # noqa: E402


def fail(message):
    sys.exit("scan_order: " + message)


# TRACING
# Flops of one chain from its scan input on, each with the polarity of its
# scan data input against that input (1 for inverted). An engine on the
# chain contributes its own chain, named below the engine's instance.
def trace(netlist, spec, block_inputs, end_ports, engine_chains):
    source, block, block_in, block_out, sink = spec
    net = netlist.port_net.get(source)
    if net is None:
        fail("scan port %s is missing" % source)
    flops = []
    seen = set()
    polarity = 0
    while True:
        found = netlist.stops(net, block_inputs, end_ports)
        if len(found) != 1:
            what = ", ".join("%s %s" % (kind, name) for kind, name, _ in found[:4]) or "nothing"
            fail("chain from %s forks or breaks after %d flops: %s" % (source, len(flops), what))
        kind, name, inversions = found[0]
        polarity ^= inversions % 2

        if kind == "flop":
            if name in seen:
                fail("chain from %s loops back to %s" % (source, name))
            seen.add(name)
            flops.append((lefdef.unescape(name), polarity))
            net = netlist.pin_net.get((name, "Q"))
            continue

        if kind == "block":
            if name != (block, block_in) or block_in not in engine_chains:
                fail("chain from %s enters %s/%s, wanted %s/%s" % (source, *name, block, block_in))
            inner, inner_polarity, inner_sink = engine_chains[block_in]
            if inner_sink != block_out:
                fail("engine chain from %s ends at %s, wanted %s" % (block_in, inner_sink, block_out))
            prefix = lefdef.unescape(block) + "/"
            flops += [(prefix + flop, polarity ^ flop_polarity) for flop, flop_polarity in inner]
            polarity ^= inner_polarity
            net = netlist.pin_net.get((block, block_out))
            continue

        if name != sink:
            fail("chain from %s ends at %s, wanted %s" % (source, name, sink))
        return flops, polarity, sink


def chains_of(design, macros, specs, engine_chains):
    netlist = floorplan.Netlist(design, macros)
    end_ports = {spec[4] for spec in specs}
    block_inputs = {(spec[1], spec[2]) for spec in specs if spec[1]}
    return {spec[0]: trace(netlist, spec, block_inputs, end_ports, engine_chains) for spec in specs}


# OUTPUT
def write(path, level, specs, chains):
    lines = [
        "# Scan chains of %s in the routed layout, written by flow/scan_order.py." % level,
        "# Flops are listed from the scan input to the scan output. The second column",
        "# is the polarity of the flop's scan data input against the scan input",
        "# (+ same, - inverted). SCAN_OUT gives the polarity at the scan output.",
    ]
    for index, spec in enumerate(specs):
        flops, polarity, sink = chains[spec[0]]
        lines += ["", "CHAIN %d" % index, "SCAN_IN %s" % spec[0], "LENGTH %d" % len(flops)]
        lines += ["%d %s %s" % (position, "-+"[not flop_polarity], name)
                  for position, (name, flop_polarity) in enumerate(flops, 1)]
        lines += ["SCAN_OUT %s %s" % (sink, "-+"[not polarity]), "END"]
    temporary = path + ".new"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description="Scan chain order of a routed level, for the hand-off set.")
    parser.add_argument("level", choices=["sqm_engine", "sqm_chip"])
    parser.add_argument("def_file", help="the level's routed DEF")
    parser.add_argument("--engine-def", help="the engine's routed DEF, for the chip")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros'")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.level == "sqm_chip" and not args.engine_def:
        fail("the chip needs --engine-def")
    for path in args.lef + [args.def_file] + ([args.engine_def] if args.engine_def else []):
        if not Path(path).is_file():
            fail("missing input %s" % path)

    layers, macros, sites = lefdef.read_lef(args.lef)
    engine_specs = floorplan.TARGETS["sqm_engine"]["scan_chains"]
    if args.level == "sqm_engine":
        specs = engine_specs
        chains = chains_of(lefdef.read_def(args.def_file, sites), macros, specs, {})
    else:
        specs = floorplan.TARGETS["sqm_chip"]["scan_chains"]
        engine_chains = chains_of(lefdef.read_def(args.engine_def, sites), macros, engine_specs, {})
        chains = chains_of(lefdef.read_def(args.def_file, sites), macros, specs, engine_chains)

    write(args.out, args.level, specs, chains)
    for spec in specs:
        flops, polarity, sink = chains[spec[0]]
        print("%s -> %s: %d flops, %s" % (spec[0], sink, len(flops), "inverting" if polarity else "not inverting"))


if __name__ == "__main__":
    main()
