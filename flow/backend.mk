# -----------------------------------------------------------------------------
# backend.mk  Clock tree, routing, ECO and GDS of acanthus_tlp
# -----------------------------------------------------------------------------

# =============================================================================
# Views and files
# =============================================================================

BACKEND_DIR ?= build/backend

CELL_LIBS_TYPICAL  = $(call cell_libs,TT)
CELL_LIBS_FAST     = $(call cell_libs,FF)
MACRO_LIBS_TYPICAL = $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeregfile_128x64.lib \
                     views/thermal_process_monitor_tt.lib
MACRO_LIBS_FAST    = $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeregfile_128x64.lib \
                     views/thermal_process_monitor_ff.lib
SHIFT_SDC          = constraints/acanthus_tlp_shift.sdc
CELL_GDS           = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH       = $(PLATFORM_DIR)/KLayout/asap7.lyt

export BACKEND_DIR CELL_LIBS_TYPICAL CELL_LIBS_FAST MACRO_LIBS_TYPICAL MACRO_LIBS_FAST SHIFT_SDC CELL_GDS

BACKEND_COMMON = $(STAGE_COMMON) flow/scenes.tcl flow/stage_reports.tcl flow/ready_trunk.tcl $(SHIFT_SDC) \
                 $(CELL_LIBS_TYPICAL) $(CELL_LIBS_FAST) views/thermal_process_monitor_tt.lib \
                 views/thermal_process_monitor_ff.lib

# =============================================================================
# Stages
# =============================================================================

.PHONY: cts groute route eco finish backend route-picture clean-backend

cts:     $(BACKEND_DIR)/7_cts.odb
groute:  $(BACKEND_DIR)/8_groute.odb
route:   $(BACKEND_DIR)/9_route.odb
eco:     $(BACKEND_DIR)/10_eco.odb
finish:  $(BACKEND_DIR)/11_final.gds
backend: finish

$(BACKEND_DIR)/%.inputs: FORCE
	@scripts/stamp.sh $@ $(STAGE_INPUTS_$*)

STAGE_INPUTS_7_cts    = flow/cts.tcl flow/input_clock.tcl flow/ready_clock.tcl flow/scan_restitch.tcl $(BACKEND_COMMON) \
                        $(FLOW_DIR)/6_dplace.odb
STAGE_INPUTS_8_groute = flow/route.tcl $(BACKEND_COMMON) $(BACKEND_DIR)/7_cts.odb ROUTE_STEP=global
STAGE_INPUTS_9_route  = flow/route.tcl $(BACKEND_COMMON) $(BACKEND_DIR)/8_groute.odb ROUTE_STEP=detail
STAGE_INPUTS_10_eco   = flow/eco.tcl $(BACKEND_COMMON) $(BACKEND_DIR)/9_route.odb ECO_ROUNDS=$(ECO_ROUNDS)
STAGE_INPUTS_11_final = flow/finish.tcl flow/merge_gds.py $(STAGE_COMMON) $(CELL_GDS) $(KLAYOUT_TECH) \
                        $(BACKEND_DIR)/10_eco.odb

$(BACKEND_DIR)/7_cts.inputs:    $(FLOW_DIR)/6_dplace.odb
$(BACKEND_DIR)/8_groute.inputs: $(BACKEND_DIR)/7_cts.odb
$(BACKEND_DIR)/9_route.inputs:  $(BACKEND_DIR)/8_groute.odb
$(BACKEND_DIR)/10_eco.inputs:   $(BACKEND_DIR)/9_route.odb
$(BACKEND_DIR)/11_final.inputs: $(BACKEND_DIR)/10_eco.odb

$(BACKEND_DIR)/7_cts.odb: $(BACKEND_DIR)/7_cts.inputs
	@mkdir -p $(BACKEND_DIR)/logs
	STAGE_INPUT=$(FLOW_DIR)/6_dplace.odb $(PNR_RUN) flow/cts.tcl 2>&1 | tee $(BACKEND_DIR)/logs/7_cts.log

$(BACKEND_DIR)/8_groute.odb: $(BACKEND_DIR)/8_groute.inputs
	STAGE_INPUT=$(BACKEND_DIR)/7_cts.odb ROUTE_STEP=global \
	    $(PNR_RUN) flow/route.tcl 2>&1 | tee $(BACKEND_DIR)/logs/8_groute.log

$(BACKEND_DIR)/9_route.odb: $(BACKEND_DIR)/9_route.inputs
	STAGE_INPUT=$(BACKEND_DIR)/8_groute.odb ROUTE_STEP=detail \
	    $(PNR_RUN) flow/route.tcl 2>&1 | tee $(BACKEND_DIR)/logs/9_route.log

# A round of repair reroutes the nets that it changed, and the router then
# moves neighbours too, so a path met before the round can miss after it
# (run 30). Each round runs in a session of its own on the last round's
# database, up to ECO_ROUNDS, until setup and hold are met.
ECO_ROUNDS ?= 3
$(BACKEND_DIR)/10_eco.odb: $(BACKEND_DIR)/10_eco.inputs
	input=$(BACKEND_DIR)/9_route.odb; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	    STAGE_INPUT=$$input ECO_ROUND=$$round $(PNR_RUN) flow/eco.tcl 2>&1 | tee $(BACKEND_DIR)/logs/10_eco_$$round.log; \
	    input=$(BACKEND_DIR)/10_eco_round$$round.odb; \
	    if grep -q "^eco: round $$round ends at .* met$$" $(BACKEND_DIR)/logs/10_eco_$$round.log; then break; fi; \
	done; \
	cp $${input%.odb}.def $(BACKEND_DIR)/10_eco.def; \
	cp $${input%.odb}.spef $(BACKEND_DIR)/10_eco.spef; \
	cp $$input $@

$(BACKEND_DIR)/11_final.gds: $(BACKEND_DIR)/11_final.inputs
	STAGE_INPUT=$(BACKEND_DIR)/10_eco.odb $(PNR_RUN) flow/finish.tcl 2>&1 | tee $(BACKEND_DIR)/logs/11_final.log

include flow/handoff.mk
include flow/reports.mk

# The routed layout as a picture, to read congestion and detours
route-picture: $(BACKEND_DIR)/9_route.png
$(BACKEND_DIR)/9_route.png: $(BACKEND_DIR)/9_route.odb scripts/picture.tcl
	PICTURE_DEF=$(BACKEND_DIR)/9_route.def PICTURE_PNG=$@ $(PICTURE_RUN) scripts/picture.tcl 2>&1 \
	    | tee $(BACKEND_DIR)/logs/9_picture.log

clean-backend:
	rm -rf $(BACKEND_DIR)

# Scan hops of the restitched chains, and the measure failing on a swapped order
.PHONY: scan-hops scan-hops-case
scan-hops: $(BACKEND_DIR)/7_cts.odb
	python3 scripts/scan_hops.py $(BACKEND_DIR)/7_cts.def $(BACKEND_DIR)/scan_chains.txt \
	    | tee $(BACKEND_DIR)/reports/7_scan_hops.rpt

scan-hops-case: $(BACKEND_DIR)/7_cts.odb
	@mkdir -p $(BACKEND_DIR)/cases
	python3 tests/cases/swap_scan_order.py $(BACKEND_DIR)/scan_chains.txt $(BACKEND_DIR)/cases/swapped_scan_chains.txt
	! python3 scripts/scan_hops.py $(BACKEND_DIR)/7_cts.def $(BACKEND_DIR)/cases/swapped_scan_chains.txt \
	    > $(BACKEND_DIR)/cases/scan_hops.log
	grep -q "^FAIL scan_hops: chain 7: " $(BACKEND_DIR)/cases/scan_hops.log
	@echo "scan-hops-case: the hop measure failed on the swapped order"
