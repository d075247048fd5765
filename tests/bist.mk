# MEMORY SELF-TEST
# The chip testbench's self-test cases and the fault bench, on the RTL with the
# kit's SRAM models. Each writes its log only when it passes.
BIST_CASES := bist
BIST_KIT := $(KIT)/sg13g2_sram/verilog
BIST_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_io/verilog/sg13g2_io.v $(BIST_KIT)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(BIST_KIT)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(BIST_KIT)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(BIST_KIT)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(BIST_KIT)/RM_IHPSG13_2P_256x32_c2_bm_bist.v
BIST_FILES = $(shell python3 -c 'import json; d = json.load(open("designs/sqm_chip.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

$(CHECKS)/bist_%.log: $(RTL) tb/sqm_tb.sv tests/cases/%.hex designs/sqm_chip.json
	@mkdir -p $(CHECKS)
	$(SIMULATE_RTL) sqm_tb +define+FUNCTIONAL --timescale 1ns/1ps $(addprefix -v ,$(BIST_MODELS)) $(BIST_FILES) \
	  +test=$* > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	grep -q '^BENCH PASS$$' $@.new && ! grep -q 'BENCH FAIL' $@.new || { grep -m 5 'BENCH FAIL' $@.new; exit 1; }
	mv $@.new $@

$(CHECKS)/bist_faults.log: $(RTL) tb/sqm_bist_faults_tb.sv tb/run_bist_faults.sh $(wildcard tb/sram/*.sv) tests/cases/bist_faults.hex \
                            designs/sqm_chip.json
	@mkdir -p $(CHECKS)
	SIMULATE_RTL="$(SIMULATE_RTL)" WORK=$(CHECKS)/bist_faults tb/run_bist_faults.sh $(check_log)

# The reference model's own checks, the March and fault models among them.
$(CHECKS)/model.log: model/sqm_model.py model/check_model.py rtl/sqm_pkg.sv
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) model/check_model.py $(check_log)

BIST_LOGS := $(foreach case,$(BIST_CASES),$(CHECKS)/bist_$(case).log) $(CHECKS)/bist_faults.log $(CHECKS)/model.log
PROJECT_CHECKS += $(BIST_LOGS)

bist: $(BIST_LOGS)
.PHONY: bist
