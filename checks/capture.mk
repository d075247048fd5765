# SCAN CAPTURE
# Random patterns through the routed netlists in test mode: two loaded and
# unloaded by shifting on the netlists as routed, all of them by deposit,
# once with the memories unknown and once as a self-test leaves them. From
# release 1.4 the memories' enables are held off in test mode, so their read
# data must not move.
CAPTURE_INPUTS := checks/capture.py checks/capture_tb.sv checks/bench.py
CAPTURE_CHAINS := $(HANDOFF)/sqm_chip/sqm_chip_scan_chains.txt $(HANDOFF)/sqm_engine/sqm_engine_scan_chains.txt
CAPTURE_SPARES := $(HANDOFF)/sqm_chip/sqm_chip_spares.csv $(HANDOFF)/sqm_engine/sqm_engine_spares.csv

$(CHECKS)/capture_sqm_chip.log: $(CHIP)/final.v $(ENGINE)/final.v $(CAPTURE_CHAINS) $(CAPTURE_INPUTS)
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) checks/capture.py --netlists $(CHIP)/final.v $(ENGINE)/final.v --chains $(CAPTURE_CHAINS) \
	  --out $(CHECKS)/capture_sqm_chip --memories-held --simulator "$(SIMULATE_GATES)" $(check_log)

PROJECT_CHECKS += $(CHECKS)/capture_sqm_chip.log

# SAMPLED FAULT COVERAGE
# Not part of CI. The draw and the patterns follow FAULT_SEED, and at most
# eight simulations of one thread each run at a time. FAULT_PATTERNS=256,
# FAULT_MEMORIES=unknown and FAULT_RESET_EVERY=0 give the run of release 1.3.
FAULT_SEED ?= 1
FAULT_JOBS ?= 8
FAULTS ?= 5000
FAULT_PATTERNS ?= 1024
FAULT_MEMORIES ?= bist
FAULT_RESET_EVERY ?= 8

fault-coverage: $(CHIP)/final.v $(ENGINE)/final.v $(CAPTURE_CHAINS) $(CAPTURE_SPARES) $(CAPTURE_INPUTS) checks/fault_sim.py
	$(if $(SIMULATE_GATES_SERIAL),,$(error SIMULATE_GATES_SERIAL must give the simulator command with one thread))
	@mkdir -p $(BUILD)/fault
	$(PYTHON_EXE) checks/fault_sim.py --netlists $(CHIP)/final.v $(ENGINE)/final.v --chains $(CAPTURE_CHAINS) \
	  --spares $(CAPTURE_SPARES) --out $(BUILD)/fault --simulator "$(SIMULATE_GATES_SERIAL)" \
	  --seed $(FAULT_SEED) --jobs $(FAULT_JOBS) --faults $(FAULTS) --patterns $(FAULT_PATTERNS) \
	  --memories $(FAULT_MEMORIES) --reset-every $(FAULT_RESET_EVERY) \
	  > $(BUILD)/fault/fault_sim.log 2>&1 || { tail -40 $(BUILD)/fault/fault_sim.log; exit 1; }
	cat $(BUILD)/fault/report.txt
.PHONY: fault-coverage
