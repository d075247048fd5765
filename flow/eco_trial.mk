# METAL-ONLY ECO TRIAL
# A trial change that is never released: the chip's RTL with the patch in
# eco/trial, synthesized for the equivalence proof, and the released final
# database changed on spare cells and metal alone. It builds in its own
# folder from the chip's final database and is signed off with its own
# configuration, whose frozen section holds the base layers to the release.
TRIAL := $(BUILD)/eco_trial
TRIAL_RTL := $(patsubst rtl/%,$(TRIAL)/rtl/%,$(RTL))

.PHONY: eco-trial eco-trial-signoff

$(TRIAL)/rtl.sha: $(RTL) eco/trial/rtl.patch FORCE
	$(call stamp,)

$(TRIAL)/rtl/patched: $(TRIAL)/rtl.sha
	rm -rf $(TRIAL)/rtl
	mkdir -p $(TRIAL)/rtl
	cp $(RTL) $(TRIAL)/rtl/
	patch -s -p1 -d $(TRIAL) < eco/trial/rtl.patch
	touch $@

$(TRIAL)/sqm_chip.json: $(TRIAL)/rtl/patched designs/sqm_chip.json
	sed 's|"rtl/|"$(TRIAL)/rtl/|' designs/sqm_chip.json > $@

$(TRIAL)/synth.v: $(TRIAL)/rtl/patched $(sqm_chip_SDC) tools/synth.tcl tools/tools.mk
	@mkdir -p $(TRIAL)/reports
	SYNTH_TOP=sqm_chip SYNTH_RTL="$(TRIAL_RTL)" SYNTH_SDC=$(sqm_chip_SDC) SYNTH_BLACKBOX="$(sqm_chip_BLACKBOX)" \
	SYNTH_LIBS="$(KIT_SLOW_LIBS)" SYNTH_TECH_LEF=$(KIT_TECH_LEF) SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_NETLIST=$@.new SYNTH_REPORTS=$(TRIAL)/reports \
	$(call synthesize,$(TRIAL)) || { tail -20 $(TRIAL)/synth.log; exit 1; }
	mv $@.new $@

$(TRIAL)/final.odb: $(CHIP)/final.odb flow/eco_metal.tcl eco/trial/changes.tcl $(FLOW_COMMON) flow/sqm_chip/setup.tcl
	@mkdir -p $(TRIAL)/reports
	$(call stage_env,sqm_chip) BUILD_DIR=$(TRIAL) ECO_START=$(CHIP)/final.odb ECO_CHANGES=eco/trial/changes.tcl \
	$(call layout,$(TRIAL)/eco,flow/eco_metal.tcl) || $(call stage_fail,$(TRIAL)/eco)

$(TRIAL)/final.gds: $(TRIAL)/final.odb flow/stream.py $(sqm_chip_GDS) $(sqm_chip_SEAL)
	STREAM_TOP=sqm_chip STREAM_DEF=$(TRIAL)/final.def STREAM_LEFS="$(KIT_TECH_LEF) $(call level_lefs,sqm_chip)" \
	STREAM_GDS="$(sqm_chip_GDS)" STREAM_MAP=$(KIT_LAYER_MAP) STREAM_ALLOW_EMPTY='$(EMPTY_CELLS)' \
	STREAM_BLOCKS="$(sqm_chip_BLOCKS)" STREAM_FILL_LAYERS="$(sqm_chip_FILL_LAYERS)" STREAM_SEAL="$(sqm_chip_SEAL)" \
	STREAM_SPARSE_FILL=$(sqm_chip_SPARSE_FILL) STREAM_OUT=$@.new STREAM_REPORT=$(TRIAL)/reports/density.rpt \
	$(PYTHON_EXE) flow/stream.py > $(TRIAL)/stream.log 2>&1 || { tail -20 $(TRIAL)/stream.log; exit 1; }
	mv $@.new $@

eco-trial: $(TRIAL)/final.gds $(TRIAL)/synth.v $(TRIAL)/sqm_chip.json

# The trial's sign-off: the frozen base layers against the release, the
# proofs against the trial's RTL and its synthesized netlist, timing, DRC
# and LVS.
TRIAL_CHECKS := frozen,equiv,rtl,structure,placement,routing,antenna,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
eco-trial-signoff: eco-trial
	signoff run signoff/sqm_chip_eco_trial.toml --only $(TRIAL_CHECKS) --out $(TRIAL)/signoff -j $(THREADS)
