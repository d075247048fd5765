import argparse
import re
import sys
import textwrap

RECORD_FIELDS = {
    "design": {"level", "mode", "database", "lanes", "engines"},
    "bus": {"name", "mode", "bits", "nets", "longest", "mean", "reach", "branches", "layers", "repeaters",
            "synthesized_buffers", "logic", "scan_branches", "stations_min", "stations_max", "slack", "cycles",
            "start", "end"},
    "stage": {"name", "launch", "capture", "slack", "cycles", "start", "end"},
    "group": {"group", "first", "last", "l1_registers", "l2_registers", "l1_slack", "l1_cycles", "l2_slack",
              "l2_cycles"},
}

# Bus name, label and what the bit count divides into.
CHIP_BUSES = [
    ("l1_read_address", "L1 read address and enable, engines to ``u_l1_buffer``", "engine"),
    ("l2_read_address", "L2 read address and enable, engines to ``u_l2_buffer``", "engine"),
    ("l1_read_data_macro", "L1 read data, ``u_l1_buffer`` to the read registers", None),
    ("l2_read_data_macro", "L2 read data, ``u_l2_buffer`` to the read registers", None),
    ("l1_read_data_engines", "L1 read data, read registers to both engines", None),
    ("l2_read_data_engines", "L2 read data, read registers to both engines", None),
    ("host_command", "Host request, write and address, top to each engine", "engine"),
    ("host_write_data", "Host write data, bridge to both engines", None),
    ("host_answer", "Host acknowledge and read data, each engine to the top", "engine"),
    ("scan_links", "Scan links, link registers to the engines' scan inputs", "chain"),
    ("scan_outputs", "Scan outputs, engines to the scan-out pads", "chain"),
]
ENGINE_BUSES = [
    ("read_address_engine", "Read address and enable, registers to the engine's pins", "band"),
    ("read_data_engine", "Read data, engine's pins to the window registers", "band"),
    ("l1_broadcast", "L1 broadcast, wiped sample to the group copies", None),
    ("l1_group", "L1 group copies to their lanes", "group"),
    ("l2_head", "L2 wiped sample to the delay-line head", None),
    ("l2_delay_line", "L2 delay line, each tap to the next tap and its lane", "lane"),
    ("shadow_chain", "Lane sums, shadow chain from lane to lane", "hop"),
    ("chain_end", "Lane sums, chain end to the drain's adders", None),
    ("accum_write", "Drain write data to ``u_accum``", None),
    ("accum_read", "``u_accum`` read data to the drain", None),
]

# Cycle, stage name, launch, capture, level timed.
READ_STAGES = [
    ("1", "address", "address and enable registers of ``u_l1`` and ``u_l2`` in both engines",
     "``B_ADDR``, ``B_MEN`` and ``B_REN`` of both buffers", "top, engine view"),
    ("2", "macro", "buffer read, ``B_CLK`` to ``B_DOUT``",
     "read registers ``l1_read_data_q``, ``l2_read_data_q`` in ``u_read_arbiter``", "top"),
    ("3", "transfer", "read registers", "window registers ``window_in`` of both engines", "top, engine view"),
    ("4", "select", "window registers ``window_in``, ``window_previous``",
     "wiped-sample registers ``wiped`` (sample select and wipe-off)", "engine"),
    ("5", "spread", "wiped-sample registers",
     "L1 group copies ``l1_group``, L2 delay-line head (``taps[0]`` of group 0)", "engine"),
    ("6", "accumulate", "group copies and delay-line taps", "lane sums ``sum_i``, ``sum_q``", "engine"),
    ("+1", "window", "``window_in``", "``window_previous``, for a word that waits in the window", "engine"),
]


def fail(message):
    print(f"BUS PLAN FAIL: {message}")
    sys.exit(1)


def read_table(path, level, mode):
    records = {kind: [] for kind in RECORD_FIELDS}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        kind, *fields = line.split("\t")
        if kind not in RECORD_FIELDS:
            fail(f"{path}:{number}: unknown record {kind!r}")
        record = {}
        for field in fields:
            key, equals, value = field.partition("=")
            if not equals:
                fail(f"{path}:{number}: field without a value: {field!r}")
            record[key] = value
        if set(record) != RECORD_FIELDS[kind]:
            fail(f"{path}:{number}: {kind} fields differ from {sorted(RECORD_FIELDS[kind])}")
        records[kind].append(record)
    if len(records["design"]) != 1:
        fail(f"{path}: expected one design record, found {len(records['design'])}")
    design = records["design"][0]
    if design["level"] != level or design["mode"] != mode:
        fail(f"{path}: holds {design['level']} in {design['mode']}, expected {level} in {mode}")
    return records


def by_name(records, names, path):
    found = {record["name"]: record for record in records}
    missing = [name for name in names if name not in found]
    if missing:
        fail(f"{path}: no figures for {', '.join(missing)}")
    return found


def cell_list(text):
    cells = {}
    for item in filter(None, text.split(",")):
        cell, _, count = item.partition(":")
        cells[cell.removeprefix("sg13g2_")] = int(count)
    return cells


def repeater_text(text):
    cells = cell_list(text)
    if not cells:
        return "none"
    parts = ", ".join(f"{count} {cell}" for cell, count in sorted(cells.items(), key=lambda item: (-item[1], item[0])))
    return f"{sum(cells.values())}: {parts}"


def layer_text(text):
    lengths = {layer: float(length) for layer, length in (item.split(":") for item in text.split(",") if item)}
    total = sum(lengths.values())
    if total <= 0:
        fail(f"no routed length in the layer list {text!r}")
    shares = [(layer, round(100 * length / total)) for layer, length in lengths.items()]
    return ", ".join(f"{layer} {share}%" for layer, share in sorted(shares, key=lambda item: -item[1]) if share > 0)


def width_text(bits, per, counts):
    if per is None:
        return f"{bits}"
    if per == "chain":
        return f"{bits}, one per chain"
    divisor = counts[per]
    if divisor <= 0 or bits % divisor:
        fail(f"{bits} bits do not divide into {divisor} {per}s")
    return f"{bits} ({bits // divisor} per {per})"


def stations_text(record):
    low, high = int(record["stations_min"]), int(record["stations_max"])
    if high == 0:
        return "none"
    return f"{low}" if low == high else f"{low} to {high}"


def slack_text(record):
    text = f"{float(record['slack']):.3f}"
    return f"{text} (shift)" if record["mode"] == "shift" else text


def paragraph(text):
    return textwrap.fill(text, 79, break_on_hyphens=False, break_long_words=False).split("\n") + [""]


def bullets(items):
    lines = []
    for item in items:
        lines += textwrap.fill(item, 79, initial_indent="* ", subsequent_indent="  ", break_on_hyphens=False,
                               break_long_words=False).split("\n")
    return lines + [""]


def list_table(rows, header):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def bus_rows(buses, found, counts):
    rows = []
    for name, label, per in buses:
        record = found[name]
        bits = int(record["bits"])
        if bits <= 0 or int(record["nets"]) <= 0 or float(record["longest"]) <= 0:
            fail(f"bus {name} has no bits, nets or length")
        synthesis = int(record["synthesized_buffers"]) + int(record["logic"])
        rows.append([
            label,
            width_text(bits, per, counts),
            f"{float(record['longest']):,.0f} / {float(record['mean']):,.0f}",
            f"{float(record['reach']):,.0f}",
            layer_text(record["layers"]),
            repeater_text(record["repeaters"]),
            f"{synthesis}" if synthesis else "none",
            stations_text(record),
            slack_text(record),
        ])
    return rows


BUS_HEADER = ["Bus", "Bits", "Length per bit, longest / mean (um)", "Reach (um)", "Layers",
              "Repeaters", "Synthesis cells", "Stations", "Worst slack (ns)"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine", required=True)
    parser.add_argument("--chip", required=True)
    parser.add_argument("--shift", required=True)
    parser.add_argument("--package", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--layout", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not re.fullmatch(r"r\d+", args.run):
        fail(f"the run name {args.run!r} is not of the form r13")

    engine = read_table(args.engine, "sqm_engine", "func")
    chip = read_table(args.chip, "sqm_chip", "func")
    shift = read_table(args.shift, "sqm_chip", "shift")
    chip_found = by_name(chip["bus"] + shift["bus"], [name for name, _, _ in CHIP_BUSES], f"{args.chip}, {args.shift}")
    engine_found = by_name(engine["bus"], [name for name, _, _ in ENGINE_BUSES], args.engine)
    stages = by_name(chip["stage"] + engine["stage"], [stage for _, stage, _, _, _ in READ_STAGES],
                     f"{args.chip}, {args.engine}")
    groups = sorted(engine["group"], key=lambda record: int(record["group"]))

    lanes = int(engine["design"][0]["lanes"])
    engines = int(chip["design"][0]["engines"])
    if lanes <= 0 or engines <= 0 or not groups:
        fail(f"the layout shows {lanes} lanes, {engines} engines and {len(groups)} lane groups")
    counts = {"engine": engines, "band": 2, "group": len(groups), "lane": lanes, "hop": lanes - 1}

    package = open(args.package).read()
    bound = re.search(r"localparam\s+int\s+READ_TO_ACCUMULATE_MAX\s*=\s*(\d+)\s*;", package)
    if not bound:
        fail(f"{args.package} sets no READ_TO_ACCUMULATE_MAX")
    bound = int(bound.group(1))

    out = []
    layout = f", {args.layout}" if args.layout else ""
    out += [
        f".. Generated by make bus_plan with flow/bus_plan.tcl and flow/bus_plan.py from run {args.run},",
        "   and copied from build/bus_plan.rst. Change the scripts and run the target again rather than",
        "   edit this file.",
        "",
    ]
    out += paragraph(
        f"Each engine reads both sample buffers through the top, spreads each sample over its {lanes} lanes and "
        "drains the lane sums into its accumulator, and the top reaches it through the host port and the scan "
        f"links. The figures below are read from the routed layout of run {args.run}{layout}. They come from "
        "the final databases of ``sqm_chip`` and ``sqm_engine``, their parasitics at the slow corner and the "
        "slow-corner libraries. ``flow/bus_plan.tcl`` takes the measurements in the place-and-route tool, once "
        "for each level and mode, and ``flow/bus_plan.py`` writes the text. Both are run by ``make bus_plan``, "
        "which writes ``build/bus_plan.rst``, and this file is a copy of it.")

    out += ["Buses through the top", "~~~~~~~~~~~~~~~~~~~~~", ""]
    out += list_table(bus_rows(CHIP_BUSES, chip_found, counts), BUS_HEADER)
    out += ["Buses in the engine", "~~~~~~~~~~~~~~~~~~~", ""]
    out += list_table(bus_rows(ENGINE_BUSES, engine_found, counts), BUS_HEADER)

    # Read path
    main_cycles = sum(float(stages[stage]["cycles"]) for cycle, stage, _, _, _ in READ_STAGES if cycle != "+1")
    wait_cycles = float(stages["window"]["cycles"])
    rows = [[cycle, launch, capture, level, f"{float(stages[stage]['cycles']):g}",
             f"{float(stages[stage]['slack']):.3f}"] for cycle, stage, launch, capture, level in READ_STAGES]
    tightest = min((record for record in stages.values()), key=lambda record: float(record["slack"]))
    tightest_cycle = next(cycle for cycle, stage, _, _, _ in READ_STAGES if stage == tightest["name"])
    total = main_cycles + wait_cycles
    verdict = "meets" if total <= bound else "misses"
    out += ["Read path", "~~~~~~~~~", ""]
    out += paragraph(
        "Each stage of the path from a buffer read address to the lane accumulators is one register-to-register "
        "path on ``clk_core``. Its cycles are the capture edge less the launch edge of its worst path, divided "
        "by the period.")
    out += list_table(rows, ["Cycle", "Launch", "Capture", "Timed in", "Cycles", "Worst slack (ns)"])
    out += paragraph(
        f"A word that is used as it arrives reaches the lanes in {main_cycles:g} core cycles, and one that waits "
        f"in the two-word window in {total:g}, so the path {verdict} the bound of {bound} "
        "(``READ_TO_ACCUMULATE_MAX`` in ``sqm_pkg``). "
        f"The tightest stage is cycle {tightest_cycle} with {float(tightest['slack']):.3f} ns, from "
        f"``{tightest['start']}`` to ``{tightest['end']}``. Inside the engine the address registers meet "
        f"their output budget with {float(engine_found['read_address_engine']['slack']):.3f} ns, and the read "
        f"data meets the input budget of the window registers with "
        f"{float(engine_found['read_data_engine']['slack']):.3f} ns.")

    # Lane operands
    rows = []
    for record in groups:
        low, high = record["l2_registers"].split("-")
        cycles = max(float(record["l1_cycles"]), float(record["l2_cycles"]))
        rows.append([record["group"], f"{record['first']} to {record['last']}", record["l1_registers"],
                     f"{low} to {high}", f"{cycles:g}", f"{float(record['l1_slack']):.3f}",
                     f"{float(record['l2_slack']):.3f}"])
    single = all(float(record[key]) == 1 for record in groups for key in ("l1_cycles", "l2_cycles"))
    out += ["Lane operands", "~~~~~~~~~~~~~", ""]
    out += paragraph(
        "Every lane takes its L1 sample through exactly one register after the wiped sample, its group's copy, "
        "and its L2 sample through one delay-line tap more than its lane number. Both operands are therefore "
        "registers of cycle 5, and the measurement fails on any lane that differs. "
        + ("The lane sums take both in the next cycle, so the two operands of every lane meet in cycle 6."
           if single else
           "The table shows the groups whose operands take more than one cycle to the lane sums."))
    out += list_table(rows, ["Group", "Lanes", "L1 registers", "L2 registers", "Cycles",
                             "L1 to the lane sums, worst slack (ns)", "L2 to the lane sums, worst slack (ns)"])

    # Method
    branches = sum(float(record["branches"]) for record in list(chip_found.values()) + list(engine_found.values()))
    scan_nets = sum(int(record["scan_branches"]) for record in list(chip_found.values()) + list(engine_found.values()))
    out += ["Lane order", "~~~~~~~~~~", ""]
    out += paragraph(
        "The shadow chain shifts from lane 0 to the last lane, whose sums enter the drain's adders inside the "
        "drain channel between ``u_accum`` and ``u_snapshot``. The placement takes the shortest wire to those "
        "adders over the SRAM stack, so it puts the end of the chain north of the stack, and the router runs "
        "round the stack to the channel's east mouth. A reversed chain, ending at lane 0 beside the L2 delay "
        "line's head, was tried in the development build of run r15: the placement then put lane 0 at the "
        "north-west end of the lane arc, and the chain end ran 2,323 um to the adders, against 2,147 um in "
        "run r14. The lane order alone cannot end the chain at the channel's mouth, so the released order stays.")
    out += ["How the figures are taken", "~~~~~~~~~~~~~~~~~~~~~~~~~", ""]
    out += bullets([
        "A bus is found by the names of the registers, macro pins and engine pins that the RTL gives it, and "
        "each bit is followed through the netlist from its source to its targets. The measurement fails when a "
        "name matches nothing, when a bit reaches no target of its own index or when a target is left unreached.",
        "A bit's length is the routed centre-line length of the wire that reaches its loads, through every net "
        "from its source pin to its targets, or to the first gates where the bus feeds logic. Buffers, inverters "
        "and any multiplexer on the way are passed, and branches to other loads of the same nets count. The "
        "reach is the routed distance from the source pin to the farthest of those ends.",
        f"Branches to scan inputs and antenna diodes are left out. {scan_nets:,} of the measured nets carry a scan "
        f"branch, and these branches add {branches:,.0f} um of wire in all.",
        "Repeaters are buffers, inverters and delay cells that the synthesized netlist lacks, so the flow "
        "inserted them. Delay cells are hold repairs. Synthesis cells are the gates, buffers and inverters of the "
        "synthesized netlist on the bus, such as the top's read multiplexer.",
        "Stations are the fewest registers between a bit's source and its targets. The drain's stations lie "
        "between the end of the shadow chain and the pins of ``u_accum``.",
        "Slacks are the worst setup slacks at the slow corner, with the functional constraints and, for the "
        "scan buses, the shift constraints. They cover the paths that end at a bus's targets, or that start at "
        "its sources where the bus feeds logic. Paths that meet an engine pin are timed in the top with the engine's "
        "slow-corner timing view, which holds the engine's side of the path. The flat timing across both "
        "levels is checked by the sign-off checks, not here.",
    ])

    with open(args.out, "w") as channel:
        channel.write("\n".join(out))


if __name__ == "__main__":
    main()
