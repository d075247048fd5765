#!/usr/bin/env python3
import argparse
import math
import os
import random
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import bench  # noqa: E402

HERE = Path(__file__).resolve().parent
TOP = "sram_models_tb"
TIMEOUT = 600       # seconds, each simulation

# TARGETS
# Random cycles on every port after the fill, and the least number of
# accesses that each kind must see.
CYCLES = 20000
SEED = 20
MIN_ACCESSES = 10000

# Clocks of the bench. Port B of the two-port memory runs on its own clock,
# whose edges never meet those of clk_a.
A_HALF = 5.0
B_HALF = 7.0
B_OFFSET = 0.5

KINDS = {
    "RM_IHPSG13_1P_256x64_c2_bm_bist": {"ports": "A", "addr_bits": 8, "data_bits": 64},
    "RM_IHPSG13_1P_64x64_c2_bm_bist": {"ports": "A", "addr_bits": 6, "data_bits": 64},
    "RM_IHPSG13_2P_256x32_c2_bm_bist": {"ports": "AB", "addr_bits": 8, "data_bits": 32},
}
CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# Odds of each field in a random cycle, for the functional and the BIST
# inputs alike.
DISABLED = 0.12
OPERATIONS = [("write", 0.35), ("read", 0.33), ("through", 0.17), ("none", 0.15)]
FULL_MASK = 0.25
EMPTY_MASK = 0.05
BIST_TOGGLE = 0.06
BIST_SKIP = 0.12

OPS = ("write", "masked", "read", "through", "none", "disabled", "skipped")
TRACE_LINE = re.compile(r"^(\d+) ([se]) ([0-9a-fA-FxXzZ]+)$")


def fail(message):
    sys.stdout.flush()
    sys.exit("sram_models: FAIL, " + message)


def kit_folder():
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    return Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"


# STIMULUS
class Port:
    def __init__(self, kind, letter):
        self.kind = kind
        self.letter = letter
        self.name = "%s.%s" % (kind, letter)
        self.addr_bits = KINDS[kind]["addr_bits"]
        self.data_bits = KINDS[kind]["data_bits"]
        self.vectors = []
        self.ops = []
        self.bist_cycles = 0
        self.bist_toggles = 0
        self.first_read = None


def random_access(rng, port):
    if rng.random() < DISABLED:
        men, wen, ren = 0, rng.getrandbits(1), rng.getrandbits(1)
    else:
        men = 1
        op = rng.choices([o for o, _ in OPERATIONS], [w for _, w in OPERATIONS])[0]
        wen = int(op in ("write", "through"))
        ren = int(op in ("read", "through"))
    draw = rng.random()
    full = (1 << port.data_bits) - 1
    mask = full if draw < FULL_MASK else 0 if draw < FULL_MASK + EMPTY_MASK else rng.getrandbits(port.data_bits)
    return [men, wen, ren, rng.getrandbits(port.addr_bits), rng.getrandbits(port.data_bits), mask]


def effective(vector):
    bist_en, men, wen, ren, _, _, _, bm, pulse, bist_men, bist_wen, bist_ren, _, _, bist_bm = vector
    if bist_en:
        if not pulse:
            return "skipped"
        men, wen, ren, bm = bist_men, bist_wen, bist_ren, bist_bm
    if not men:
        return "disabled"
    if wen and ren:
        return "through"
    if wen:
        return "write"
    if ren:
        return "read"
    return "none"


def add_vector(port, vector):
    op = effective(vector)
    bm = vector[14] if vector[0] else vector[7]
    if op == "write" and bm != (1 << port.data_bits) - 1:
        op = "masked"
    if op in ("read", "through") and port.first_read is None:
        port.first_read = len(port.vectors)
    port.bist_cycles += vector[0]
    if port.vectors and port.vectors[-1][0] != vector[0]:
        port.bist_toggles += 1
    port.vectors.append(vector)
    port.ops.append(op)


# Fields in the order that the bench reads them: BIST_EN, MEN, WEN, REN,
# DLY, ADDR, DIN, BM, the BIST clock's pulse, then the BIST inputs.
def make_stimulus(seed, cycles):
    rng = random.Random(seed)
    ports = []
    for kind, shape in KINDS.items():
        for letter in shape["ports"]:
            ports.append(Port(kind, letter))

    fill_cycles = {}
    for port in ports:
        if port.letter != "A":
            continue
        words = list(range(1 << port.addr_bits))
        rng.shuffle(words)
        for index, word in enumerate(words):
            through = 1 if index == 0 else rng.getrandbits(1)
            bist = random_access(rng, port)
            add_vector(port, [0, 1, 1, through, rng.getrandbits(1), word, rng.getrandbits(port.data_bits),
                              (1 << port.data_bits) - 1, rng.getrandbits(1)] + bist)
        fill_cycles[port.kind] = len(words)

    # Port B idles until port A has written the last word of the fill.
    for port in ports:
        if port.letter == "B":
            fill_end = (fill_cycles[port.kind] - 1) * 2 * A_HALF + A_HALF
            wait = math.ceil((fill_end - B_OFFSET - B_HALF) / (2 * B_HALF)) + 1
            for _ in range(wait):
                add_vector(port, [0] * 15)

    for port in ports:
        bist_en = 0
        for _ in range(cycles):
            if rng.random() < BIST_TOGGLE:
                bist_en ^= 1
            normal = random_access(rng, port)
            bist = random_access(rng, port)
            pulse = int(rng.random() >= BIST_SKIP)
            add_vector(port, [bist_en] + normal[:3] + [rng.getrandbits(1)] + normal[3:] + [pulse] + bist)
    return ports


def write_stimulus(ports, folder):
    folder.mkdir(parents=True, exist_ok=True)
    for port in ports:
        lines = [" ".join("%x" % field for field in vector) for vector in port.vectors]
        (folder / (port.name + ".txt")).write_text("\n".join(lines) + "\n")


# TRACES
# Returns the samples of one port in order, or a reason why the trace does
# not count.
def read_trace(path, cycles):
    if not path.is_file():
        return None, "no trace %s" % path
    samples = []
    ended = None
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if ended is not None:
            return None, "%s:%d: text after the end line" % (path, number)
        if line.startswith("end "):
            ended = line.split()[1]
            continue
        match = TRACE_LINE.match(line)
        if not match:
            return None, "%s:%d: unparsed line %r" % (path, number, line[:80])
        cycle, phase, value = int(match.group(1)), match.group(2), match.group(3).lower()
        expected = (len(samples) // 2, "se"[len(samples) % 2])
        if (cycle, phase) != expected:
            return None, "%s:%d: sample %d %s where %d %s was due" % (path, number, cycle, phase, *expected)
        samples.append(value)
    if ended is None:
        return None, "%s has no end line after %d samples" % (path, len(samples))
    if ended != str(cycles) or len(samples) != 2 * cycles:
        return None, "%s holds %d samples and ends at cycle %s, %d cycles were given" % (
            path, len(samples), ended, cycles)
    return samples, None


def unknown(value):
    return any(c in "xz" for c in value)


def compare(ports, kit, model):
    differences = {}
    for port in ports:
        found = []
        for index, (want, got) in enumerate(zip(kit[port.name], model[port.name])):
            if want != got:
                found.append((index // 2, "se"[index % 2], want, got))
        differences[port.name] = found
    return differences


def simulate(simulator, files, folder, stimulus, extra):
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*.trace"):
        stale.unlink()
    plusargs = ["+stimulus=%s" % stimulus.resolve(), "+trace=%s" % folder.resolve()] + extra
    return bench.run("sram_models", simulator, TOP, files, plusargs, folder, "TRACE", TIMEOUT)


def main():
    parser = argparse.ArgumentParser(
        description="The project's SRAM models against the kit's tops, cycle by cycle, over random accesses.")
    parser.add_argument("--models", nargs="*", default=[], help="the project's SRAM model files")
    parser.add_argument("--out", required=True, help="folder for the stimulus, the runs and their traces")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE_RTL", ""),
                        help="simulator command line up to the bench top, which is appended")
    parser.add_argument("--planted", nargs="+", default=[], metavar="PLUSARG",
                        help="run the models once with each of these fault plusargs instead of without; every kind "
                             "must then differ from the kit in at least one run")
    parser.add_argument("--cycles", type=int, default=CYCLES, help="random cycles on each port")
    parser.add_argument("--seed", type=int, default=SEED)
    args = parser.parse_args()

    if not args.simulator:
        fail("no simulator command")
    kit = kit_folder()
    cores = [kit / name for name in CORES]
    tops = [kit / (kind + ".v") for kind in KINDS]
    if not args.models:
        fail("no project SRAM models given")
    models = [Path(path) for path in args.models]
    for path in models:
        if path.resolve().is_relative_to(Path(os.environ["PDK_ROOT"]).resolve()):
            fail("%s is a kit file, not a project model" % path)

    # STIMULUS
    out = Path(args.out)
    ports = make_stimulus(args.seed, args.cycles)
    write_stimulus(ports, out / "stimulus")
    print("seed %d, %d random cycles a port" % (args.seed, args.cycles))
    print()
    header = "%-34s %6s %8s" % ("port", "cycles", "accesses") + "".join(" %8s" % op for op in OPS) + \
             " %6s %7s" % ("bist", "toggles")
    print(header)
    accesses = {}
    for port in ports:
        counts = {op: port.ops.count(op) for op in OPS}
        total = counts["write"] + counts["masked"] + counts["read"] + counts["through"]
        accesses[port.kind] = accesses.get(port.kind, 0) + total
        print("%-34s %6d %8d" % (port.name, len(port.vectors), total) +
              "".join(" %8d" % counts[op] for op in OPS) + " %6d %7d" % (port.bist_cycles, port.bist_toggles))
    print()
    shortfalls = []
    for port in ports:
        missing = [op for op in OPS if op not in port.ops]
        if missing:
            shortfalls.append("%s: the stimulus has no %s cycle" % (port.name, ", ".join(missing)))
        if port.bist_toggles < 2:
            shortfalls.append("%s: BIST_EN changes only %d times" % (port.name, port.bist_toggles))
    for kind, total in accesses.items():
        if total < MIN_ACCESSES:
            shortfalls.append("%s: %d accesses, under %d" % (kind, total, MIN_ACCESSES))
    if shortfalls:
        fail("the stimulus falls short\n" + "\n".join(shortfalls))

    # RUNS
    # The kit's tops and the project's models share their module names, so
    # each runs in a build of its own on the same stimulus.
    runs = {"kit": (cores + tops + [HERE / "sram_models_tb.sv"], [])}
    if args.planted:
        for number, plusarg in enumerate(args.planted, 1):
            runs["planted_%d" % number] = (cores + models + [HERE / "sram_models_tb.sv"], [plusarg])
    else:
        runs["model"] = (cores + models + [HERE / "sram_models_tb.sv"], [])
    with ThreadPoolExecutor(max_workers=len(runs)) as pool:
        pending = {name: pool.submit(simulate, args.simulator, files, out / name, out / "stimulus", extra)
                   for name, (files, extra) in runs.items()}
        results = {name: job.result() for name, job in pending.items()}
    for name, (passed, text, log) in results.items():
        if not passed:
            tail = "\n".join(text.splitlines()[-15:])
            fail("the %s run did not finish, see %s\n%s" % (name, log, tail))

    traces = {}
    for name in runs:
        traces[name] = {}
        for port in ports:
            samples, reason = read_trace(out / name / (port.name + ".trace"), len(port.vectors))
            if reason:
                fail("%s run: %s" % (name, reason))
            traces[name][port.name] = samples

    # The kit's own read data must be known from the first read on, so that
    # the comparison does not rest on unknown values.
    for port in ports:
        start = 2 * port.first_read + 1
        late = [i for i, value in enumerate(traces["kit"][port.name][start:], start) if unknown(value)]
        if late:
            fail("%s: the kit's read data is unknown at cycle %d, after the first read at %d"
                 % (port.name, late[0] // 2, port.first_read))

    # COMPARISON
    verdicts = []
    for name in runs:
        if name == "kit":
            continue
        differences = compare(ports, traces["kit"], traces[name])
        plusarg = " ".join(runs[name][1]) or "no plusarg"
        print("%s run (%s)" % (name, plusarg))
        print("%-34s %8s %11s %9s" % ("port", "samples", "differing", "first at"))
        for port in ports:
            found = differences[port.name]
            print("%-34s %8d %11d %9s" % (port.name, len(traces["kit"][port.name]), len(found),
                                           "-" if not found else "%d %s" % found[0][:2]))
        for port in ports:
            for cycle, phase, want, got in differences[port.name][:3]:
                print("  %s cycle %d %s (%s): kit %s, model %s" % (port.name, cycle, phase, port.ops[cycle], want, got))
        print()
        verdicts.append((name, {kind: any(differences[p.name] for p in ports if p.kind == kind) for kind in KINDS}))

    if args.planted:
        missed = [kind for kind in KINDS if not any(differs[kind] for _, differs in verdicts)]
        if missed:
            fail("no planted fault made a difference on %s" % ", ".join(missed))
        print("sram_models: PASS, every kind differs from the kit under a planted fault")
    else:
        wrong = [kind for kind, differs in verdicts[0][1].items() if differs]
        if wrong:
            fail("the models differ from the kit on %s" % ", ".join(wrong))
        print("sram_models: PASS, every kind gives the kit's read data on every sample")


if __name__ == "__main__":
    main()
