import argparse
import os
import re
import sys


def fail(message):
    sys.exit(f"equivalence_job: {message}")


def remove_ports(text, top, ports):
    header = re.search(rf"^\s*module\s+({re.escape(top)})\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        fail(f"no module {top} in the netlist")
    names = [name.strip() for name in header.group(2).split(",")]
    for port in ports:
        if port not in names:
            fail(f"the netlist has no port {port}")
    kept = [name for name in names if name not in ports]
    body = text[header.end():]

    # Each removed output stays as a wire, so that its drivers keep a load.
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, count=1, flags=re.M)
        if count != 1:
            fail(f"{port} is not declared as an output")
    return text[:header.start()] + f"module {header.group(1)} (" + ",\n    ".join(kept) + ");" + body


def quoted(path):
    return "'" + path.replace("'", "''") + "'"


def listed(items):
    return "[" + ", ".join(quoted(item) for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--inputs", required=True, help="folder below the job's own")
    parser.add_argument("--job", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=0|1")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--hints", action="append", default=[])
    parser.add_argument("--budget", type=int, default=600, help="wall seconds")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # The checker reads nothing through a link, and nothing in its own folder.
    job_dir = os.path.dirname(os.path.realpath(args.job))
    inputs = os.path.realpath(args.inputs)
    if os.path.dirname(inputs) != job_dir:
        fail(f"{args.inputs} must be a folder just below {job_dir}")
    os.makedirs(inputs, exist_ok=True)

    with open(args.netlist) as source:
        netlist = source.read()
    netlist = remove_ports(netlist, args.top, args.remove_port)
    netlist_copy = os.path.join(inputs, "netlist.v")
    with open(netlist_copy, "w") as copy:
        copy.write(netlist)

    reference = os.path.realpath(args.reference)
    if os.path.dirname(reference) != inputs:
        fail(f"the reference must lie in {args.inputs}")
    boxes = reference + ".boxes"
    if not os.path.exists(boxes):
        fail(f"{boxes} is missing")

    def local(path):
        return os.path.relpath(path, job_dir)

    constants = ", ".join(f"{name}: {value}" for name, value in
                          (item.split("=", 1) for item in args.constant))
    lines = [
        "input_paths:",
        f"  - {listed([local(reference), local(boxes)])}",
        f"  - {listed([local(netlist_copy), local(boxes)])}",
        f"verilog_design1_top: {quoted(args.top)}",
        f"verilog_design2_top: {quoted(args.top)}",
        f"liberty_files: {listed(os.path.realpath(lib) for lib in args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {listed(args.clock)}",
    ]
    if constants:
        lines.append(f"constants: {{{constants}}}")
    if args.hints:
        lines.append(f"hints: {listed(local(os.path.realpath(hint)) for hint in args.hints)}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "trace_vcd: 'difference.vcd'",
    ]
    with open(args.job, "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
