#!/usr/bin/env python3
import argparse
import fnmatch
import math
import os
import subprocess
import sys

MARGIN = 0.020      # ns, optimism of the views allowed against flat timing
COUNT = 10          # worst pins judged for each direction and check

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "boundary_timing.tcl")


def fail(message):
    print(f"BOUNDARY TIMING FAIL: {message}")
    sys.exit(1)


def run_side(args, side):
    table = os.path.join(args.out, f"{side}.tsv")
    log = os.path.join(args.out, f"{side}.log")
    if os.path.exists(table):
        os.remove(table)
    if side == "view":
        libs = args.libs + args.view_libs
        netlists = [args.netlist]
        spef = [args.spef]
    else:
        libs = args.libs
        netlists = [args.netlist, args.block_netlist]
        spef = [args.spef] + [f"{instance}={args.block_spef}" for instance in args.instances]
    environment = dict(os.environ, BOUNDARY_SIDE=side, BOUNDARY_TOP=args.top, BOUNDARY_BLOCK=args.block,
                       BOUNDARY_SDC=args.sdc, BOUNDARY_OUT=table, BOUNDARY_LIBS=" ".join(libs),
                       BOUNDARY_NETLISTS=" ".join(netlists), BOUNDARY_SPEF=" ".join(spef))
    command = args.sta.split() + ["-no_splash", "-threads", str(args.threads), "-exit", SCRIPT]
    try:
        with open(log, "w") as channel:
            status = subprocess.run(command, env=environment, stdout=channel, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except FileNotFoundError:
        fail(f"cannot run {args.sta}")
    except subprocess.TimeoutExpired:
        fail(f"the {side} session took over {args.timeout} s, see {log}")
    if status != 0 or not os.path.isfile(table):
        with open(log) as channel:
            lines = [line.rstrip() for line in channel if "BOUNDARY TIMING FAIL" in line or line.startswith("Error")]
        fail(f"the {side} session ended with exit {status}: {'; '.join(lines) or 'see ' + log}")
    return read_table(table)


def read_table(path):
    rows = {}
    with open(path) as channel:
        header = channel.readline().rstrip("\n").split("\t")
        if header != ["pin", "direction", "check", "slack", "start", "end"]:
            fail(f"{path} has the header {header}")
        for number, line in enumerate(channel, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[2] not in ("setup", "hold"):
                fail(f"{path} line {number} reads otherwise than expected: {line.strip()}")
            pin, direction, check, slack, start, end = fields
            try:
                value = math.inf if slack == "INF" else float(slack)
            except ValueError:
                fail(f"{path} line {number} has the slack {slack}")
            rows[(pin, check)] = {"direction": direction, "slack": value, "start": start, "end": end}
    if not rows:
        fail(f"{path} lists no pin")
    return rows


def worst(rows, keys, count):
    timed = [key for key in keys if math.isfinite(rows[key]["slack"])]
    return sorted(timed, key=lambda key: rows[key]["slack"])[:count]


def text(value):
    return "untimed" if math.isinf(value) else f"{value:+.3f}"


def main():
    parser = argparse.ArgumentParser(description="boundary paths of a hardened block through its views against flat timing")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="kit libraries of the corner")
    parser.add_argument("--view-libs", nargs="+", required=True, help="the block's timing views of the corner")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--block-spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--margin", type=float, default=MARGIN)
    parser.add_argument("--count", type=int, default=COUNT)
    parser.add_argument("--waive", action="append", default=[], metavar="PIN:MODE:CHECK:NS",
                        help="optimism allowed on matching pins, with its reason beside the rule that gives it")
    args = parser.parse_args()

    for path in [args.sdc, args.netlist, args.block_netlist, args.spef, args.block_spef] + args.libs + args.view_libs:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    os.makedirs(args.out, exist_ok=True)
    view = run_side(args, "view")
    flat = run_side(args, "flat")
    if set(view) != set(flat):
        fail(f"the sides list different pins: {sorted(set(view) ^ set(flat))[:5]}")

    waivers = []
    for text_rule in args.waive:
        fields = text_rule.split(":")
        try:
            waivers.append((fields[0], fields[1], fields[2], float(fields[3])))
        except (IndexError, ValueError):
            fail(f"the waiver {text_rule} is not PIN:MODE:CHECK:NS")

    def allowed(key):
        for pattern, mode, check, bound in waivers:
            if fnmatch.fnmatchcase(key[0], pattern) and mode == args.mode and check == key[1]:
                return bound
        return None

    # Every pin a path crosses in flat timing must be timed by the views too.
    failures = []
    for key in sorted(flat):
        if math.isfinite(flat[key]["slack"]) and not math.isfinite(view[key]["slack"]):
            failures.append(f"{key[0]} {key[1]} is timed flat ({flat[key]['slack']:+.3f} ns) but not with the views")

    # The worst paths of each direction and check, by either side.
    judged = []
    for direction in ("input", "output"):
        for check in ("setup", "hold"):
            keys = [key for key in flat if key[1] == check and flat[key]["direction"] == direction]
            chosen = worst(flat, keys, args.count)
            chosen += [key for key in worst(view, keys, args.count) if key not in chosen]
            judged += sorted(chosen, key=lambda key: min(flat[key]["slack"], view[key]["slack"]))

    print(f"{'start':44} {'end':44} {'pin':28} {'mode':5} {'corner':6} {'check':5} {'view':>8} {'flat':>8} {'diff':>8}")
    waived = 0
    for key in judged:
        pin, check = key
        view_slack = view[key]["slack"]
        flat_slack = flat[key]["slack"]
        start = flat[key]["start"] if flat[key]["start"] != "-" else view[key]["start"]
        end = flat[key]["end"] if flat[key]["end"] != "-" else view[key]["end"]
        difference = view_slack - flat_slack if math.isfinite(view_slack) and math.isfinite(flat_slack) else math.nan
        mark = ""
        if difference > args.margin:
            bound = allowed(key)
            if bound is not None and difference <= bound:
                mark = f"  waived up to {bound:.3f}"
                waived += 1
            else:
                mark = "  optimistic"
                failures.append(f"optimistic by over {args.margin * 1000:.0f} ps, {pin} {check}: "
                                f"views {view_slack:+.3f} ns, flat {flat_slack:+.3f} ns")
        elif math.isfinite(flat_slack) and not math.isfinite(view_slack):
            mark = "  not in views"
        shown = "-" if math.isnan(difference) else f"{difference:+.3f}"
        print(f"{start:44} {end:44} {pin:28} {args.mode:5} {args.corner:6} {check:5} {text(view_slack):>8} "
              f"{text(flat_slack):>8} {shown:>8}{mark}")

    finite = [view[key]["slack"] - flat[key]["slack"] for key in flat
              if math.isfinite(view[key]["slack"]) and math.isfinite(flat[key]["slack"])]
    print(f"{args.mode}, {args.corner}: {len(flat) // 2} pins, {len(finite)} pin checks timed on both sides, "
          f"view minus flat from {min(finite, default=0):+.3f} to {max(finite, default=0):+.3f} ns, {waived} waived")
    outside = sorted((view[key]["slack"] - flat[key]["slack"], key) for key in flat if key not in judged
                     and math.isfinite(view[key]["slack"]) and math.isfinite(flat[key]["slack"])
                     and view[key]["slack"] - flat[key]["slack"] > args.margin)
    if outside:
        difference, (pin, check) = outside[-1]
        print(f"{len(outside)} pin checks outside the worst {args.count} are optimistic by over "
              f"{args.margin * 1000:.0f} ps, the most {pin} {check} by {difference:+.3f} ns")
    if not finite:
        failures.append("no pin is timed on both sides")
    for line in failures:
        print(f"BOUNDARY TIMING FAIL: {line}")
    if failures:
        sys.exit(1)
    print("BOUNDARY TIMING PASS")

if __name__ == "__main__":
    main()
