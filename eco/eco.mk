# -----------------------------------------------------------------------------
# eco.mk  Release 1.3 change on the release 1.2 layout
# -----------------------------------------------------------------------------

ECO_NAME    ?= be_order
ECO_DIR     ?= build/eco/$(ECO_NAME)
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_RUNS    := eco/$(ECO_NAME)/runs.txt

ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco-src

# =============================================================================
# Patched sources
# =============================================================================

# The frozen files are copied and patched, never edited in place
eco-src: $(ECO_DIR)/design.json

$(ECO_DIR)/design.json: $(ECO_PATCHES) $(ECO_RUNS) eco/design_json.py design.json $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch; done
	python3 eco/design_json.py $(ECO_SRC) $(ECO_RUNS) $@

# =============================================================================
# Synthesis of the patched RTL
# =============================================================================

# The 1.2 script and settings, on the patched copy
$(ECO_DIR)/1_synth.v: $(ECO_DIR)/design.json tools/synth.tcl $(FLOW_SDC) $(CELL_LIBS_SLOW) $(MACRO_LIBS_SLOW)
	@mkdir -p $(ECO_DIR)/logs
	RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_DIR) SYNTH_NETLIST=$@.tmp $(SYNTH_RUN) 2>&1 \
	    | tee $(ECO_DIR)/logs/1_synth.log
	mv $@.tmp $@

eco-synth: $(ECO_DIR)/1_synth.v

# =============================================================================
# Edit derivation on the release database
# =============================================================================

ECO_START   ?= $(BACKEND_DIR)/11_final.odb
ECO_CHAINS  ?= $(BACKEND_DIR)/scan_chains.txt
ECO_VIEWS   := $(CELL_LEFS) $(MACRO_LEFS) $(CELL_LIBS_SLOW) $(MACRO_LIBS_SLOW)
ECO_DERIVE   = PYTHONHASHSEED=0 python3 eco/derive_spares.py
ECO_POINTS  := eco/$(ECO_NAME)/changed_points.txt

.PHONY: eco-cone eco-patch

eco-cone:  $(ECO_DIR)/region.v
eco-patch: $(ECO_DIR)/patch.tcl

$(ECO_DIR)/%.inputs: FORCE
	@mkdir -p $(ECO_DIR)/logs
	@scripts/stamp.sh $@ $(ECO_INPUTS_$*)

ECO_INPUTS_start  = tools/verif_netlists.tcl $(ECO_START)
ECO_INPUTS_pins   = eco/derive_spares.py eco/netlist.py $(ECO_POINTS) $(ECO_DIR)/start.v $(ECO_DIR)/1_synth.v $(ECO_VIEWS)
ECO_INPUTS_region = $(ECO_INPUTS_pins) $(ECO_DIR)/pin_times.tsv ECO_SIGNALS='$(ECO_SIGNALS)'

$(ECO_DIR)/start.inputs:  $(ECO_START)
$(ECO_DIR)/pins.inputs:   $(ECO_DIR)/start.v $(ECO_DIR)/1_synth.v
$(ECO_DIR)/region.inputs: $(ECO_DIR)/start.v $(ECO_DIR)/1_synth.v $(ECO_DIR)/pin_times.tsv

# The release netlist as the database holds it
$(ECO_DIR)/start.v: $(ECO_DIR)/start.inputs
	NETLIST_DB=$(ECO_START) NETLIST_SCAN=$@ NETLIST_EQUIV=$(ECO_DIR)/start_equiv.v \
	    $(PNR_RUN) tools/verif_netlists.tcl > $(ECO_DIR)/logs/start.log 2>&1

# The pins within a few gates of the changed points, and their arrival and
# slack on the release layout
$(ECO_DIR)/pins.txt: $(ECO_DIR)/pins.inputs
	$(ECO_DERIVE) pins $(ECO_DIR)/start.v $(ECO_DIR)/1_synth.v "$(CELL_LEFS) $(MACRO_LEFS)" \
	    "$(CELL_LIBS_SLOW) $(MACRO_LIBS_SLOW)" $(ECO_POINTS) $(ECO_DIR) 2>&1 | tee $(ECO_DIR)/logs/pins.log
	test -s $@

ECO_INPUTS_pin_times = eco/pin_times.tcl $(ECO_START) $(ECO_SPEF) $(ECO_DIR)/pins.txt $(FLOW_SDC)

$(ECO_DIR)/pin_times.inputs: $(ECO_DIR)/pins.txt

$(ECO_DIR)/pin_times.tsv: $(ECO_DIR)/pin_times.inputs
	STAGE_INPUT=$(ECO_START) ECO_SPEF=$(ECO_SPEF) ECO_PINS=$(ECO_DIR)/pins.txt ECO_PIN_TIMES=$@.tmp \
	    $(PNR_RUN) eco/pin_times.tcl > $(ECO_DIR)/logs/pin_times.log 2>&1
	mv $@.tmp $@

# The change's signals (outputs of the kept rule and read modules) enter the
# release logic at rectified pins; points that no pin mends take a copy of
# their cone
ECO_SIGNALS ?= \.u_(order|read_extension)\.

$(ECO_DIR)/region.v: $(ECO_DIR)/region.inputs
	$(ECO_DERIVE) rectify $(ECO_DIR)/start.v $(ECO_DIR)/1_synth.v "$(CELL_LEFS) $(MACRO_LEFS)" \
	    "$(CELL_LIBS_SLOW) $(MACRO_LIBS_SLOW)" $(ECO_POINTS) '$(ECO_SIGNALS)' $(ECO_DIR)/pin_times.tsv $(ECO_DIR) \
	    2>&1 | tee $(ECO_DIR)/logs/region.log
	test -s $@

# The change's logic on the one- and two-input spare types that the layout holds, found by
# query. Every spare type can stand in for them with tie levels, while an AND-OR
# gate has one spare a group.
ECO_SPARE_LIBS = $(filter %_RVT_SS_nldm_211120.lib.gz %_RVT_SS_nldm_220122.lib.gz,$(CELL_LIBS_SLOW))
ECO_INPUTS_region_mapped = tools/spare_map.tcl $(ECO_DIR)/region.v $(ECO_DIR)/region_map.sdc $(BACKEND_DIR)/11_final.def \
                           $(ECO_SPARE_LIBS)

$(ECO_DIR)/region_mapped.inputs: $(ECO_DIR)/region.v $(ECO_DIR)/region.sdc

$(ECO_DIR)/region_mapped.v: $(ECO_DIR)/region_mapped.inputs
	SPARE_MASTERS="$$(sed -n 's/^ *- spare_[^ ]* \([A-Za-z0-9_]*\) .*/\1/p' $(BACKEND_DIR)/11_final.def \
	        | grep -v '^TIE\|^SDF' | sort -u)" \
	    SPARE_LIBS="$(ECO_SPARE_LIBS)" SPARE_REGION=$(ECO_DIR)/region.v SPARE_SDC=$(ECO_DIR)/region_map.sdc SPARE_DIR=$(ECO_DIR) SPARE_NETLIST=$@.tmp \
	    $(SPARE_MAP_RUN) > $(ECO_DIR)/logs/region_mapped.log 2>&1
	mv $@.tmp $@

# Setup and hold slack of the rewired pins before the change
ECO_SPEF ?= $(BACKEND_DIR)/10_eco.spef
ECO_INPUTS_slacks = eco/slacks.tcl $(ECO_START) $(ECO_SPEF) $(ECO_DIR)/sinks.txt $(FLOW_SDC) $(SHIFT_SDC)

$(ECO_DIR)/slacks.inputs: $(ECO_DIR)/region.v

$(ECO_DIR)/slacks.tsv: $(ECO_DIR)/slacks.inputs
	STAGE_INPUT=$(ECO_START) ECO_SPEF=$(ECO_SPEF) ECO_SINKS=$(ECO_DIR)/sinks.txt ECO_SLACKS=$@.tmp \
	    ECO_TAPS=$(ECO_DIR)/taps.txt ECO_ARRIVALS=$(ECO_DIR)/arrivals.tsv \
	    $(PNR_RUN) eco/slacks.tcl > $(ECO_DIR)/logs/slacks.log 2>&1
	mv $@.tmp $@

# The module's ports timed as the layout times the nets they stand for
$(ECO_DIR)/region.sdc: $(ECO_DIR)/slacks.tsv eco/derive_spares.py
	$(ECO_DERIVE) constraints $(ECO_DIR) 1000 150

# Each gate on a free spare, and the edits checked by simulation
ECO_INPUTS_patch = eco/derive_spares.py eco/netlist.py $(ECO_DIR)/start.v $(ECO_DIR)/1_synth.v \
                   $(ECO_DIR)/region.v $(ECO_DIR)/region_mapped.v $(ECO_DIR)/slacks.tsv $(BACKEND_DIR)/11_final.def $(ECO_VIEWS)

$(ECO_DIR)/patch.inputs: $(ECO_DIR)/region_mapped.v $(ECO_DIR)/slacks.tsv

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/patch.inputs
	$(ECO_DERIVE) assign $(ECO_DIR)/start.v $(ECO_DIR)/1_synth.v "$(CELL_LEFS) $(MACRO_LEFS)" \
	    "$(CELL_LIBS_SLOW) $(MACRO_LIBS_SLOW)" $(BACKEND_DIR)/11_final.def $(ECO_DIR)/slacks.tsv $(ECO_DIR) \
	    2>&1 | tee $(ECO_DIR)/logs/patch.log
	test $(ECO_DIR)/patch.tcl -nt $(ECO_DIR)/patch.inputs

# =============================================================================
# Edits, routing and final layout
# =============================================================================

.PHONY: eco-route eco-finish
eco-route:  $(ECO_DIR)/10_eco.odb
eco-finish: $(ECO_DIR)/11_final.gds

ECO_ENV = ECO_DIR=$(ECO_DIR) ECO_PATCH=$(ECO_DIR)/patch.tcl SCAN_CHAINS=$(ECO_CHAINS)

ECO_INPUTS_10_eco   = eco/apply.tcl $(BACKEND_COMMON) $(ECO_START) $(ECO_CHAINS) $(ECO_DIR)/patch.tcl FLOW_THREADS=$(FLOW_THREADS)
ECO_INPUTS_11_final = eco/finish.tcl flow/merge_gds.py $(STAGE_COMMON) $(CELL_GDS) $(ECO_DIR)/10_eco.odb

$(ECO_DIR)/10_eco.inputs:   $(ECO_DIR)/patch.tcl
$(ECO_DIR)/11_final.inputs: $(ECO_DIR)/10_eco.odb

$(ECO_DIR)/10_eco.odb: $(ECO_DIR)/10_eco.inputs
	$(ECO_ENV) STAGE_INPUT=$(ECO_START) $(PNR_RUN) eco/apply.tcl 2>&1 | tee $(ECO_DIR)/logs/10_eco.log

$(ECO_DIR)/11_final.gds: $(ECO_DIR)/11_final.inputs
	$(ECO_ENV) STAGE_INPUT=$(ECO_DIR)/10_eco.odb $(PNR_RUN) eco/finish.tcl 2>&1 | tee $(ECO_DIR)/logs/11_final.log

# =============================================================================
# Sign-off of the change
# =============================================================================

ECO_SIGNOFF_CONFIG := signoff/acanthus_tlp_eco_$(ECO_NAME).toml
ECO_SIGNOFF_OUT    := build/signoff/acanthus_tlp_eco_$(ECO_NAME)
ECO_FINAL          := $(ECO_DIR)/11_final
ECO_HINTS          := $(ECO_DIR)/hints

.PHONY: eco-frozen eco-signoff-run eco-own eco-checks eco-masks eco-signoff ci-eco

# The frozen table names the spare flop that the change clocks
eco-frozen: $(ECO_DIR)/patch.tcl
	python3 eco/frozen_toml.py $(ECO_DIR)/patch.json signoff/acanthus_tlp_eco_$(ECO_NAME).frozen.toml
	git diff --exit-code signoff/acanthus_tlp_eco_$(ECO_NAME).frozen.toml

eco-signoff-run: eco-finish eco-frozen kit-views
	signoff run $(ECO_SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT)

# The release 1.2 checks that the sign-off command does not make, on the
# changed layout and against the patched RTL. The proof is called directly,
# because make's equiv target would bring the 1.2 synthesis up to date. Its
# hints are the patched RTL's synthesis stages with the added register mapped
# onto its spare flop, and it has to fail on a copy with one spare swapped.
eco-own: eco-finish eco-checks eco-masks $(ECO_HINTS)/ladder.txt
	$(MAKE) scan-sim xcheck-placed VERIF_DB=$(ECO_FINAL).odb VERIF_DIR=$(ECO_DIR)/verif \
	    SCAN_CHAINS=$(ECO_DIR)/scan_chains.txt
	python3 scripts/check_keepout.py $(ECO_FINAL).def
	python3 scripts/monitor_ir.py $(ECO_SIGNOFF_OUT)
	python3 scripts/vt_share.py $(ECO_DIR)/verif/netlist/acanthus_tlp_scan.v
	STAGE_INPUT=$(ECO_FINAL).odb $(PNR_RUN) scripts/check_floorplan.tcl
	python3 scripts/scan_hops.py $(ECO_FINAL).def $(ECO_DIR)/scan_chains.txt
	python3 scripts/hold_cells.py $(ECO_FINAL).def $(CELL_LEFS) $(MACRO_LEFS) $(HOLD_LIMITS)
	RTL_FILES="$(ECO_RTL_FILES)" $(EQUIV_RUN) $(ECO_DIR)/verif/equiv $(ECO_DIR)/verif/netlist/acanthus_tlp_equiv.v \
	    $(ECO_HINTS)
	$(MAKE) eco-equiv-case

eco-signoff: eco-signoff-run eco-own

# Synthesis stages of the patched RTL with the added registers on their spares
$(ECO_HINTS)/ladder.txt: $(ECO_DIR)/1_synth.v $(ECO_DIR)/patch.tcl tools/eco_hints.py
	$(EQUIV_ECO_HINTS) $(ECO_DIR)/stages $(ECO_DIR)/patch.json $(ECO_HINTS)

# The proof fails on the changed netlist with one of the change's spares swapped
.PHONY: eco-equiv-case
eco-equiv-case: $(ECO_HINTS)/ladder.txt
	@mkdir -p $(ECO_DIR)/verif/cases
	python3 tests/cases/swap_spare.py $(ECO_DIR)/patch.json $(ECO_DIR)/verif/netlist/acanthus_tlp_equiv.v \
	    $(ECO_DIR)/verif/cases/swapped_spare.v
	RTL_FILES="$(ECO_RTL_FILES)" $(EQUIV_CASE_RUN) $(ECO_DIR)/verif/cases/equiv \
	    $(ECO_DIR)/verif/cases/swapped_spare.v $(ECO_HINTS)
	@echo "eco-equiv-case: the proof of the change failed on the swapped spare"

# The derivation stops on a changed point that its list leaves out
eco-checks: $(ECO_DIR)/region.v
	@mkdir -p $(ECO_DIR)/cases
	sed '$$d' $(ECO_POINTS) > $(ECO_DIR)/cases/short_points.txt
	! $(ECO_DERIVE) pins $(ECO_DIR)/start.v $(ECO_DIR)/1_synth.v "$(CELL_LEFS) $(MACRO_LEFS)" \
	    "$(CELL_LIBS_SLOW) $(MACRO_LIBS_SLOW)" $(ECO_DIR)/cases/short_points.txt $(ECO_DIR)/cases \
	    > $(ECO_DIR)/cases/points.log 2>&1
	grep -q "derive_spares: not expected: changed" $(ECO_DIR)/cases/points.log
	@echo "eco-checks: the derivation stopped on a changed point that its list leaves out"

# Mask list: the GDS layers that differ from release 1.2, metal and vias of
# M1 to M7 only. The script fails on a copy with one cell moved.
eco-masks: eco-finish
	$(PYTHON_EXE) scripts/mask_layers.py $(BACKEND_DIR)/11_final.gds $(ECO_FINAL).gds | tee $(ECO_DIR)/mask_layers.rpt
	@mkdir -p $(ECO_DIR)/cases
	$(PYTHON_EXE) tests/cases/move_cell_gds.py $(ECO_FINAL).gds $(ECO_DIR)/cases/moved_cell.gds
	! $(PYTHON_EXE) scripts/mask_layers.py $(BACKEND_DIR)/11_final.gds $(ECO_DIR)/cases/moved_cell.gds \
	    > $(ECO_DIR)/cases/mask_layers.log
	grep -q "BASE OR TOP LAYER" $(ECO_DIR)/cases/mask_layers.log
	@echo "eco-masks: the mask list failed on the copy with a moved cell"

# Setup and hold of the changed points, on the release layout and on the
# change's, in the router's timing
.PHONY: eco-endpoints
eco-endpoints: $(ECO_DIR)/endpoints.tsv

$(ECO_DIR)/endpoints.tsv: $(ECO_DIR)/11_final.gds eco/endpoint_slacks.tcl
	STAGE_INPUT=$(ECO_START) ECO_SPEF=$(ECO_SPEF) ECO_POINTS_FILE=$(ECO_DIR)/points.txt \
	    ECO_ENDPOINTS=$(ECO_DIR)/endpoints_release.tsv $(PNR_RUN) eco/endpoint_slacks.tcl > $(ECO_DIR)/logs/endpoints.log 2>&1
	STAGE_INPUT=$(ECO_FINAL).odb ECO_SPEF=$(ECO_DIR)/10_eco.spef ECO_POINTS_FILE=$(ECO_DIR)/points.txt \
	    ECO_ENDPOINTS=$@.tmp $(PNR_RUN) eco/endpoint_slacks.tcl >> $(ECO_DIR)/logs/endpoints.log 2>&1
	mv $@.tmp $@

# Release of the change: every check under the release bars with nothing
# open, then the own checks and the hand-off set
.PHONY: eco-release
eco-release: eco-finish eco-frozen kit-views
	signoff run $(ECO_SIGNOFF_CONFIG) --release -j 8 --out $(ECO_SIGNOFF_OUT)
	$(MAKE) eco-own eco-handoff

# Continuous integration: the patched bench's runs
ci-eco: eco-src kit-views
	signoff run $(ECO_SIGNOFF_CONFIG) --only design,bench -j $(SIGNOFF_CORES) --out build/signoff/ci-eco

# =============================================================================
# Hand-off of the change
# =============================================================================

ECO_HANDOFF_DIR    := build/handoff-1.3
ECO_HANDOFF_CHECKS := build/handoff-checks-1.3
ECO_HANDOFF_VARS    = HANDOFF_LAYOUT=$(ECO_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_WORK=$(ECO_DIR)/12_handoff \
                      HANDOFF_CHECKS=$(ECO_HANDOFF_CHECKS)

.PHONY: eco-handoff eco-handoff-checks eco-handoff-compare

eco-handoff: eco-finish
	$(MAKE) handoff $(ECO_HANDOFF_VARS)

eco-handoff-checks: eco-handoff
	$(MAKE) handoff-checks $(ECO_HANDOFF_VARS)

# The 1.3 set against the 1.2 set of the same build
eco-handoff-compare: eco-handoff
	$(MAKE) handoff
	$(MAKE) handoff-compare COMPARE_OLD=build/handoff COMPARE_NEW=$(ECO_HANDOFF_DIR) COMPARE_OUT=build/handoff-compare-1.3

# =============================================================================
# Picture of the change
# =============================================================================

ECO_PICTURE := $(ECO_DIR)/11_final_layout.png

.PHONY: eco-picture eco-doc-picture
eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_FINAL).def scripts/layout_picture.tcl scripts/mark_spares.py
	PICTURE_DEF=$< PICTURE_PNG=$(basename $@)_plain.png timeout $(REPORT_TIMEOUT) env $(PICTURE_RUN) \
	    scripts/layout_picture.tcl > $(ECO_DIR)/logs/layout_picture.log 2>&1
	python3 scripts/mark_spares.py $< $(basename $@)_plain.png $@ --used

# The committed picture of release 1.3, reduced to 64 colours
eco-doc-picture: $(ECO_PICTURE)
	convert $< -resize 75% -colors 64 PNG8:doc/layout_1_3.png
