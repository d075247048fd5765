include tools/tools.mk

# RELEASE
VERSION := 1.6

# ENVIRONMENT
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

THREADS ?= 4
LEVELS := sqm_engine sqm_chip
BUILD := build

# KIT
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
# The technology and cell LEFs are the flow platform's, which sign-off reads
# too. The kit's own technology LEF has via rules that the platform's lacks.
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
KIT_TECH_LEF := $(PLATFORM_LEF)/sg13g2_tech.lef
KIT_LEFS := $(PLATFORM_LEF)/sg13g2_stdcell.lef \
            $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef) \
            $(KIT)/sg13g2_io/lef/sg13g2_io.lef
KIT_SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib) \
                 $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
KIT_TYP_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib) \
                $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
KIT_FAST_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib) \
                 $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
KIT_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
           $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(sram).gds) \
           $(KIT)/sg13g2_io/gds/sg13g2_io.gds
KIT_LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
# The SRAMs' bit-cell corners and taps hold no shapes in their GDS.
EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
EXTRACTION_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
BONDPAD := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef $(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds
ROUTE_THREADS ?= 8
PYTHON_EXE ?= /opt/eda/bin/python
CORNERS := slow typ fast
export KIT_TECH_LEF THREADS ROUTE_THREADS EXTRACTION_RULES

# DESIGN
RTL := rtl/sqm_pkg.sv $(filter-out rtl/sqm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
sqm_engine_SDC := constraints/sqm_engine_func.sdc
sqm_chip_SDC := constraints/sqm_chip_func.sdc
sqm_engine_SHIFT_SDC := constraints/sqm_engine_shift.sdc
sqm_chip_SHIFT_SDC := constraints/sqm_chip_shift.sdc
# The tester's inputs and the scan links between registers of different
# functional clocks are timed in shift mode alone, so the chip's ECO has a
# hold pass under the shift constraints.
sqm_engine_ECO_INPUT := route
sqm_chip_ECO_INPUT := route_shift
sqm_engine_BLACKBOX :=
sqm_chip_BLACKBOX := sqm_engine
DONT_USE := sg13g2_IOPad* sg13g2_sdf*
# The constraints source the sign-off helper for their port budgets.
SDC_HELPERS := /opt/signoff
export SDC_HELPERS

ENGINE := $(BUILD)/sqm_engine
CHIP := $(BUILD)/sqm_chip
sqm_engine_NETLISTS := $(ENGINE)/synth.v
sqm_chip_NETLISTS := $(CHIP)/synth.v
sqm_engine_AREA_NETLISTS := $(ENGINE)/synth.v
sqm_chip_AREA_NETLISTS := $(CHIP)/synth.v $(ENGINE)/synth.v
# The chip reads the routed engine's views. ENGINE_VIEWS=$(ENGINE)/place_views
# gives it those of the placed engine, for early floorplan and placement runs.
ENGINE_VIEWS ?= $(ENGINE)
sqm_engine_VIEWS :=
sqm_chip_VIEWS := $(ENGINE_VIEWS)/sqm_engine.lef $(ENGINE_VIEWS)/sqm_engine_slow.lib
sqm_chip_LATE_VIEWS := $(foreach corner,typ fast,$(ENGINE)/sqm_engine_$(corner).lib)
# The chip's tree leads the engines' clock pins by their register latency.
sqm_engine_CLOCK_REFERENCE :=
sqm_chip_CLOCK_REFERENCE := $(ENGINE)/reports/final_clock.rpt
sqm_engine_EXTRA_LEFS :=
sqm_chip_EXTRA_LEFS := $(filter %.lef,$(BONDPAD))
sqm_engine_GDS := $(KIT_GDS)
sqm_chip_GDS := $(KIT_GDS) $(filter %.gds,$(BONDPAD)) $(ENGINE)/final.gds
sqm_engine_BLOCKS := $(SRAMS)
sqm_chip_BLOCKS := $(SRAMS) sqm_engine
# The chip owns TopMetal2 over the engines and fills it there, so the
# engine's GDS does not depend on where the chip's straps lie.
sqm_engine_FILL_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
sqm_chip_FILL_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
# The engine needs dense fill to reach the minimum density, the chip's wide
# empty areas a sparse one to stay under the maximum.
sqm_engine_SPARSE_FILL := 0
sqm_chip_SPARSE_FILL := 1
FLOW_COMMON := flow/common.tcl flow/scan_cells.tcl
SIZE_INPUTS := $(ENGINE)/area.tcl $(CHIP)/area.tcl flow/sqm_chip/size.tcl flow/sqm_engine/setup.tcl flow/sqm_chip/setup.tcl

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates.
# Each stamp holds the sums of the inputs and is rewritten only when they
# differ, so make sees a new date only then.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE all ci $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) image-$(level)) clean-stamps
FORCE:

all: handoff


define level_rules
synth-$(1): $(BUILD)/$(1)/synth.v
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
place-$(1): $(BUILD)/$(1)/place.odb
image-$(1): $(BUILD)/$(1)/place.png

$(BUILD)/$(1)/synth.sha: $(RTL) $$($(1)_SDC) tools/synth.tcl tools/tools.mk FORCE
	$$(call stamp,$(SYNTH_VERSION) $(DONT_USE) $$($(1)_BLACKBOX) $(KIT_SLOW_LIBS))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sha
	@mkdir -p $(BUILD)/$(1)/reports
	SYNTH_TOP=$(1) SYNTH_RTL="$(RTL)" SYNTH_SDC=$$($(1)_SDC) SYNTH_BLACKBOX="$$($(1)_BLACKBOX)" \
	SYNTH_LIBS="$(KIT_SLOW_LIBS)" SYNTH_TECH_LEF=$(KIT_TECH_LEF) SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_NETLIST=$$@.new SYNTH_REPORTS=$(BUILD)/$(1)/reports \
	$$(call synthesize,$(BUILD)/$(1)) || { tail -20 $(BUILD)/$(1)/synth.log; exit 1; }
	mv $$@.new $$@

$(BUILD)/$(1)/area.sha: $$($(1)_AREA_NETLISTS) flow/area.tcl $(FLOW_COMMON) flow/$(1)/setup.tcl FORCE
	$$(call stamp,$(LAYOUT_VERSION))

$(BUILD)/$(1)/area.tcl: $(BUILD)/$(1)/area.sha
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) NETLISTS="$$($(1)_AREA_NETLISTS)" \
	KIT_LEFS="$(KIT_LEFS)" KIT_SLOW_LIBS="$(KIT_SLOW_LIBS)" \
	$$(call layout,$(BUILD)/$(1)/area,flow/area.tcl)

$(BUILD)/$(1)/floorplan.sha: $(BUILD)/$(1)/synth.v $$($(1)_SDC) $(SIZE_INPUTS) $$($(1)_VIEWS) $(FLOW_COMMON) \
                             flow/floorplan.tcl flow/scan_swap.tcl $(wildcard flow/$(1)/*.tcl) FORCE
	$$(call stamp,$(LAYOUT_VERSION) $(KIT_LEFS) $(KIT_SLOW_LIBS))

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.sha
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) NETLISTS="$$($(1)_NETLISTS)" SDC=$$($(1)_SDC) \
	ENGINE_AREA=$(ENGINE)/area.tcl CHIP_AREA=$(CHIP)/area.tcl \
	KIT_LEFS="$(KIT_LEFS) $$($(1)_EXTRA_LEFS) $$(filter %.lef,$$($(1)_VIEWS))" KIT_SLOW_LIBS="$(KIT_SLOW_LIBS) $$(filter %.lib,$$($(1)_VIEWS))" \
	$$(call layout,$(BUILD)/$(1)/floorplan,flow/floorplan.tcl) || { grep -h FLOW-STOP -A20 $(BUILD)/$(1)/floorplan.log; exit 1; }

$(BUILD)/$(1)/place.sha: $(BUILD)/$(1)/floorplan.odb $$($(1)_SDC) $$($(1)_VIEWS) $(FLOW_COMMON) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl \
                         flow/reset_tree.tcl flow/$(1)/setup.tcl FORCE
	$$(call stamp,$(LAYOUT_VERSION))

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.sha
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC=$$($(1)_SDC) \
	KIT_LEFS="$(KIT_LEFS) $$($(1)_EXTRA_LEFS) $$(filter %.lef,$$($(1)_VIEWS))" KIT_SLOW_LIBS="$(KIT_SLOW_LIBS) $$(filter %.lib,$$($(1)_VIEWS))" \
	$$(call layout,$(BUILD)/$(1)/place,flow/place.tcl) || { grep -h FLOW-STOP -A20 $(BUILD)/$(1)/place.log; exit 1; }

$(BUILD)/$(1)/place.png $(BUILD)/$(1)/final.png: $(BUILD)/$(1)/%.png: $(BUILD)/$(1)/%.odb flow/image.tcl
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) IMAGE_STAGE=$$* KIT_LEFS="$(KIT_LEFS) $$($(1)_EXTRA_LEFS) $$(filter %.lef,$$($(1)_VIEWS))" \
	$$(call picture,$(BUILD)/$(1)/image_$$*,flow/image.tcl)
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

$(ENGINE)/reports/clock.rpt: $(ENGINE)/cts.odb
$(ENGINE)/reports/final_clock.rpt: $(ENGINE)/sqm_engine_slow.spef

# EARLY ENGINE VIEWS
$(ENGINE)/place_views/sqm_engine.lef $(ENGINE)/place_views/sqm_engine_slow.lib: $(ENGINE)/place.odb

# FROM THE CLOCK TREE TO GDS
KIT_slow_LIBS := $(KIT_SLOW_LIBS)
KIT_typ_LIBS := $(KIT_TYP_LIBS)
KIT_fast_LIBS := $(KIT_FAST_LIBS)
level_lefs = $(KIT_LEFS) $($(1)_EXTRA_LEFS) $(filter %.lef,$($(1)_VIEWS))
level_libs = $(KIT_$(2)_LIBS) $(filter %_$(2).lib,$($(1)_VIEWS) $($(1)_LATE_VIEWS))
stage_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC=$($(1)_SDC) KIT_LEFS="$(call level_lefs,$(1))" \
            KIT_SLOW_LIBS="$(call level_libs,$(1),slow)" KIT_FAST_LIBS="$(call level_libs,$(1),fast)"
stage_fail = { grep -h FLOW-STOP -A20 $(1).log; exit 1; }

define late_rules
grt-$(1): $(BUILD)/$(1)/grt.odb
cts-$(1): $(BUILD)/$(1)/cts.odb
route-$(1): $(BUILD)/$(1)/route.odb
eco-$(1): $(BUILD)/$(1)/final.odb
gds-$(1): $(BUILD)/$(1)/final.gds
views-$(1): $(BUILD)/$(1)/$(1).lef $(foreach corner,$(CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib)
handoff-$(1): $(call handoff_files,$(1))

# Global route from the placement, to judge congestion early.
$(BUILD)/$(1)/grt.sha: $(BUILD)/$(1)/place.odb $$($(1)_SDC) $(FLOW_COMMON) flow/grt.tcl flow/$(1)/setup.tcl FORCE
	$$(call stamp,$(LAYOUT_VERSION))

$(BUILD)/$(1)/grt.odb: $(BUILD)/$(1)/grt.sha
	$(call stage_env,$(1)) $$(call layout,$(BUILD)/$(1)/grt,flow/grt.tcl) || $(call stage_fail,$(BUILD)/$(1)/grt)

$(BUILD)/$(1)/cts.sha: $(BUILD)/$(1)/place.odb $$($(1)_SDC) $(FLOW_COMMON) flow/cts.tcl flow/clock_tree.tcl flow/$(1)/setup.tcl \
                       flow/$(1)/clock.tcl $$($(1)_LATE_VIEWS) $$($(1)_CLOCK_REFERENCE) FORCE
	$$(call stamp,$(LAYOUT_VERSION) $(KIT_FAST_LIBS))

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.sha
	$(call stage_env,$(1)) ENGINE_CLOCK_REPORT=$$($(1)_CLOCK_REFERENCE) \
	$$(call layout,$(BUILD)/$(1)/cts,flow/cts.tcl) || $(call stage_fail,$(BUILD)/$(1)/cts)

$(BUILD)/$(1)/route.sha: $(BUILD)/$(1)/cts.odb $$($(1)_SDC) $$($(1)_VIEWS) $$($(1)_LATE_VIEWS) $(FLOW_COMMON) flow/route.tcl flow/$(1)/setup.tcl $(wildcard flow/$(1)/route.tcl) FORCE
	$$(call stamp,$(LAYOUT_VERSION) $(EXTRACTION_RULES))

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.sha
	$(call stage_env,$(1)) $$(call layout,$(BUILD)/$(1)/route,flow/route.tcl) || $(call stage_fail,$(BUILD)/$(1)/route)

# ECO on the routed database, into the final one. A level with a shift
# pass repairs hold under the shift constraints first.
$(BUILD)/$(1)/final.sha: $(BUILD)/$(1)/$$($(1)_ECO_INPUT).odb $$($(1)_SDC) $$($(1)_VIEWS) $$($(1)_LATE_VIEWS) $(FLOW_COMMON) flow/eco.tcl flow/$(1)/setup.tcl flow/$(1)/eco.tcl FORCE
	$$(call stamp,$(LAYOUT_VERSION))

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.sha
	$(call stage_env,$(1)) ECO_INPUT=$$($(1)_ECO_INPUT) $$(call layout,$(BUILD)/$(1)/eco,flow/eco.tcl) || $(call stage_fail,$(BUILD)/$(1)/eco)

$(BUILD)/$(1)/route_shift.sha: $(BUILD)/$(1)/route.odb $$($(1)_SHIFT_SDC) $$($(1)_VIEWS) $$($(1)_LATE_VIEWS) $(FLOW_COMMON) flow/eco.tcl flow/$(1)/setup.tcl flow/$(1)/eco.tcl FORCE
	$$(call stamp,$(LAYOUT_VERSION))

$(BUILD)/$(1)/route_shift.odb: $(BUILD)/$(1)/route_shift.sha
	$(call stage_env,$(1)) SDC=$$($(1)_SHIFT_SDC) ECO_INPUT=route ECO_OUTPUT=route_shift ECO_HOLD_ONLY=1 \
	$$(call layout,$(BUILD)/$(1)/eco_shift,flow/eco.tcl) || $(call stage_fail,$(BUILD)/$(1)/eco_shift)

# GDS with fill, from the final DEF, which the ECO stage writes with the
# database. Rules name the database, because make does not see a file that
# a recipe writes on the side change.
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb flow/stream.py $$($(1)_GDS) $$($(1)_SEAL)
	STREAM_TOP=$(1) STREAM_DEF=$(BUILD)/$(1)/final.def STREAM_LEFS="$(KIT_TECH_LEF) $(call level_lefs,$(1))" \
	STREAM_GDS="$$($(1)_GDS)" STREAM_MAP=$(KIT_LAYER_MAP) STREAM_ALLOW_EMPTY='$(EMPTY_CELLS)' \
	STREAM_BLOCKS="$$($(1)_BLOCKS)" STREAM_FILL_LAYERS="$$($(1)_FILL_LAYERS)" STREAM_SEAL="$$($(1)_SEAL)" STREAM_SPARSE_FILL=$$($(1)_SPARSE_FILL) \
	STREAM_OUT=$$@.new STREAM_REPORT=$(BUILD)/$(1)/reports/density.rpt \
	$(PYTHON_EXE) flow/stream.py > $(BUILD)/$(1)/stream.log 2>&1 || { tail -20 $(BUILD)/$(1)/stream.log; exit 1; }
	mv $$@.new $$@

# Parasitics for each corner and the constraints as read after the tree.
$(BUILD)/$(1)/extract.sha: $(BUILD)/$(1)/final.odb $$($(1)_SDC) $(FLOW_COMMON) flow/extract.tcl FORCE
	$$(call stamp,$(LAYOUT_VERSION) $(EXTRACTION_RULES))

$(BUILD)/$(1)/$(1)_slow.spef: $(BUILD)/$(1)/extract.sha
	$(call stage_env,$(1)) $$(call layout,$(BUILD)/$(1)/extract,flow/extract.tcl) || $(call stage_fail,$(BUILD)/$(1)/extract)

# The shift constraints after the tree, in the same way.
$(BUILD)/$(1)/shift_sdc.sha: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/$(1)_slow.spef $$($(1)_SHIFT_SDC) $(FLOW_COMMON) flow/shift_sdc.tcl FORCE
	$$(call stamp,$(LAYOUT_VERSION))

$(BUILD)/$(1)/final_shift.sdc: $(BUILD)/$(1)/shift_sdc.sha
	$(call stage_env,$(1)) SDC=$$($(1)_SHIFT_SDC) $$(call layout,$(BUILD)/$(1)/shift_sdc,flow/shift_sdc.tcl) || $(call stage_fail,$(BUILD)/$(1)/shift_sdc)

# Timing views, one corner a session, since a session with several corners
# gives every view the slow corner's clock-to-output. The slow session also
# writes the LEF.
$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/$(1)_slow.lib

$(foreach corner,$(CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib): $(BUILD)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/$(1)_slow.spef flow/views.tcl
	$(call stage_env,$(1)) CORNER=$$* KIT_CORNER_LIBS="$$(call level_libs,$(1),$$*)" \
	$$(call layout,$(BUILD)/$(1)/views_$$*,flow/views.tcl) || $(call stage_fail,$(BUILD)/$(1)/views_$$*)

# Hand-off set. The GDS is copied last and stands for the views beside it.
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/$(1)_slow.spef \
                          $(foreach corner,$(CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib)
	@mkdir -p $(HANDOFF)/$(1)
	cp $(BUILD)/$(1)/final.v $(HANDOFF)/$(1)/$(1).v
	cp $(BUILD)/$(1)/$(1).lef $(foreach corner,$(CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib $(BUILD)/$(1)/$(1)_$(corner).spef) $(HANDOFF)/$(1)/
	cp $(BUILD)/$(1)/final.gds $$@

$(addprefix $(HANDOFF)/$(1)/$(1),.lef .v $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef)): $(HANDOFF)/$(1)/$(1).gds

# Each mode's SDC is the one written after the tree, with the port budgets
# as numbers, because the committed files compute them with the sign-off
# helper, which an integrator does not have.
$(HANDOFF)/$(1)/$(1)_func.sdc: $(BUILD)/$(1)/$(1)_slow.spef
	@mkdir -p $(HANDOFF)/$(1)
	cp $(BUILD)/$(1)/final.sdc $$@

$(HANDOFF)/$(1)/$(1)_shift.sdc: $(BUILD)/$(1)/final_shift.sdc
	@mkdir -p $(HANDOFF)/$(1)
	cp $$< $$@

# Spare cells
$(HANDOFF)/$(1)/$(1)_spares.csv: $(BUILD)/$(1)/final.odb flow/spare_list.py checks/lefdef.py
	@mkdir -p $(HANDOFF)/$(1)
	$(PYTHON_EXE) flow/spare_list.py $(1) $(BUILD)/$(1)/final.def --lef $(KIT_TECH_LEF) $(call level_lefs,$(1)) --out $$@

# Scan chain order
$(HANDOFF)/$(1)/$(1)_scan_chains.txt: $(BUILD)/$(1)/final.odb $(ENGINE)/final.odb $(call level_lefs,$(1)) flow/scan_order.py checks/floorplan.py checks/lefdef.py
	@mkdir -p $(HANDOFF)/$(1)
	$(PYTHON_EXE) flow/scan_order.py $(1) $(BUILD)/$(1)/final.def $$($(1)_SCAN_ORDER_ARGS) \
	  --lef $(KIT_TECH_LEF) $(call level_lefs,$(1)) --out $$@
endef
HANDOFF := $(BUILD)/handoff
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v _func.sdc _shift.sdc _scan_chains.txt _spares.csv \
                  $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef)) $($(1)_PAD_LIST)
sqm_engine_SCAN_ORDER_ARGS :=
sqm_chip_SCAN_ORDER_ARGS := --engine-def $(ENGINE)/final.def
sqm_engine_PAD_LIST :=
sqm_chip_PAD_LIST := $(HANDOFF)/sqm_chip/pad_list.csv $(HANDOFF)/sqm_chip/pad_list.rst
sqm_engine_SEAL :=
sqm_chip_SEAL := $(CHIP)/seal.gds
$(foreach level,$(LEVELS),$(eval $(call late_rules,$(level))))

# The pad list, from the package rules.
$(HANDOFF)/sqm_chip/pad_list.%: $(CHIP)/pad_list.%
	@mkdir -p $(@D)
	cp $< $@

# The manifest is remade on every run, so that it names the commit that
# the set was last brought up to date at.
$(HANDOFF)/MANIFEST: $(foreach level,$(LEVELS),$(call handoff_files,$(level))) flow/manifest.py FORCE
	$(PYTHON_EXE) flow/manifest.py --version $(VERSION) --root $(HANDOFF) --out $@ $(filter $(HANDOFF)/%,$^)

# SEAL RING
# The kit's generator draws it for the chip's die, which the final DEF gives.
$(CHIP)/seal.gds: $(CHIP)/final.odb
	size=$$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print ($$7 - $$3) / unit, ($$8 - $$4) / unit}' $(CHIP)/final.def); \
	set -- $$size; test -n "$$2" || { echo "no die area in $(CHIP)/final.def"; exit 1; }; \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$$1 -rd height=$$2 -rd output=$@ > $(CHIP)/seal.log 2>&1 || { tail $(CHIP)/seal.log; exit 1; }

include tools/equivalence.mk
include checks/checks.mk
include tests/bist.mk
include flow/package.mk
include flow/bus_plan.mk
include flow/eco_trial.mk

# CONTINUOUS INTEGRATION
# The sign-off command's function checks, the engine through global routing
# with its equivalence proof, the chip placed on the engine's placed views,
# the early sign-off run of both levels and the floorplan and scan targets.
# The chip's early run reads no engine views, which only a routed engine has
# at all three corners, so paths into the engines wait for the full run.
CI := $(BUILD)/ci
ci: grt-sqm_engine equivalence-sqm_engine
	signoff run signoff/sqm_chip.toml --only lock,design,bench,coverage,mutants --out $(CI)/chip_function -j $(THREADS)
	signoff run signoff/sqm_engine.toml --only lock,design,mutants --out $(CI)/engine_function -j $(THREADS)
	signoff run signoff/sqm_engine.toml --early $(ENGINE)/place.def --out $(CI)/engine_early -j $(THREADS)
	$(MAKE) ENGINE_VIEWS=$(ENGINE)/place_views place-sqm_chip
	signoff run signoff/sqm_chip.toml --early $(CHIP)/synth.v -D engine_build=$(CI)/no_engine_views --out $(CI)/chip_early -j $(THREADS)
	$(MAKE) $(CHECKS)/floorplan_sqm_engine_place.log $(CHECKS)/floorplan_sqm_chip_place.log $(CHECKS)/cases.log $(CHECKS)/xstate.log \
	  $(CHECKS)/sram_rules.log $(CHECKS)/sram_models.log $(CHECKS)/sram_models_planted.log bist

# SIGN-OFF
# Every level to GDS, engine first, then each level's sign-off run and the
# project's own checks. PROJECT_CHECKS lists the make targets of those checks.
.PHONY: signoff checks handoff $(foreach level,$(LEVELS),grt-$(level) cts-$(level) route-$(level) eco-$(level) gds-$(level) views-$(level) handoff-$(level))
handoff: $(foreach level,$(LEVELS),handoff-$(level)) $(HANDOFF)/MANIFEST
checks: $(PROJECT_CHECKS)

# Every part runs even when one fails, and the target fails if any did.
# SIGNOFF_FLAGS passes --release to both runs for a release. A release run
# compares its figures with runs/signoff.csv, which a run of its own with
# --record writes first. A release run of over 10,000 cells leaves the kit's
# extra DRC rules out whatever the configuration says (run r18), so a
# release also runs each level's DRC alone, which keeps them. The chip has
# passed 10,000 cells of its own since release 1.4 (run r19).
SIGNOFF_FLAGS ?=
signoff: handoff
	status=0; \
	signoff run signoff/sqm_engine.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/sqm_chip.toml $(SIGNOFF_FLAGS) || status=1; \
	case "$(SIGNOFF_FLAGS)" in *--release*) \
	  signoff run signoff/sqm_engine.toml --only drc --out $(BUILD)/signoff_deck/sqm_engine || status=1; \
	  signoff run signoff/sqm_chip.toml --only drc --out $(BUILD)/signoff_deck/sqm_chip || status=1;; esac; \
	$(MAKE) -k checks || status=1; \
	exit $$status

clean-stamps:
	rm -f $(foreach level,$(LEVELS),$(BUILD)/$(level)/*.sha)
