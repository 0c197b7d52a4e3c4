# -----------------------------------------------------------------------------
# eco.mk  Release 1.1 change on the release 1.0 layout
# -----------------------------------------------------------------------------

ECO_NAME    ?= dmwr
ECO_DIR     ?= build/eco/$(ECO_NAME)
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_RUNS    := eco/$(ECO_NAME)/runs.txt

ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco-src eco-synth eco-patch eco-route eco-finish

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

# The 1.0 script and settings, on the patched copy
$(ECO_DIR)/1_synth.v: $(ECO_DIR)/design.json tools/synth.tcl $(FLOW_SDC) $(CELL_LIBS_SLOW) $(MACRO_LIBS_SLOW)
	@mkdir -p $(ECO_DIR)/logs
	RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_DIR) SYNTH_NETLIST=$@.tmp $(SYNTH_RUN) 2>&1 \
	    | tee $(ECO_DIR)/logs/1_synth.log
	mv $@.tmp $@

eco-synth: $(ECO_DIR)/1_synth.v $(ECO_DIR)/module/module.v

# The module that the change's substitution copies, synthesized on its own
ECO_MODULE      := dmwr_class_type
ECO_MODULE_FILE := rtl/header_decode.sv

$(ECO_DIR)/module/module.v: $(ECO_DIR)/design.json tools/synth.tcl $(FLOW_SDC) $(CELL_LIBS_SLOW) $(MACRO_LIBS_SLOW)
	@mkdir -p $(ECO_DIR)/module
	TOP=$(ECO_MODULE) RTL_FILES="$(ECO_SRC)/rtl/acanthus_pkg.sv $(ECO_SRC)/$(ECO_MODULE_FILE)" \
	    SYNTH_DIR=$(ECO_DIR)/module SYNTH_NETLIST=$@.tmp $(SYNTH_RUN) > $(ECO_DIR)/module/synth.log 2>&1
	mv $@.tmp $@

# =============================================================================
# Edits on the release database
# =============================================================================

ECO_START   ?= $(BACKEND_DIR)/11_final.odb
ECO_CHAINS  ?= $(FLOW_DIR)/scan_chains.txt
ECO_VIEWS   := $(CELL_LEFS) $(MACRO_LEFS) $(CELL_LIBS_SLOW) $(MACRO_LIBS_SLOW)
ECO_ENV      = ECO_DIR=$(ECO_DIR) BACKEND_DIR=$(ECO_DIR) ECO_PATCH=$(ECO_DIR)/patch.tcl SCAN_CHAINS=$(ECO_CHAINS)

eco-patch:  $(ECO_DIR)/patch.tcl
eco-route:  $(ECO_DIR)/10_eco.odb
eco-finish: $(ECO_DIR)/11_final.gds

$(ECO_DIR)/%.inputs: FORCE
	@mkdir -p $(ECO_DIR)/logs
	@scripts/stamp.sh $@ $(ECO_INPUTS_$*)

ECO_INPUTS_start  = tools/verif_netlists.tcl $(ECO_START)
ECO_INPUTS_patch  = eco/derive_patch.py eco/$(ECO_NAME)/changed_points.txt eco/$(ECO_NAME)/substitution.json \
                    $(ECO_DIR)/start.v $(ECO_DIR)/1_synth.v $(ECO_DIR)/module/module.v $(ECO_VIEWS)
ECO_INPUTS_10_eco = eco/apply.tcl $(BACKEND_COMMON) $(ECO_START) $(ECO_CHAINS) $(ECO_DIR)/patch.tcl
ECO_INPUTS_11_final = eco/finish.tcl flow/merge_gds.py $(STAGE_COMMON) $(CELL_GDS) $(KLAYOUT_TECH) \
                      $(ECO_DIR)/10_eco.odb

$(ECO_DIR)/start.inputs:    $(ECO_START)
$(ECO_DIR)/patch.inputs:    $(ECO_DIR)/start.v $(ECO_DIR)/1_synth.v $(ECO_DIR)/module/module.v
$(ECO_DIR)/10_eco.inputs:   $(ECO_DIR)/patch.tcl
$(ECO_DIR)/11_final.inputs: $(ECO_DIR)/10_eco.odb

# The release netlist as the database holds it
$(ECO_DIR)/start.v: $(ECO_DIR)/start.inputs
	NETLIST_DB=$(ECO_START) NETLIST_SCAN=$@ NETLIST_EQUIV=$(ECO_DIR)/start_equiv.v \
	    $(PNR_RUN) tools/verif_netlists.tcl > $(ECO_DIR)/logs/start.log 2>&1

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/patch.inputs
	python3 eco/derive_patch.py $(ECO_DIR)/start.v $(ECO_DIR)/1_synth.v "$(CELL_LEFS) $(MACRO_LEFS)" \
	    "$(CELL_LIBS_SLOW) $(MACRO_LIBS_SLOW)" $(ECO_DIR)/patch eco/$(ECO_NAME)/changed_points.txt \
	    eco/$(ECO_NAME)/substitution.json $(ECO_DIR)/module/module.v 2>&1 | tee $(ECO_DIR)/logs/patch.log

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

.PHONY: eco-signoff eco-signoff-run eco-own eco-checks eco-frozen ci-eco

# The frozen table lists what the edit list removes and adds
eco-frozen: $(ECO_DIR)/patch.tcl
	python3 eco/frozen_toml.py $(ECO_DIR)/patch.json signoff/acanthus_tlp_eco_$(ECO_NAME).frozen.toml
	git diff --exit-code signoff/acanthus_tlp_eco_$(ECO_NAME).frozen.toml

eco-signoff-run: eco-finish eco-frozen kit-views
	signoff run $(ECO_SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT)

# The release 1.0 checks that the sign-off command does not make, on the
# changed layout and against the patched RTL
# The proof is called directly, because make's equiv target would bring the
# release synthesis up to date from the patched RTL
eco-own: eco-finish eco-checks
	$(MAKE) scan-sim xcheck-placed VERIF_DB=$(ECO_FINAL).odb VERIF_DIR=$(ECO_DIR)/verif \
	    SCAN_CHAINS=$(ECO_DIR)/scan_chains.txt
	RTL_FILES="$(ECO_RTL_FILES)" $(EQUIV_RUN) $(ECO_DIR)/verif/equiv $(ECO_DIR)/verif/netlist/acanthus_tlp_equiv.v \
	    $(ECO_DIR)/stages
	python3 scripts/check_keepout.py $(ECO_FINAL).def
	python3 scripts/monitor_ir.py $(ECO_SIGNOFF_OUT)
	python3 scripts/vt_share.py $(ECO_DIR)/verif/netlist/acanthus_tlp_scan.v
	STAGE_INPUT=$(ECO_FINAL).odb $(PNR_RUN) scripts/check_floorplan.tcl

eco-signoff: eco-signoff-run eco-own

# The change's own checks fail on broken inputs
eco-checks: $(ECO_DIR)/patch.tcl
	@mkdir -p $(ECO_DIR)/cases
	sed '$$d' eco/$(ECO_NAME)/changed_points.txt > $(ECO_DIR)/cases/short_points.txt
	! python3 eco/derive_patch.py $(ECO_DIR)/start.v $(ECO_DIR)/1_synth.v "$(CELL_LEFS) $(MACRO_LEFS)" \
	    "$(CELL_LIBS_SLOW) $(MACRO_LIBS_SLOW)" $(ECO_DIR)/cases/patch $(ECO_DIR)/cases/short_points.txt \
	    eco/$(ECO_NAME)/substitution.json $(ECO_DIR)/module/module.v > $(ECO_DIR)/cases/points.log 2>&1
	grep -q "derive_patch: not expected: added" $(ECO_DIR)/cases/points.log
	@echo "eco-checks: the derivation stopped on a changed point that its list leaves out"

# Continuous integration: the patched bench's runs
ci-eco: eco-src kit-views
	signoff run $(ECO_SIGNOFF_CONFIG) --only design,bench -j $(SIGNOFF_CORES) --out build/signoff/ci-eco

# =============================================================================
# Hand-off of the change
# =============================================================================

ECO_HANDOFF_DIR    := build/handoff-1.1
ECO_HANDOFF_CHECKS := build/handoff-checks-1.1
ECO_HANDOFF_VARS    = HANDOFF_LAYOUT=$(ECO_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_WORK=$(ECO_DIR)/12_handoff \
                      HANDOFF_CHECKS=$(ECO_HANDOFF_CHECKS)

.PHONY: eco-handoff eco-handoff-checks

# The release 1.1 set beside that of release 1.0
eco-handoff: eco-finish
	$(MAKE) handoff $(ECO_HANDOFF_VARS)

eco-handoff-checks: eco-handoff
	$(MAKE) handoff-checks $(ECO_HANDOFF_VARS)
