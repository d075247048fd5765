# PROJECT CHECKS
# Included by the Makefile after the level rules. Each check writes its log
# only when it passes, so a failed check runs again next time.
CHECKS := $(BUILD)/checks
check_log = > $@.new 2>&1 || { cat $@.new; exit 1; }; mv $@.new $@

# FLOORPLAN AND SCAN TARGETS
$(CHECKS)/floorplan_sqm_engine_%.log: $(ENGINE)/%.odb checks/floorplan.py checks/lefdef.py flow/sqm_engine/setup.tcl
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) checks/floorplan.py sqm_engine $(ENGINE)/$*.def --lef $(KIT_TECH_LEF) $(call level_lefs,sqm_engine) $(check_log)

# The chip is held with the engine's layout of the same stage.
$(CHECKS)/floorplan_sqm_chip_%.log: $(CHIP)/%.odb $(ENGINE)/%.odb checks/floorplan.py checks/lefdef.py flow/sqm_chip/setup.tcl flow/sqm_engine/setup.tcl
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) checks/floorplan.py sqm_chip $(CHIP)/$*.def --engine-def $(ENGINE)/$*.def --lef $(KIT_TECH_LEF) $(call level_lefs,sqm_chip) $(check_log)

# TOPMETAL2 SPACING
$(CHECKS)/tm2_spacing_sqm_engine.log: $(ENGINE)/final.gds checks/tm2_spacing.py
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) checks/tm2_spacing.py $< --top sqm_engine $(check_log)

$(CHECKS)/tm2_spacing_sqm_chip.log: $(CHIP)/final.gds checks/tm2_spacing.py
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) checks/tm2_spacing.py $< --top sqm_chip --require-wide $(check_log)

# THE KIT'S DECKS AT THE ENGINES' OUTLINES
# The engine's fill is drawn without the chip's wires at its outline, so the
# kit's main and maximal decks run on a band of +-20 um around both engines,
# cut out of the chip's GDS. The chip's sign-off DRC takes the signed-off
# engine as a black box, and on the GDS of release 1.6 it did not report
# the TM1Fil.c marker that these decks find at engine 0's outline. The
# kit's SRAM cells carry off-grid Metal1 pin boxes as delivered.
$(CHECKS)/edge_drc_sqm_chip.log: $(CHIP)/final.gds checks/edge_drc.py
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) checks/edge_drc.py $< --top sqm_chip --block sqm_engine --threads $(THREADS) --out $(CHECKS)/edge_drc_sqm_chip \
	  --allow metal1_pin_Offgrid 'RM_IHPSG13_.*' "off-grid Metal1 pin boxes of the kit's SRAM cells as delivered" $(check_log)

# CURRENT DENSITY
# Reads the sign-off run's drop analysis, so it follows that run.
$(CHECKS)/current_density_%.log: $(BUILD)/signoff/%/report.json checks/current_density.py checks/lefdef.py
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) checks/current_density.py $(BUILD)/signoff/$*/ir $(BUILD)/$*/final.def --lef $(call level_lefs,$*) $(check_log)

# FLAT TIMING ACROSS THE HIERARCHY
define flat_timing_rule
$(CHECKS)/flat_timing_$(1)_$(2).log: $(HANDOFF)/sqm_chip/sqm_chip.gds $(HANDOFF)/sqm_engine/sqm_engine.gds constraints/sqm_chip_$(1).sdc checks/flat_timing.tcl
	@mkdir -p $(CHECKS)
	FLAT_TOP=sqm_chip FLAT_NETLISTS="$(HANDOFF)/sqm_chip/sqm_chip.v $(HANDOFF)/sqm_engine/sqm_engine.v" FLAT_LIBS="$(KIT_$(2)_LIBS)" \
	FLAT_SPEF="$(HANDOFF)/sqm_chip/sqm_chip_$(2).spef u_engine0=$(HANDOFF)/sqm_engine/sqm_engine_$(2).spef u_engine1=$(HANDOFF)/sqm_engine/sqm_engine_$(2).spef" \
	FLAT_SDC=constraints/sqm_chip_$(1).sdc FLAT_REPORT=$(CHECKS)/flat_timing_$(1)_$(2).rpt \
	sta -no_splash -threads $(THREADS) -exit checks/flat_timing.tcl $$(check_log)
endef
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call flat_timing_rule,$(mode),$(corner)))))

# BOUNDARY PATHS THROUGH THE VIEWS
# The chip with the engine's timing views against flat timing, on the same
# netlists and SPEF files. The views are written under the operating
# constraints, where the engine releases rst_n through its own synchronizer,
# so they hold rst_n's arcs into the synchronizer's two flops alone. In
# shift the synchronizer is bypassed and rst_n drives the engine's whole
# reset tree and the self-test's run clock gate, which no view holds. With
# rst_n timed against clk_core there, the views read it 3.79 ns more kindly
# than flat timing at the slow corner, 2.22 ns at the typical one and
# 1.47 ns at the fast one, with +9.49 ns of flat slack on the run gate. The
# shift comparison allows 4.0 ns there, and the flat check in shift times
# the real paths.
BOUNDARY_WAIVERS := --waive 'u_engine*/rst_n:shift:setup:4.0'
define boundary_timing_rule
$(CHECKS)/boundary_timing_$(1)_$(2).log: $(HANDOFF)/sqm_chip/sqm_chip.gds $(HANDOFF)/sqm_engine/sqm_engine.gds constraints/sqm_chip_$(1).sdc \
                                        checks/boundary_timing.py checks/boundary_timing.tcl
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) checks/boundary_timing.py --top sqm_chip --block sqm_engine --instances u_engine0 u_engine1 \
	  --mode $(1) --corner $(2) --sdc constraints/sqm_chip_$(1).sdc --libs $(KIT_$(2)_LIBS) \
	  --view-libs $(HANDOFF)/sqm_engine/sqm_engine_$(2).lib --netlist $(HANDOFF)/sqm_chip/sqm_chip.v \
	  --block-netlist $(HANDOFF)/sqm_engine/sqm_engine.v --spef $(HANDOFF)/sqm_chip/sqm_chip_$(2).spef \
	  --block-spef $(HANDOFF)/sqm_engine/sqm_engine_$(2).spef --out $(CHECKS)/boundary_timing_$(1)_$(2) --threads $(THREADS) \
	  $(BOUNDARY_WAIVERS) $$(check_log)
endef
$(foreach mode,func shift,$(foreach corner,$(CORNERS),$(eval $(call boundary_timing_rule,$(mode),$(corner)))))

# CLOCK AT THE ENGINES' EDGE
# A report, not a check: the clock arrival at the top's registers by group
# and at the engines' registers, flat, for the integration notes.
define clock_edge_rule
$(CHECKS)/clock_edge_$(1).rpt: $(HANDOFF)/sqm_chip/sqm_chip.gds $(HANDOFF)/sqm_engine/sqm_engine.gds $(CHIP)/final.odb flow/clock_edge.tcl
	@mkdir -p $(CHECKS)
	EDGE_LIBS="$(KIT_$(1)_LIBS)" EDGE_NETLISTS="$(HANDOFF)/sqm_chip/sqm_chip.v $(HANDOFF)/sqm_engine/sqm_engine.v" \
	EDGE_HANDOFF=$(HANDOFF) EDGE_DEF=$(CHIP)/final.def EDGE_CORNER=$(1) EDGE_SDC=$(sqm_chip_SDC) EDGE_REPORT=$$@.new \
	sta -no_splash -threads $(THREADS) -exit flow/clock_edge.tcl > $(CHECKS)/clock_edge_$(1).log 2>&1 || { cat $(CHECKS)/clock_edge_$(1).log; exit 1; }
	mv $$@.new $$@
endef
$(foreach corner,slow fast,$(eval $(call clock_edge_rule,$(corner))))
clock-edge: $(foreach corner,slow fast,$(CHECKS)/clock_edge_$(corner).rpt)
.PHONY: clock-edge

# CLOCK INSERTION DELAY BY STAGE
# A report, not a check: the arrival of clk_core at the pad, the engines'
# tap and branch, and through each tree to the registers, flat, with the
# tree's levels and clock cells.
define clock_stages_rule
$(CHECKS)/clock_stages_$(1).rpt: $(HANDOFF)/sqm_chip/sqm_chip.gds $(HANDOFF)/sqm_engine/sqm_engine.gds $(sqm_chip_SDC) flow/clock_stages.tcl
	@mkdir -p $(CHECKS)
	STAGES_LIBS="$(KIT_$(1)_LIBS)" STAGES_NETLISTS="$(HANDOFF)/sqm_chip/sqm_chip.v $(HANDOFF)/sqm_engine/sqm_engine.v" \
	STAGES_HANDOFF=$(HANDOFF) STAGES_CORNER=$(1) STAGES_SDC=$(sqm_chip_SDC) STAGES_REPORT=$$@.new \
	sta -no_splash -threads $(THREADS) -exit flow/clock_stages.tcl > $(CHECKS)/clock_stages_$(1).log 2>&1 || { cat $(CHECKS)/clock_stages_$(1).log; exit 1; }
	mv $$@.new $$@
endef
$(foreach corner,slow fast,$(eval $(call clock_stages_rule,$(corner))))
clock-stages: $(foreach corner,slow fast,$(CHECKS)/clock_stages_$(corner).rpt)
.PHONY: clock-stages

# RESET TREES
# A report, not a check: the reset trees of each level, the chip flat with
# the engines' own trees, their depth and cells and the worst recovery
# (slow) or removal (fast) slack. The constraints cut the hold side of
# every path from rst_n, so the pad's own tree (the synchronizers' stages
# and the SPI registers) has no removal check, and that is waived. The
# memories' observe registers run on a clock that only test mode opens, so
# under the operating constraints they have no clock and no check: the
# trees that hold them are waived for those loads (release 1.4).
sqm_engine_RESET_NETLISTS = $(HANDOFF)/sqm_engine/sqm_engine.v
sqm_chip_RESET_NETLISTS = $(HANDOFF)/sqm_chip/sqm_chip.v $(HANDOFF)/sqm_engine/sqm_engine.v
sqm_engine_RESET_SPEF = $(HANDOFF)/sqm_engine/sqm_engine_$(1).spef
sqm_chip_RESET_SPEF = $(HANDOFF)/sqm_chip/sqm_chip_$(1).spef \
  $(foreach instance,u_engine0 u_engine1,$(instance)=$(HANDOFF)/sqm_engine/sqm_engine_$(1).spef)
sqm_engine_RESET_WAIVERS := u_reset_sync.u_bypass/X:recovery u_reset_sync.u_bypass/X:removal
sqm_chip_RESET_WAIVERS := u_pad_rst_n.u_cell/p2c:removal \
  $(foreach instance,u_engine0 u_engine1,$(foreach check,recovery removal,$(instance)/u_reset_sync.u_bypass/X:$(check)))
define reset_trees_rule
$(CHECKS)/reset_trees_$(1)_$(2).rpt: $(sort $(HANDOFF)/sqm_engine/sqm_engine.gds $(HANDOFF)/$(1)/$(1).gds) $($(1)_SDC) flow/reset_trees.tcl
	@mkdir -p $(CHECKS)
	RESET_TOP=$(1) RESET_CORNER=$(2) RESET_LIBS="$(KIT_$(2)_LIBS)" RESET_NETLISTS="$($(1)_RESET_NETLISTS)" \
	RESET_SPEF="$(call $(1)_RESET_SPEF,$(2))" RESET_SDC=$($(1)_SDC) RESET_WAIVERS="$($(1)_RESET_WAIVERS)" RESET_REPORT=$$@.new \
	sta -no_splash -threads $(THREADS) -exit flow/reset_trees.tcl > $(CHECKS)/reset_trees_$(1)_$(2).log 2>&1 || { cat $(CHECKS)/reset_trees_$(1)_$(2).log; exit 1; }
	mv $$@.new $$@
endef
$(foreach level,$(LEVELS),$(foreach corner,slow fast,$(eval $(call reset_trees_rule,$(level),$(corner)))))
reset-trees: $(foreach level,$(LEVELS),$(foreach corner,slow fast,$(CHECKS)/reset_trees_$(level)_$(corner).rpt))
.PHONY: reset-trees

# DENSITY BY WINDOW AND REGION
# A report, not a check: the chip's density on each layer that the kit's
# density rules judge, globally, over its 800 um windows, and by region (pad
# ring, keep-out, engines, sample buffers, the rest of the core), with each
# figure's distance from its bound.
$(CHECKS)/density_map.rpt: $(HANDOFF)/sqm_chip/sqm_chip.gds flow/density_map.py
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) flow/density_map.py $< $(CHIP)/final.def --keepout 300 \
	  --blocks sqm_engine RM_IHPSG13_2P_256x32_c2_bm_bist --jobs $(THREADS) > $@.new 2>$(CHECKS)/density_map.log || { cat $@.new; exit 1; }
	mv $@.new $@
density-map: $(CHECKS)/density_map.rpt
.PHONY: density-map

# CLOCK-PIN SLEW
# A report, not a check: the worst clock-pin slews of each level and the
# leaves that drive them, at the slow and typical corners.
sqm_engine_SLEW_LIBS = $(KIT_$(1)_LIBS)
sqm_chip_SLEW_LIBS = $(KIT_$(1)_LIBS) $(HANDOFF)/sqm_engine/sqm_engine_$(1).lib
define clock_slew_rule
$(CHECKS)/clock_slew_$(1)_$(2).rpt: $(HANDOFF)/$(1)/$(1).gds flow/clock_slew.tcl
	@mkdir -p $(CHECKS)
	SLEW_LIBS="$$(call $(1)_SLEW_LIBS,$(2))" SLEW_NETLIST=$(HANDOFF)/$(1)/$(1).v SLEW_TOP=$(1) \
	SLEW_SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef SLEW_SDC=$($(1)_SDC) SLEW_CORNER=$(2) SLEW_REPORT=$$@.new \
	sta -no_splash -threads $(THREADS) -exit flow/clock_slew.tcl > $(CHECKS)/clock_slew_$(1)_$(2).log 2>&1 || { cat $(CHECKS)/clock_slew_$(1)_$(2).log; exit 1; }
	mv $$@.new $$@
endef
$(foreach level,$(LEVELS),$(foreach corner,slow typ,$(eval $(call clock_slew_rule,$(level),$(corner)))))
clock-slew: $(foreach level,$(LEVELS),$(foreach corner,slow typ,$(CHECKS)/clock_slew_$(level)_$(corner).rpt))
.PHONY: clock-slew

# CAPTURE PATHS
# A report, not a check: the worst capture paths between the branches of
# the tree that operation clocks apart, flat, for the run record.
define capture_paths_rule
$(CHECKS)/capture_paths_$(1).rpt: $(HANDOFF)/sqm_chip/sqm_chip.gds $(HANDOFF)/sqm_engine/sqm_engine.gds flow/capture_paths.tcl \
                                  $(sqm_chip_SDC) $(sqm_chip_SHIFT_SDC)
	@mkdir -p $(CHECKS)
	CAPTURE_LIBS="$(KIT_$(1)_LIBS)" CAPTURE_NETLISTS="$(HANDOFF)/sqm_chip/sqm_chip.v $(HANDOFF)/sqm_engine/sqm_engine.v" \
	CAPTURE_HANDOFF=$(HANDOFF) CAPTURE_CORNER=$(1) CAPTURE_FUNC_SDC=$(sqm_chip_SDC) CAPTURE_SHIFT_SDC=$(sqm_chip_SHIFT_SDC) \
	CAPTURE_BRANCHES=$(CHECKS)/capture_branches_$(1).txt CAPTURE_REPORT=$$@.new CAPTURE_PHASE=branches \
	sta -no_splash -threads $(THREADS) -exit flow/capture_paths.tcl > $(CHECKS)/capture_paths_$(1).log 2>&1 || { cat $(CHECKS)/capture_paths_$(1).log; exit 1; }
	CAPTURE_LIBS="$(KIT_$(1)_LIBS)" CAPTURE_NETLISTS="$(HANDOFF)/sqm_chip/sqm_chip.v $(HANDOFF)/sqm_engine/sqm_engine.v" \
	CAPTURE_HANDOFF=$(HANDOFF) CAPTURE_CORNER=$(1) CAPTURE_FUNC_SDC=$(sqm_chip_SDC) CAPTURE_SHIFT_SDC=$(sqm_chip_SHIFT_SDC) \
	CAPTURE_BRANCHES=$(CHECKS)/capture_branches_$(1).txt CAPTURE_REPORT=$$@.new CAPTURE_PHASE=paths \
	sta -no_splash -threads $(THREADS) -exit flow/capture_paths.tcl >> $(CHECKS)/capture_paths_$(1).log 2>&1 || { cat $(CHECKS)/capture_paths_$(1).log; exit 1; }
	mv $$@.new $$@
endef
$(foreach corner,slow fast,$(eval $(call capture_paths_rule,$(corner))))
capture-paths: $(foreach corner,slow fast,$(CHECKS)/capture_paths_$(corner).rpt)
.PHONY: capture-paths

# SCAN SHIFT
SCAN_SHIFT_INPUTS := checks/scan_shift.py checks/scan_shift_tb.sv checks/floorplan.py checks/lefdef.py checks/bench.py
$(CHECKS)/scan_shift_sqm_engine.log: $(ENGINE)/final.odb $(SCAN_SHIFT_INPUTS)
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) checks/scan_shift.py sqm_engine $(ENGINE)/final.def --netlists $(ENGINE)/final.v \
	  --lef $(KIT_TECH_LEF) $(call level_lefs,sqm_engine) --out $(CHECKS)/scan_shift_sqm_engine --simulator "$(SIMULATE_GATES)" $(check_log)

$(CHECKS)/scan_shift_sqm_chip.log: $(CHIP)/final.odb $(ENGINE)/final.odb $(SCAN_SHIFT_INPUTS)
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) checks/scan_shift.py sqm_chip $(CHIP)/final.def --engine-def $(ENGINE)/final.def \
	  --netlists $(CHIP)/final.v $(ENGINE)/final.v --lef $(KIT_TECH_LEF) $(call level_lefs,sqm_chip) \
	  --out $(CHECKS)/scan_shift_sqm_chip --simulator "$(SIMULATE_GATES)" $(check_log)

# SPARE CELLS
$(CHECKS)/spares_%.log: $(BUILD)/%/final.odb checks/spares.py checks/lefdef.py
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) checks/spares.py $(BUILD)/$*/final.def --lef $(KIT_TECH_LEF) $(call level_lefs,$*) $(check_log)

# SRAM PIN RULES
# The testbench's cases with the SRAM pin rules bound into the macros, which
# the sign-off command's bench, held to the chip's pins, cannot take.
$(CHECKS)/sram_rules.log: $(RTL) $(wildcard tb/*.sv tb/sram/*.sv tests/cases/*.hex) tb/run_sram_rules.sh designs/sqm_chip.json
	@mkdir -p $(CHECKS)
	SIMULATE_RTL="$(SIMULATE_RTL)" WORK=$(CHECKS)/sram_rules tb/run_sram_rules.sh $(check_log)

# SRAM MODELS
# The project's SRAM models with no fault plusarg give the kit tops' read
# data. The planted run sets each fault of SRAM_PLANTED_FAULTS through the
# models' plusarg and fails unless every kind then differs from the kit.
SRAM_MODELS ?= $(sort $(wildcard tb/sram/*.v tb/sram/*.sv))
SRAM_PLANTED_FAULTS ?= +sram_fault=stuck:0:5:3:1,stuck:2:5:3:1,stuck:6:5:3:1
SRAM_MODELS_INPUTS := checks/sram_models.py checks/sram_models_tb.sv checks/bench.py $(SRAM_MODELS)

$(CHECKS)/sram_models.log: $(SRAM_MODELS_INPUTS)
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) checks/sram_models.py --models $(SRAM_MODELS) --out $(CHECKS)/sram_models \
	  --simulator "$(SIMULATE_RTL)" $(check_log)

$(CHECKS)/sram_models_planted.log: $(SRAM_MODELS_INPUTS)
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) checks/sram_models.py --models $(SRAM_MODELS) --planted $(SRAM_PLANTED_FAULTS) \
	  --out $(CHECKS)/sram_models_planted --simulator "$(SIMULATE_RTL)" $(check_log)

# FOUR-STATE START-UP
$(CHECKS)/xstate.log: $(RTL) checks/xstate.py checks/xstate_tb.sv checks/bench.py
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) checks/xstate.py --out $(CHECKS)/xstate --simulator "$(SIMULATE_RTL)" $(check_log)

# BAD INPUTS
# Every check above is run on small bad inputs of its own and must fail on each.
$(CHECKS)/cases.log: $(wildcard checks/* tests/cases/checks/* tests/cases/checks/*/*)
	@mkdir -p $(CHECKS)
	SIMULATE_GATES="$(SIMULATE_GATES)" SIMULATE_RTL="$(SIMULATE_RTL)" PYTHON_EXE=$(PYTHON_EXE) WORK=$(CHECKS)/cases \
	  tests/cases/checks/run.sh $(check_log)

PROJECT_CHECKS := $(CHECKS)/cases.log $(CHECKS)/xstate.log $(CHECKS)/sram_rules.log $(CHECKS)/edge_drc_sqm_chip.log \
  $(CHECKS)/sram_models.log $(CHECKS)/sram_models_planted.log \
  $(foreach level,$(LEVELS),$(CHECKS)/floorplan_$(level)_final.log $(CHECKS)/tm2_spacing_$(level).log \
    $(CHECKS)/current_density_$(level).log $(CHECKS)/scan_shift_$(level).log $(CHECKS)/spares_$(level).log) \
  $(foreach mode,func shift,$(foreach corner,slow fast,$(CHECKS)/flat_timing_$(mode)_$(corner).log)) \
  $(foreach mode,func shift,$(foreach corner,$(CORNERS),$(CHECKS)/boundary_timing_$(mode)_$(corner).log))

# SCAN CAPTURE AND FAULT COVERAGE
include checks/capture.mk
