# -----------------------------------------------------------------------------
# Makefile  Synthesis and placement of acanthus_tlp
# -----------------------------------------------------------------------------

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

# =============================================================================
# Design and kit
# =============================================================================

TOP          ?= acanthus_tlp
LANES        ?= 5
FLOW_DIR     ?= build/flow
FLOW_THREADS ?= 4

RTL_FILES ?= rtl/acanthus_pkg.sv $(filter-out rtl/acanthus_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC  := constraints/acanthus_tlp_func.sdc

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

VT_FLAVOURS  := LVT RVT SLVT
cell_libs     = $(foreach vt,$(VT_FLAVOURS), \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

CELL_LIBS_SLOW  := $(call cell_libs,SS)
MACRO_LIBS_SLOW := $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeregfile_128x64.lib \
                   views/thermal_process_monitor_ss.lib
TECH_LEF        := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS       := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS      := $(LEF_DIR)/fakeregfile_64x64.lef $(LEF_DIR)/fakeregfile_128x64.lef \
                   views/thermal_process_monitor.lef

# The kit's small cells crowd pin access. The DC clock gates need about 117 ps
# of enable setup at the slow corner, twice that of the others (run 24).
DONT_USE_CELLS  := *x1p*_ASAP7* *xp*_ASAP7* ICG*DC_ASAP7*

# The list as one stamp setting, without spaces or wildcards
empty            :=
space            := $(empty) $(empty)
DONT_USE_SETTING := DONT_USE_CELLS=$(subst *,@,$(subst $(space),+,$(strip $(DONT_USE_CELLS))))

export TOP LANES FLOW_DIR FLOW_THREADS RTL_FILES FLOW_SDC PLATFORM_DIR DONT_USE_CELLS
export CELL_LIBS_SLOW MACRO_LIBS_SLOW TECH_LEF CELL_LEFS MACRO_LEFS

VIEWS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(CELL_LIBS_SLOW) $(MACRO_LIBS_SLOW)
STAGE_COMMON := flow/load.tcl flow/settings.tcl $(PNR_HOOKS) $(FLOW_SDC) $(VIEWS) $(PLATFORM_DIR)/setRC.tcl \
                FLOW_THREADS=$(FLOW_THREADS) $(DONT_USE_SETTING)

# =============================================================================
# Stages
# =============================================================================

# Each stage runs again only when the content of its inputs changes. The
# stamp's date moves only when the checksums in it do.
.PHONY: synth floorplan scan pdn gplace place checks ci-flow check-cases clean-flow FORCE

synth:     $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
scan:      $(FLOW_DIR)/3_scan.odb
pdn:       $(FLOW_DIR)/4_pdn.odb
gplace:    $(FLOW_DIR)/5_gplace.odb
place:     $(FLOW_DIR)/6_dplace.odb $(FLOW_DIR)/6_dplace.png

$(FLOW_DIR)/%.inputs: FORCE
	@scripts/stamp.sh $@ $(STAGE_INPUTS_$*)

STAGE_INPUTS_1_synth     = tools/synth.tcl $(FLOW_SDC) $(RTL_FILES) $(CELL_LIBS_SLOW) $(MACRO_LIBS_SLOW) \
                           LANES=$(LANES) TOP=$(TOP) $(DONT_USE_SETTING)
STAGE_INPUTS_2_floorplan = flow/floorplan.tcl $(STAGE_COMMON) $(FLOW_DIR)/1_synth.v \
                           $(PLATFORM_DIR)/openRoad/make_tracks.tcl
STAGE_INPUTS_3_scan      = flow/scan_swap.tcl $(STAGE_COMMON) $(FLOW_DIR)/2_floorplan.odb
STAGE_INPUTS_4_pdn       = flow/pdn.tcl $(STAGE_COMMON) $(FLOW_DIR)/3_scan.odb
STAGE_INPUTS_5_gplace    = flow/global_place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl $(STAGE_COMMON) \
                           $(FLOW_DIR)/4_pdn.odb
STAGE_INPUTS_6_dplace    = flow/detail_place.tcl $(STAGE_COMMON) $(FLOW_DIR)/5_gplace.odb

# Each stamp hashes the stage before, so that stage is brought up to date first
$(FLOW_DIR)/2_floorplan.inputs: $(FLOW_DIR)/1_synth.v
$(FLOW_DIR)/3_scan.inputs:      $(FLOW_DIR)/2_floorplan.odb
$(FLOW_DIR)/4_pdn.inputs:       $(FLOW_DIR)/3_scan.odb
$(FLOW_DIR)/5_gplace.inputs:    $(FLOW_DIR)/4_pdn.odb
$(FLOW_DIR)/6_dplace.inputs:    $(FLOW_DIR)/5_gplace.odb

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.inputs
	@mkdir -p $(FLOW_DIR)/logs
	SYNTH_DIR=$(FLOW_DIR) SYNTH_NETLIST=$@.tmp $(SYNTH_RUN) 2>&1 | tee $(FLOW_DIR)/logs/1_synth.log
	mv $@.tmp $@

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.inputs
	STAGE_NETLIST=$(FLOW_DIR)/1_synth.v $(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/2_floorplan.log

$(FLOW_DIR)/3_scan.odb: $(FLOW_DIR)/3_scan.inputs
	STAGE_INPUT=$(FLOW_DIR)/2_floorplan.odb $(PNR_RUN) flow/scan_swap.tcl 2>&1 | tee $(FLOW_DIR)/logs/3_scan.log

$(FLOW_DIR)/4_pdn.odb: $(FLOW_DIR)/4_pdn.inputs
	STAGE_INPUT=$(FLOW_DIR)/3_scan.odb $(PNR_RUN) flow/pdn.tcl 2>&1 | tee $(FLOW_DIR)/logs/4_pdn.log

$(FLOW_DIR)/5_gplace.odb: $(FLOW_DIR)/5_gplace.inputs
	STAGE_INPUT=$(FLOW_DIR)/4_pdn.odb $(PNR_RUN) flow/global_place.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_gplace.log

$(FLOW_DIR)/6_dplace.odb: $(FLOW_DIR)/6_dplace.inputs
	STAGE_INPUT=$(FLOW_DIR)/5_gplace.odb $(PNR_RUN) flow/detail_place.tcl 2>&1 | tee $(FLOW_DIR)/logs/6_dplace.log

# The placement stage writes its DEF beside the database
$(FLOW_DIR)/6_dplace.def: $(FLOW_DIR)/6_dplace.odb
	@test -f $@

$(FLOW_DIR)/6_dplace.png: $(FLOW_DIR)/6_dplace.odb scripts/picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/6_dplace.def PICTURE_PNG=$@ $(PICTURE_RUN) scripts/picture.tcl 2>&1 | tee $(FLOW_DIR)/logs/6_picture.log

clean-flow:
	rm -rf $(FLOW_DIR)

# A script of the flow's own on a saved database, outside the stage chain
.PHONY: run-tcl
run-tcl:
	$(PNR_RUN) $(TCL)

# =============================================================================
# Checks
# =============================================================================

# The placed design and the settings against the floorplan and scan targets
checks: $(FLOW_DIR)/6_dplace.odb $(FLOW_DIR)/1_synth.v
	@mkdir -p $(FLOW_DIR)/reports
	python3 scripts/vt_share.py $(FLOW_DIR)/1_synth.v | tee $(FLOW_DIR)/reports/vt_share.rpt
	python3 scripts/vt_share.py $(FLOW_DIR)/6_dplace.v | tee -a $(FLOW_DIR)/reports/vt_share.rpt
	STAGE_INPUT=$(FLOW_DIR)/6_dplace.odb $(PNR_RUN) scripts/check_constraints.tcl 2>&1 | tee $(FLOW_DIR)/reports/6_check_constraints.rpt
	STAGE_INPUT=$(FLOW_DIR)/6_dplace.odb $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/reports/6_check_floorplan.rpt

# Continuous integration: the flow through legal placement, and its checks
ci-flow: checks

# Each check must fail on a broken input of its own
CASES_DIR := $(FLOW_DIR)/cases
check-cases: $(FLOW_DIR)/6_dplace.odb
	@mkdir -p $(CASES_DIR)
	tests/cases/slvt_heavy.sh $(CASES_DIR)/slvt_heavy.v
	! python3 scripts/vt_share.py $(CASES_DIR)/slvt_heavy.v > $(CASES_DIR)/vt_share.log
	grep -q "FAIL vt_share" $(CASES_DIR)/vt_share.log
	STAGE_INPUT=$(FLOW_DIR)/6_dplace.odb $(PNR_RUN) tests/cases/break_floorplan.tcl > $(CASES_DIR)/break.log 2>&1
	! STAGE_INPUT=$(CASES_DIR)/broken.odb $(PNR_RUN) scripts/check_floorplan.tcl > $(CASES_DIR)/check_floorplan.log 2>&1
	for item in outline keepout_cells macro_orient macro_pin_tracks pin_sides scan_chains placed_drc; do \
	    grep -q "FAIL $$item" $(CASES_DIR)/check_floorplan.log || { echo "check_floorplan passed $$item"; exit 1; }; done
	grep -q "chain 3 reaches scan_out\[3\] through 0 scan_en gates" $(CASES_DIR)/check_floorplan.log \
	    || { echo "check_floorplan passed the ungated chain"; exit 1; }
	! STAGE_INPUT=$(CASES_DIR)/broken.odb CHECK_SDC=tests/cases/broken_constraints.sdc \
	    $(PNR_RUN) scripts/check_constraints.tcl > $(CASES_DIR)/check_constraints.log 2>&1
	for item in constraint_match constrained supply_pins; do \
	    grep -q "FAIL $$item" $(CASES_DIR)/check_constraints.log || { echo "check_constraints passed $$item"; exit 1; }; done
	@echo "check-cases: every check failed on its broken input"

# Spare cell groups of the placed design, and the check failing on a broken copy
.PHONY: spares spares-case
spares: $(FLOW_DIR)/6_dplace.odb
	@mkdir -p $(FLOW_DIR)/reports
	python3 scripts/check_spares.py $(FLOW_DIR)/6_dplace.def $(CELL_LEFS) $(MACRO_LEFS) \
	    | tee $(FLOW_DIR)/reports/6_check_spares.rpt

spares-case: $(FLOW_DIR)/6_dplace.odb
	@mkdir -p $(CASES_DIR)
	python3 tests/cases/break_spares.py $(FLOW_DIR)/6_dplace.def $(CASES_DIR)/broken_spares.def
	! python3 scripts/check_spares.py $(CASES_DIR)/broken_spares.def $(CELL_LEFS) $(MACRO_LEFS) \
	    > $(CASES_DIR)/check_spares.log
	for item in composition ties scan landing coverage; do \
	    grep -q "FAIL $$item" $(CASES_DIR)/check_spares.log || { echo "check_spares passed $$item"; exit 1; }; done
	@echo "spares-case: the spare check failed on its broken input"

# =============================================================================
# Further stages and checks
# =============================================================================

-include flow/backend.mk
-include verif.mk

# =============================================================================
# Continuous integration
# =============================================================================

SIGNOFF_CONFIG := signoff/acanthus_tlp.toml
SIGNOFF_CORES  ?= 4

.PHONY: ci ci-function ci-early kit-views

# Register-file views for sign-off, without the kit's placeholder energy
KIT_VIEWS := build/kit/fakeregfile_64x64.lib build/kit/fakeregfile_128x64.lib
kit-views: $(KIT_VIEWS)
build/kit/%.lib: $(LIB_DIR)/%.lib scripts/macro_views.py
	python3 scripts/macro_views.py $< $@

# Lock, design description, testbench and mutants on the RTL
ci-function: kit-views
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci-function

# Constraints and taps of the placed design in every mode and corner
ci-early: $(FLOW_DIR)/6_dplace.def kit-views
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/6_dplace.def -j $(SIGNOFF_CORES) --out build/signoff/ci-early

# The layout checks run in order, beside the function checks and the benches
# at other lane counts, which share nothing with them but the kit views
.PHONY: ci-layout
ci-layout: kit-views
	$(MAKE) -j1 ci-flow check-cases spares spares-case verif xcheck-placed verif-cases ci-early

ci: ci-function bench-lanes bench-lanes-case ci-layout

# =============================================================================
# Sign-off
# =============================================================================

FINAL_DIR := build/backend
SIGNOFF_OUT := build/signoff/acanthus_tlp

.PHONY: signoff signoff-run signoff-own power-sources

# Feed points of the supply, written from the routed straps
power-sources: finish
	python3 scripts/power_sources.py $(FINAL_DIR)/11_final.def signoff/acanthus_tlp.power.toml
	git diff --exit-code signoff/acanthus_tlp.power.toml

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from a full run
SIGNOFF_FLAGS ?=
signoff-run: finish kit-views
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)

# Targets that the sign-off command does not measure. Sign-off's comparison
# with the RTL leaves the payload counts (full-adder trees from synthesis) to
# random runs, so the final netlist is also proved equal to the RTL here.
signoff-own: finish
	$(MAKE) scan-sim xcheck-placed equiv VERIF_DB=$(FINAL_DIR)/11_final.odb VERIF_DIR=build/verif-final \
	    SCAN_CHAINS=$(FINAL_DIR)/scan_chains.txt
	python3 scripts/check_keepout.py $(FINAL_DIR)/11_final.def
	python3 tests/cases/break_keepout.py $(FINAL_DIR)/11_final.def build/verif-final/broken_keepout.def
	! python3 scripts/check_keepout.py build/verif-final/broken_keepout.def
	python3 scripts/monitor_ir.py $(SIGNOFF_OUT)
	python3 tests/cases/break_monitor_ir.py $(SIGNOFF_OUT) build/verif-final/broken_ir
	! python3 scripts/monitor_ir.py build/verif-final/broken_ir
	python3 scripts/vt_share.py build/verif-final/netlist/acanthus_tlp_scan.v
	STAGE_INPUT=$(FINAL_DIR)/11_final.odb $(PNR_RUN) scripts/check_floorplan.tcl
	python3 scripts/scan_hops.py $(FINAL_DIR)/11_final.def $(FINAL_DIR)/scan_chains.txt
	$(MAKE) spares-final hold-cells hold-cells-case scan-hops-case

# Spare groups on the final layout
.PHONY: spares-final
spares-final: finish
	python3 scripts/check_spares.py $(FINAL_DIR)/11_final.def $(CELL_LEFS) $(MACRO_LEFS)

# Hold cells by the pin they lead to
HOLD_LIMITS := --max-total 2500 --max-scan 800
HOLD_REPORT := build/reports/hold_cells.rpt

.PHONY: hold-cells hold-cells-case
hold-cells: finish
	@mkdir -p $(dir $(HOLD_REPORT))
	python3 scripts/hold_cells.py $(FINAL_DIR)/11_final.def $(CELL_LEFS) $(MACRO_LEFS) $(HOLD_LIMITS) \
	    | tee $(HOLD_REPORT)

hold-cells-case: finish
	@mkdir -p build/verif-final
	python3 tests/cases/add_hold_cells.py $(FINAL_DIR)/11_final.def build/verif-final/extra_hold.def 801
	! python3 scripts/hold_cells.py build/verif-final/extra_hold.def $(CELL_LEFS) $(MACRO_LEFS) $(HOLD_LIMITS) \
	    > build/verif-final/extra_hold.log
	grep -q "^FAIL hold_scan" build/verif-final/extra_hold.log
	@echo "hold-cells-case: the count failed on 801 more hold cells at scan inputs"

signoff: power-sources signoff-run signoff-own

# Release: every check under the release bars, with nothing open, then the
# targets that the sign-off command does not measure and the hand-off set
.PHONY: release
release: power-sources kit-views
	signoff run $(SIGNOFF_CONFIG) --release -j 8 --out $(SIGNOFF_OUT)
	$(MAKE) signoff-own handoff
