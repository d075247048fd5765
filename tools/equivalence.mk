# EQUIVALENCE
# eqcheck proves the placed engine against the RTL that gatesyn writes out
# as a flat reference. The netlist is the last one of the CI run, with scan
# flops, stitched chains and repair buffers.
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null | head -1)
EQUIVALENCE_NETLIST := $(ENGINE)/place.v
EQUIVALENCE_DIR := $(ENGINE)/equivalence
# The chains reach scan_out, which the RTL ties low, so the port is taken off
# both designs. The check holds for functional mode only, with scan_en and
# test_mode at 0. With test_mode free, eqcheck 0.14.0 ended INCONCLUSIVE
# (control-hazard) on the first SRAM observe register, which only test mode
# clocks and only the scan chains read; with test_mode at 0 it proved the
# placed engine of run r20 equal.
EQUIVALENCE_SCAN := --remove-port scan_out
EQUIVALENCE_CONSTANTS := --constant scan_en=0 --constant test_mode=0
EQUIVALENCE_BUDGET := 600

.PHONY: equivalence-sqm_engine
equivalence-sqm_engine: $(EQUIVALENCE_DIR).json

# The placement stage writes the netlist beside its database.
$(ENGINE)/place.v: $(ENGINE)/place.odb

$(EQUIVALENCE_DIR).sha: $(EQUIVALENCE_NETLIST) $(RTL) tools/equivalence.mk tools/equivalence_job.py FORCE
	$(call stamp,$(EQUIVALENCE_VERSION) $(SYNTH_VERSION) $(KIT_SLOW_LIBS) $(EQUIVALENCE_BUDGET))

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the resolved folder with its inputs in in/. The outer timeout
# only backs up the checker's own wall budget.
$(EQUIVALENCE_DIR).json: $(EQUIVALENCE_DIR).sha
	rm -rf $@ $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	gatesyn ref --top sqm_engine $(addprefix --lib ,$(KIT_SLOW_LIBS)) --ignore-assertions $(EQUIVALENCE_SCAN) \
	  --threads $(THREADS) --findings $(EQUIVALENCE_DIR)/in/ref.findings -o $(EQUIVALENCE_DIR)/in/ref.v $(RTL) \
	  > $(EQUIVALENCE_DIR)/ref.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/ref.log; exit 1; }
	$(PYTHON_EXE) tools/equivalence_job.py --netlist $(EQUIVALENCE_NETLIST) --top sqm_engine \
	  --reference $(EQUIVALENCE_DIR)/in/ref.v --inputs $(EQUIVALENCE_DIR)/in --job $(EQUIVALENCE_DIR)/job.yaml \
	  $(addprefix --lib ,$(KIT_SLOW_LIBS)) --clock clk_core $(EQUIVALENCE_CONSTANTS) $(EQUIVALENCE_SCAN) \
	  --budget $(EQUIVALENCE_BUDGET) --threads $(THREADS)
	cd $$(realpath $(EQUIVALENCE_DIR)) && timeout $$(( $(EQUIVALENCE_BUDGET) + 60 )) eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h 'Verdict:' eqcheck.out || tail -20 eqcheck.out; \
	  test $$status -eq 0 || { echo "eqcheck exit $$status, see $(EQUIVALENCE_DIR)/eqcheck.log"; exit 1; }
	cp $(EQUIVALENCE_DIR)/report.json $@
