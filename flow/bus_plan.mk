# BUS PLAN
# Routed lengths, repeaters, stations and slack of the buses between and
# inside the levels, from the final databases and slow-corner parasitics.
# The text is written to the build, and the Bus plan section of the
# floorplan and clocking plan holds a copy of it from the final run.
# BUS_PLAN_RUN names that run in the text, and BUS_PLAN_LAYOUT may add a few
# words on the layout.
BUS_PLAN := $(BUILD)/bus_plan
BUS_PLAN_RUN ?=
BUS_PLAN_LAYOUT ?=

.PHONY: bus_plan
bus_plan: $(BUILD)/bus_plan.rst

# One session for each level and mode. The scan buses are timed in shift.
define bus_plan_rule
$(BUS_PLAN)/$(1)_$(2).tsv: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/$(1)_slow.spef $(BUILD)/$(1)/synth.v $(3) \
                           $$($(1)_VIEWS) flow/bus_plan.tcl flow/common.tcl flow/$(1)/setup.tcl
	@mkdir -p $(BUS_PLAN)
	$(call stage_env,$(1)) SDC=$(3) BUS_MODE=$(2) BUS_TABLE=$$@ BUS_SYNTH_NETLIST=$(BUILD)/$(1)/synth.v \
	$$(call layout,$(BUS_PLAN)/$(1)_$(2),flow/bus_plan.tcl) || $(call stage_fail,$(BUS_PLAN)/$(1)_$(2))
endef
$(eval $(call bus_plan_rule,sqm_engine,func,$(sqm_engine_SDC)))
$(eval $(call bus_plan_rule,sqm_chip,func,$(sqm_chip_SDC)))
$(eval $(call bus_plan_rule,sqm_chip,shift,$(sqm_chip_SHIFT_SDC)))

# Rewritten every time, so that a new run name reaches the text.
$(BUILD)/bus_plan.rst: $(BUS_PLAN)/sqm_engine_func.tsv $(BUS_PLAN)/sqm_chip_func.tsv $(BUS_PLAN)/sqm_chip_shift.tsv \
                       flow/bus_plan.py rtl/sqm_pkg.sv FORCE
	@test -n "$(BUS_PLAN_RUN)" || { echo "BUS_PLAN_RUN must name the run, for example BUS_PLAN_RUN=r13"; exit 1; }
	$(PYTHON_EXE) flow/bus_plan.py --run $(BUS_PLAN_RUN) --layout "$(BUS_PLAN_LAYOUT)" --package rtl/sqm_pkg.sv \
	  --engine $(BUS_PLAN)/sqm_engine_func.tsv --chip $(BUS_PLAN)/sqm_chip_func.tsv \
	  --shift $(BUS_PLAN)/sqm_chip_shift.tsv --out $@.new
	mv $@.new $@
