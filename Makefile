include tools/tools.mk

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
export KIT_TECH_LEF THREADS

# DESIGN
RTL := rtl/sqm_pkg.sv $(filter-out rtl/sqm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
sqm_engine_SDC := constraints/sqm_engine_func.sdc
sqm_chip_SDC := constraints/sqm_chip_func.sdc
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
sqm_engine_VIEWS :=
sqm_chip_VIEWS := $(ENGINE)/sqm_engine.lef $(ENGINE)/sqm_engine_slow.lib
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

.PHONY: FORCE all ci $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) image-$(level)) grt-sqm_engine clean-stamps
FORCE:

all: place-sqm_engine grt-sqm_engine place-sqm_chip

# Engine through placement and global route, with the netlist and DEF that
# the early sign-off run reads.
ci: grt-sqm_engine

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
	KIT_LEFS="$(KIT_LEFS) $$(filter %.lef,$$($(1)_VIEWS))" KIT_SLOW_LIBS="$(KIT_SLOW_LIBS) $$(filter %.lib,$$($(1)_VIEWS))" \
	$$(call layout,$(BUILD)/$(1)/floorplan,flow/floorplan.tcl) || { grep -h FLOW-STOP -A20 $(BUILD)/$(1)/floorplan.log; exit 1; }

$(BUILD)/$(1)/place.sha: $(BUILD)/$(1)/floorplan.odb $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/$(1)/setup.tcl FORCE
	$$(call stamp,$(LAYOUT_VERSION))

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.sha
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC=$$($(1)_SDC) \
	KIT_LEFS="$(KIT_LEFS) $$(filter %.lef,$$($(1)_VIEWS))" KIT_SLOW_LIBS="$(KIT_SLOW_LIBS) $$(filter %.lib,$$($(1)_VIEWS))" \
	$$(call layout,$(BUILD)/$(1)/place,flow/place.tcl) || { grep -h FLOW-STOP -A20 $(BUILD)/$(1)/place.log; exit 1; }

$(BUILD)/$(1)/place.png: $(BUILD)/$(1)/place.odb flow/image.tcl
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) KIT_LEFS="$(KIT_LEFS) $$(filter %.lef,$$($(1)_VIEWS))" \
	$$(call picture,$(BUILD)/$(1)/image,flow/image.tcl)
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ENGINE VIEWS FOR THE CHIP
$(ENGINE)/sqm_engine.lef $(ENGINE)/sqm_engine_slow.lib: $(ENGINE)/place.odb

# GLOBAL ROUTE
grt-sqm_engine: $(ENGINE)/grt.odb

$(ENGINE)/grt.sha: $(ENGINE)/place.odb $(FLOW_COMMON) flow/grt.tcl flow/sqm_engine/setup.tcl FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(ENGINE)/grt.odb: $(ENGINE)/grt.sha
	LEVEL=sqm_engine BUILD_DIR=$(ENGINE) SDC=$(sqm_engine_SDC) KIT_LEFS="$(KIT_LEFS)" KIT_SLOW_LIBS="$(KIT_SLOW_LIBS)" \
	$(call layout,$(ENGINE)/grt,flow/grt.tcl) || { grep -h FLOW-STOP -A20 $(ENGINE)/grt.log; exit 1; }

clean-stamps:
	rm -f $(foreach level,$(LEVELS),$(BUILD)/$(level)/*.sha)
