BUILD ?= build/flow
LAGS ?= 16
ARRANGEMENT ?= band
RTL ?= $(filter-out rtl/limpet.sv,$(wildcard rtl/*.sv)) rtl/limpet.sv
SDC ?= constraints/func.sdc
CELL_AREA ?=
UTILIZATION ?=
THREADS ?= 8

# OpenROAD reads its script a command at a time, so a script edited during a run breaks that run.
OPENROAD ?= openroad -no_init -exit -threads $(THREADS)
YOSYS ?= yosys
PYTHON_EXE ?= python3
FLOW_HOME ?= /opt/orfs/flow

export FLOW_HOME BUILD LAGS ARRANGEMENT SDC CELL_AREA UTILIZATION THREADS PDK_ROOT
export NETLIST = $(BUILD)/1_synth.v
export RTL_FILES = $(RTL)

# A stage reruns when the hash of its own inputs and of the stage before it changes, never on dates alone.
define stamp
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum >$@.new
	@echo '$(1)' | sha256sum >>$@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@
endef

.PHONY: all kit synth floorplan pdn gpl place scan cts shift groute droute eco hold final gds picture views power-sources signoff ci-place ci clean FORCE
FORCE:

all: gds views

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
	$(call stamp,$(ARRANGEMENT) $(CELL_AREA) $(UTILIZATION) $(SDC))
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

# SCAN CHAINS
scan: $(BUILD)/4_scan.odb
$(BUILD)/stamp/scan: flow/scan_stitch.tcl flow/settings.tcl $(BUILD)/stamp/place FORCE
	$(call stamp,scan)
$(BUILD)/4_scan.odb: $(BUILD)/stamp/scan $(BUILD)/4_place.odb
	$(OPENROAD) -log $(BUILD)/4_scan.log flow/scan_stitch.tcl

# CLOCK TRUNK, TREES AND REPAIR
cts: $(BUILD)/5_cts.odb
$(BUILD)/stamp/cts: flow/cts.tcl flow/timing.tcl flow/parasitics.tcl flow/settings.tcl $(SDC) $(BUILD)/stamp/scan FORCE
	$(call stamp,cts)
$(BUILD)/5_cts.odb: $(BUILD)/stamp/cts $(BUILD)/4_scan.odb
	$(OPENROAD) -log $(BUILD)/5_cts.log flow/cts.tcl

# SHIFT-MODE HOLD REPAIR
shift: $(BUILD)/5_shift.odb
$(BUILD)/stamp/shift: flow/shift_hold.tcl flow/timing.tcl flow/parasitics.tcl flow/settings.tcl constraints/shift.sdc $(BUILD)/stamp/cts FORCE
	$(call stamp,shift)
$(BUILD)/5_shift.odb: $(BUILD)/stamp/shift $(BUILD)/5_cts.odb
	$(OPENROAD) -log $(BUILD)/5_shift.log flow/shift_hold.tcl
	cat $(BUILD)/5_shift/hold.rpt | head -4

# GLOBAL ROUTE, REPAIR AND ANTENNAS
groute: $(BUILD)/5_1_groute.odb
$(BUILD)/stamp/groute: flow/groute.tcl flow/pin_buffer.tcl flow/timing.tcl flow/parasitics.tcl flow/settings.tcl $(SDC) $(BUILD)/stamp/shift FORCE
	$(call stamp,groute)
$(BUILD)/5_1_groute.odb: $(BUILD)/stamp/groute $(BUILD)/5_shift.odb
	$(OPENROAD) -log $(BUILD)/5_1_groute.log flow/groute.tcl

# DETAILED ROUTE
droute: $(BUILD)/5_2_droute.odb
$(BUILD)/stamp/droute: flow/droute.tcl flow/incremental.tcl flow/settings.tcl $(BUILD)/stamp/groute FORCE
	$(call stamp,droute)
$(BUILD)/5_2_droute.odb: $(BUILD)/stamp/droute $(BUILD)/5_1_groute.odb
	$(OPENROAD) -log $(BUILD)/5_2_droute.log flow/droute.tcl

# TIMING ECO ON THE ROUTED DATABASE
# The routed wires are extracted and the last slew, capacitance and hold misses repaired; only touched nets are
# routed again. A second round repairs what the first one's new wires left and measures the first one's clock pads;
# it adds none, since no round after it would measure them.
eco: $(BUILD)/5_3_eco.odb
# ECO=skip passes the routed database on unchanged, for a build that must reach sign-off within a working day.
ECO ?= run
$(BUILD)/stamp/eco: flow/eco.tcl flow/pin_buffer.tcl flow/shift_arrivals.tcl flow/incremental.tcl flow/extract.tcl flow/rcx.tcl flow/timing.tcl flow/parasitics.tcl flow/settings.tcl $(SDC) constraints/shift.sdc $(BUILD)/stamp/droute FORCE
	$(call stamp,eco $(ECO))
ifeq ($(ECO),skip)
$(BUILD)/5_3_eco.odb: $(BUILD)/stamp/eco $(BUILD)/5_2_droute.odb
	cp $(BUILD)/5_2_droute.odb $@
	@echo "ECO stage skipped (ECO=skip)" | tee $(BUILD)/5_3_eco.log
else
$(BUILD)/5_3_eco.odb: $(BUILD)/stamp/eco $(BUILD)/5_2_droute.odb
	EXTRACT_DB=$(BUILD)/5_2_droute.odb EXTRACT_NAME=routed $(OPENROAD) -log $(BUILD)/5_3_extract_routed.log flow/extract.tcl
	SHIFT_DB=$(BUILD)/5_2_droute.odb SHIFT_SPEF=$(BUILD)/5_eco/routed SHIFT_OUT=$(BUILD)/5_eco/shift_routed.txt \
		$(OPENROAD) -log $(BUILD)/5_3_shift_routed.log flow/shift_arrivals.tcl
	ECO_ROUND=1 ECO_IN=$(BUILD)/5_2_droute.odb ECO_SPEF=routed ECO_SHIFT=$(BUILD)/5_eco/shift_routed.txt \
		ECO_OUT=$(BUILD)/5_3_eco_1.odb $(OPENROAD) -log $(BUILD)/5_3_eco_1.log flow/eco.tcl
	EXTRACT_DB=$(BUILD)/5_3_eco_1.odb EXTRACT_NAME=first $(OPENROAD) -log $(BUILD)/5_3_extract_first.log flow/extract.tcl
	ECO_ROUND=2 ECO_IN=$(BUILD)/5_3_eco_1.odb ECO_SPEF=first ECO_OUT=$(BUILD)/5_3_eco.odb \
		$(OPENROAD) -log $(BUILD)/5_3_eco.log flow/eco.tcl
	EXTRACT_DB=$(BUILD)/5_3_eco.odb EXTRACT_NAME=repaired $(OPENROAD) -log $(BUILD)/5_3_extract_repaired.log flow/extract.tcl
	cat $(BUILD)/5_eco/slack_routed.rpt $(BUILD)/5_eco/slack_first.rpt $(BUILD)/5_eco/slack_repaired.rpt
endif

# HOLD AND REMOVAL IN BOTH MODES ON THE ROUTED DATABASE
# Shift mode first, then functional mode on an extraction of the shift session's result.
hold: $(BUILD)/5_4_hold.odb
$(BUILD)/stamp/hold: flow/hold_eco.tcl flow/incremental.tcl flow/extract.tcl flow/rcx.tcl flow/timing.tcl flow/parasitics.tcl flow/settings.tcl constraints/func.sdc constraints/shift.sdc $(BUILD)/stamp/eco FORCE
	$(call stamp,hold)
$(BUILD)/5_4_hold.odb: $(BUILD)/stamp/hold $(BUILD)/5_3_eco.odb
	test -f $(BUILD)/5_eco/repaired_ss.spef || EXTRACT_DB=$(BUILD)/5_3_eco.odb EXTRACT_NAME=repaired \
		$(OPENROAD) -log $(BUILD)/5_3_extract_repaired.log flow/extract.tcl
	HOLD_MODE=shift HOLD_IN=$(BUILD)/5_3_eco.odb HOLD_SPEF=$(BUILD)/5_eco/repaired HOLD_OUT=$(BUILD)/5_4_hold_shift.odb \
		$(OPENROAD) -log $(BUILD)/5_4_hold_shift.log flow/hold_eco.tcl
	EXTRACT_DB=$(BUILD)/5_4_hold_shift.odb EXTRACT_NAME=hold_shift $(OPENROAD) -log $(BUILD)/5_4_extract_shift.log flow/extract.tcl
	HOLD_MODE=func HOLD_IN=$(BUILD)/5_4_hold_shift.odb HOLD_SPEF=$(BUILD)/5_eco/hold_shift HOLD_OUT=$(BUILD)/5_4_hold.odb \
		$(OPENROAD) -log $(BUILD)/5_4_hold.log flow/hold_eco.tcl
	cat $(BUILD)/5_hold/shift.rpt $(BUILD)/5_hold/func.rpt

# PIN JOGS, FILL, FINAL DATABASE AND NETLIST
final: $(BUILD)/6_final.odb
$(BUILD)/stamp/final: flow/final.tcl flow/pin_jogs.tcl flow/settings.tcl $(BUILD)/stamp/hold FORCE
	$(call stamp,final)
$(BUILD)/6_final.odb: $(BUILD)/stamp/final $(BUILD)/5_4_hold.odb
	$(OPENROAD) -log $(BUILD)/6_final.log flow/final.tcl
	$(PYTHON_EXE) flow/picture.py $(BUILD)/6_final.def $(BUILD)/6_final.png

# GDS
# KLayout finds the LEFs through its technology file, so a run-time copy names them by absolute path.
CELL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS = $(foreach macro,sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8,$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)
STREAM_LEFS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	$(abspath $(BUILD)/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef $(BUILD)/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef)

gds: $(BUILD)/6_final.gds
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	sed 's,<lef-files>.*</lef-files>,$(foreach lef,$(STREAM_LEFS),<lef-files>$(lef)</lef-files>),' \
		$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt >$(BUILD)/stream.lyt
	klayout -zz -rd design_name=limpet -rd in_def=$(BUILD)/6_final.def -rd in_files="$(CELL_GDS) $(SRAM_GDS)" \
		-rd seal_file="" -rd out_file=$(BUILD)/6_final_new.gds -rd tech_file=$(BUILD)/stream.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py >$(BUILD)/6_gds.log 2>&1 || (tail -20 $(BUILD)/6_gds.log; exit 1)
	! grep -q 'ERROR' $(BUILD)/6_gds.log
	mv -f $(BUILD)/6_final_new.gds $@

# LAYOUT PICTURE
# runs/layout.png is drawn by this target from the GDS and committed.
picture: $(BUILD)/6_final_gds.png
$(BUILD)/6_final_gds.png: $(BUILD)/6_final.gds flow/gds_picture.py
	$(PYTHON_EXE) flow/gds_picture.py $< $@

# HAND-OFF VIEWS
# Every view is made from the final database and the GDS alone. A build whose earlier stages are out of date with
# the tree gets its views without a rebuild from 'make views -o $(BUILD)/6_final.odb'.
VIEWS = $(BUILD)/views
VIEW_CORNERS = ss tt ff
VIEW_SPEF = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/limpet_$(corner).spef)
VIEW_FILES = $(VIEWS)/limpet.gds $(VIEWS)/limpet.lef $(VIEWS)/limpet.v $(VIEWS)/limpet_power.v $(VIEW_SPEF) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/limpet_$(corner).lib) \
	$(VIEWS)/func.sdc $(VIEWS)/shift.sdc $(VIEWS)/clock_func.rpt $(VIEWS)/clock_shift.rpt

views: $(VIEW_FILES)
	$(PYTHON_EXE) flow/views_check.py $(VIEWS) $(BUILD)/power_sources.txt

$(VIEWS)/limpet.gds: $(BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/limpet.lef: $(BUILD)/6_final.odb flow/abstract.tcl flow/settings.tcl
	$(OPENROAD) -log $(BUILD)/views_abstract.log flow/abstract.tcl

$(VIEWS)/limpet.v $(VIEWS)/limpet_power.v &: $(BUILD)/6_final.odb flow/view_netlist.tcl flow/settings.tcl
	$(OPENROAD) -log $(BUILD)/views_netlist.log flow/view_netlist.tcl

$(VIEW_SPEF) &: $(BUILD)/6_final.odb flow/view_parasitics.tcl flow/rcx.tcl flow/settings.tcl
	$(OPENROAD) -log $(BUILD)/views_parasitics.log flow/view_parasitics.tcl

$(VIEWS)/limpet_%.lib: $(VIEW_SPEF) flow/views.tcl flow/settings.tcl constraints/func.sdc
	VIEW_CORNER=$* $(OPENROAD) -log $(BUILD)/views_$*.log flow/views.tcl

$(VIEWS)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# The report goes out with its verdicts. A missed limit fails sign-off, not the views, but a report that ends
# before its count line is an error.
$(VIEWS)/clock_%.rpt: $(VIEW_SPEF) flow/clock_report.tcl flow/timing.tcl flow/parasitics.tcl constraints/%.sdc
	CLOCK_DB=$(BUILD)/6_final.odb CLOCK_MODE=$* SPEF_SS=$(VIEWS)/limpet_ss.spef SPEF_FF=$(VIEWS)/limpet_ff.spef \
		$(OPENROAD) flow/clock_report.tcl >$@.new || true
	grep -Eq '^[0-9]+ passed, [0-9]+ failed$$' $@.new
	mv -f $@.new $@

# POWER SOURCES FOR SIGN-OFF
# signoff/limpet.power.toml is generated from the grid's feed points and committed, because sign-off reads it.
power-sources: $(BUILD)/3_pdn.odb
	$(PYTHON_EXE) flow/power_sources.py $(BUILD)/power_sources.txt signoff/limpet.power.toml

# SIGN-OFF
# Every step runs even when one before it fails, and the target fails at the end if any did.
SIGNOFF_OUT = build/signoff/limpet
SIGNOFF_ARGS ?=

signoff: gds $(VIEW_FILES)
	@status=0; \
	$(PYTHON_EXE) flow/views_check.py $(VIEWS) $(BUILD)/power_sources.txt || status=1; \
	$(PYTHON_EXE) flow/power_sources.py $(BUILD)/power_sources.txt $(BUILD)/limpet.power.toml && \
		cmp $(BUILD)/limpet.power.toml signoff/limpet.power.toml || { echo "FAIL: power sources differ from the grid"; status=1; }; \
	signoff run -j $(THREADS) signoff/limpet.toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	bash tests/scan_shift/run.sh $(BUILD)/6_final.v $(BUILD)/4_scan/chains.txt || status=1; \
	bash tests/reset_x/run.sh || status=1; \
	bash tests/gating/run.sh || status=1; \
	bash tests/gating/run.sh netlist $(BUILD)/6_final.v || status=1; \
	for mode in func shift; do \
		CLOCK_DB=$(BUILD)/6_final.odb CLOCK_MODE=$$mode SPEF_SS=$(VIEWS)/limpet_ss.spef SPEF_FF=$(VIEWS)/limpet_ff.spef \
			$(OPENROAD) -log $(BUILD)/clock_report_$$mode.log flow/clock_report.tcl || status=1; \
	done; \
	for mode in func shift; do \
		SLEW_DB=$(BUILD)/6_final.odb SLEW_MODE=$$mode SLEW_SPEF_SS=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef \
			SLEW_SPEF_FF=$(SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef \
			$(OPENROAD) -log $(BUILD)/macro_slew_$$mode.log tests/macro_slew/check.tcl || status=1; \
	done; \
	UTILIZATION_DB=$(BUILD)/6_final.odb NETLIST=$(BUILD)/1_synth.v $(OPENROAD) -log $(BUILD)/utilization.log \
		tests/utilization/check.tcl || status=1; \
	exit $$status

# CI
# CI stops at global placement, which is enough to hold the constraints, macros, supplies and scan to their rules.
CI_DB = $(BUILD)/4_1_gpl.odb

ci-place: $(CI_DB)
	@mkdir -p $(BUILD)/ci
	PLACED_DB=$(CI_DB) $(OPENROAD) -log $(BUILD)/ci/check_place.log flow/check_place.tcl

# The flow to global placement shares nothing with the bench, coverage and mutants, so the two run side by side.
ci:
	python3 -m pytest -q model
	@mkdir -p $(BUILD)
	@$(MAKE) ci-place >$(BUILD)/ci-place.log 2>&1 & place=$$!; \
	status=0; \
	signoff run -j $(THREADS) signoff/limpet.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci || status=1; \
	bash tests/reset_x/run.sh || status=1; \
	bash tests/gating/run.sh || status=1; \
	bash tests/schedule/run.sh || status=1; \
	bash tests/lags32/run.sh || status=1; \
	wait $$place || { echo "FAIL: flow to global placement"; status=1; }; \
	cat $(BUILD)/ci-place.log; \
	exit $$status
	signoff run -j $(THREADS) signoff/limpet.toml --early $(CI_DB) --out build/signoff/ci-early
	PLACED_DB=$(CI_DB) FLOORPLAN_DB=$(BUILD)/3_pdn.odb openroad -exit -no_splash -no_init tests/floorplan/check.tcl

clean:
	rm -rf $(BUILD)
