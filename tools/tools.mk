# SYNTHESIS
# gatesyn runs the synthesis script, which reads its settings from the
# environment. The run record makes the exit code tell a failed run.
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
synthesize = gatesyn --run-record $(1)/synth.run.json tools/synth.tcl > $(1)/synth.log 2>&1

# LAYOUT
# laypnr runs the flow's stage scripts, which are OpenROAD Tcl. The thread
# count is pinned so that runs repeat exactly.
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null | head -1)
layout = laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(1).log $(2) > /dev/null

# PICTURES
# laypnr draws no pictures, so the open OpenROAD reads the DEF and saves the
# image without a display.
picture = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS) -log $(1).log $(2) > /dev/null

# SIMULATION
# poppy compiles and runs at once, in four states, and exits 1 on an $error.
# Netlists run with the cell models' timing blocks left out.
SIMULATE_RTL := poppy sim --seed 1 --top
SIMULATE_GATES := poppy sim -nospecify --seed 1 --top
# The fault simulation runs several simulations side by side, one thread each.
SIMULATE_GATES_SERIAL := poppy sim -nospecify --seed 1 --threads 1 --build-threads 1 --top
