BUILD ?= build/flow
LAGS ?= 16
ARRANGEMENT ?= ring
RTL ?= $(filter-out rtl/limpet.sv,$(wildcard rtl/*.sv)) rtl/limpet.sv
SDC ?= constraints/func.sdc
CELL_AREA ?=
THREADS ?= 8

# OpenROAD reads its script a command at a time, so a script edited during a run breaks that run.
OPENROAD ?= openroad -no_init -exit -threads $(THREADS)
YOSYS ?= yosys
PYTHON_EXE ?= python3

export BUILD LAGS ARRANGEMENT SDC CELL_AREA THREADS PDK_ROOT
export NETLIST = $(BUILD)/1_synth.v
export RTL_FILES = $(RTL)

# A stage reruns when the hash of its own inputs and of the stage before it changes, never on dates alone.
define stamp
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum >$@.new
	@echo '$(1)' | sha256sum >>$@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@
endef

.PHONY: all kit synth floorplan pdn gpl place groute-trial ci-place ci clean FORCE
FORCE:

all: groute-trial

# KIT VIEWS
kit: $(BUILD)/stamp/kit
$(BUILD)/stamp/kit: flow/kit.sh FORCE
	$(call stamp,kit)
$(BUILD)/kit/.done: $(BUILD)/stamp/kit
	flow/kit.sh $(BUILD)/kit
	@touch $@

# SYNTHESIS
synth: $(BUILD)/1_synth.v
$(BUILD)/stamp/synth: $(RTL) flow/synth.tcl flow/abc.script flow/settings.tcl $(BUILD)/stamp/kit FORCE
	$(call stamp,$(LAGS) $(RTL))
$(BUILD)/1_synth.v: $(BUILD)/stamp/synth $(BUILD)/kit/.done
	$(YOSYS) -q -l $(BUILD)/1_synth.log -c flow/synth.tcl
	grep -A3 'Chip area' $(BUILD)/synth_stat.txt | head -4

# FLOORPLAN, PINS, TAPS AND SCAN FLOPS
floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/stamp/floorplan: flow/floorplan.tcl flow/timing.tcl flow/parasitics.tcl flow/settings.tcl $(SDC) $(BUILD)/stamp/synth FORCE
	$(call stamp,$(ARRANGEMENT) $(CELL_AREA) $(SDC))
$(BUILD)/2_floorplan.odb: $(BUILD)/stamp/floorplan $(BUILD)/1_synth.v
	$(OPENROAD) -log $(BUILD)/2_floorplan.log flow/floorplan.tcl
	cat $(BUILD)/2_floorplan.rpt

# POWER GRID
pdn: $(BUILD)/3_pdn.odb
$(BUILD)/stamp/pdn: flow/pdn.tcl flow/settings.tcl $(BUILD)/stamp/floorplan FORCE
	$(call stamp,pdn)
$(BUILD)/3_pdn.odb: $(BUILD)/stamp/pdn $(BUILD)/2_floorplan.odb
	$(OPENROAD) -log $(BUILD)/3_pdn.log flow/pdn.tcl

# GLOBAL PLACEMENT
gpl: $(BUILD)/4_1_gpl.odb
$(BUILD)/stamp/gpl: flow/global_place.tcl flow/timing.tcl flow/parasitics.tcl flow/settings.tcl $(SDC) $(BUILD)/stamp/pdn FORCE
	$(call stamp,gpl)
$(BUILD)/4_1_gpl.odb: $(BUILD)/stamp/gpl $(BUILD)/3_pdn.odb
	$(OPENROAD) -log $(BUILD)/4_1_gpl.log flow/global_place.tcl

# REPAIR AND DETAILED PLACEMENT
place: $(BUILD)/4_place.odb
$(BUILD)/stamp/place: flow/place.tcl flow/picture.py flow/timing.tcl flow/parasitics.tcl flow/settings.tcl $(SDC) $(BUILD)/stamp/gpl FORCE
	$(call stamp,place)
$(BUILD)/4_place.odb: $(BUILD)/stamp/place $(BUILD)/4_1_gpl.odb
	$(OPENROAD) -log $(BUILD)/4_place.log flow/place.tcl
	$(PYTHON_EXE) flow/picture.py $(BUILD)/4_place.def $(BUILD)/4_place.png
	cat $(BUILD)/4_place/clock_groups.rpt $(BUILD)/4_place/density.rpt

# GLOBAL ROUTE TRIAL
groute-trial: $(BUILD)/5_groute.odb
$(BUILD)/stamp/groute: flow/groute.tcl flow/timing.tcl flow/parasitics.tcl flow/settings.tcl $(BUILD)/stamp/place FORCE
	$(call stamp,groute)
$(BUILD)/5_groute.odb: $(BUILD)/stamp/groute $(BUILD)/4_place.odb
	$(OPENROAD) -log $(BUILD)/5_groute.log flow/groute.tcl

# CI
# CI stops at global placement, which is enough to hold the constraints, macros, supplies and scan to their rules.
CI_DB = $(BUILD)/4_1_gpl.odb

ci-place: $(CI_DB)
	PLACED_DB=$(CI_DB) $(OPENROAD) -log $(BUILD)/ci/check_place.log flow/check_place.tcl

ci:
	python3 -m pytest -q model
	signoff run -j $(THREADS) signoff/limpet.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
	bash tests/reset_x/run.sh
	bash tests/gating/run.sh
	$(MAKE) ci-place
	signoff run -j $(THREADS) signoff/limpet.toml --early $(CI_DB) --out build/signoff/ci-early
	PLACED_DB=$(CI_DB) FLOORPLAN_DB=$(BUILD)/3_pdn.odb openroad -exit -no_splash -no_init tests/floorplan/check.tcl

clean:
	rm -rf $(BUILD)
