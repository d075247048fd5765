#!/usr/bin/env python3
import argparse
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import bench  # noqa: E402

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent
TIMEOUT = 600       # seconds


def main():
    parser = argparse.ArgumentParser(description="Four-state run of the chip's RTL: no unknown control output after reset.")
    parser.add_argument("--rtl", nargs="+", help="RTL files, the package first (default: rtl/*.sv)")
    parser.add_argument("--out", required=True, help="folder for the file list and the log")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE_RTL", ""),
                        help="simulator command line up to the bench top, which is appended")
    args = parser.parse_args()

    rtl = args.rtl or ([ROOT / "rtl" / "sqm_pkg.sv"] + sorted(p for p in (ROOT / "rtl").glob("*.sv") if p.name != "sqm_pkg.sv"))
    files = rtl + [HERE / "xstate_tb.sv"] + bench.kit_models()
    passed, text, log = bench.run("xstate", args.simulator, "xstate_tb", files, [], args.out,
                                  "XSTATE", TIMEOUT)
    for line in text.splitlines():
        if " us: " in line or line.startswith("unknown") or line.startswith("XSTATE"):
            print(line)
    if not passed:
        sys.exit("xstate: FAIL, see %s" % log)


if __name__ == "__main__":
    main()
