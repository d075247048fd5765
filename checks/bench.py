import os
import shlex
import subprocess
import sys
from pathlib import Path

SRAMS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]


def kit_models():
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    return ([kit / "sg13g2_stdcell/verilog/sg13g2_udp.v", kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
             kit / "sg13g2_io/verilog/sg13g2_io.v",
             kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
             kit / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
            + [kit / "sg13g2_sram/verilog" / (name + ".v") for name in SRAMS])


# Writes the file list, runs the simulator on it and holds the log to the
# bench's verdict line. The SRAM models take their functional form.
def run(name, simulator, top, files, plusargs, out, verdict, timeout):
    if not simulator:
        sys.exit("%s: no simulator command" % name)
    for path in files:
        if not Path(path).is_file():
            sys.exit("%s: missing input %s" % (name, path))
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    file_list = out / "files.f"
    file_list.write_text("\n".join(["+define+FUNCTIONAL"] + [str(Path(path).resolve()) for path in files] + plusargs) + "\n")
    command = shlex.split(simulator) + [top, "-f", str(file_list)]
    print(" ".join(command))
    log = out / "simulation.log"
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        sys.exit("%s: the simulation ran over %d s, see %s" % (name, timeout, log))
    text = log.read_text(errors="replace")
    if result.returncode != 0 or "%s PASS" % verdict not in text:
        return False, text, log
    return True, text, log
