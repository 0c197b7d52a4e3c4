# -----------------------------------------------------------------------------
# handoff.mk  Hand-off views of acanthus_tlp and their checks
# -----------------------------------------------------------------------------

# =============================================================================
# Views and folders
# =============================================================================

# HANDOFF_LAYOUT names the routed block that the views are written from. It
# defaults to the finish stage of BACKEND_DIR, which make brings up to date
# first. Another folder holding 11_final.odb, .def and .gds is taken as it is.
HANDOFF_DIR       ?= build/handoff
HANDOFF_LAYOUT    ?= $(BACKEND_DIR)
HANDOFF_WORK      ?= $(HANDOFF_LAYOUT)/12_handoff
HANDOFF_CHECKS    ?= build/handoff-checks
HANDOFF_CASES     ?= $(HANDOFF_CHECKS)/cases

HANDOFF_ODB        = $(HANDOFF_LAYOUT)/11_final.odb
HANDOFF_DEF_FILE   = $(HANDOFF_LAYOUT)/11_final.def
HANDOFF_GDS        = $(HANDOFF_LAYOUT)/11_final.gds
HANDOFF_ENV        = STAGE_INPUT=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK)

HANDOFF_CORNERS       = SLOW:ss TYPICAL:tt FAST:ff
HANDOFF_CHECK_CORNERS = SLOW:ss FAST:ff
HANDOFF_MODES         = func:$(FLOW_SDC) shift:$(SHIFT_SDC)
HANDOFF_BLACK_BOXES   = fakeregfile_64x64 fakeregfile_128x64 thermal_process_monitor
HANDOFF_MONITOR_VIEWS = views/thermal_process_monitor.lef views/thermal_process_monitor_ss.lib \
                        views/thermal_process_monitor_tt.lib views/thermal_process_monitor_ff.lib \
                        models/thermal_process_monitor.v

PYTHON_EXE       ?= python3

# =============================================================================
# Handoff
# =============================================================================

# Views of the finished block for the chip: the GDS, the abstract, a timing
# model, SPEF and stand-alone SDCs for each corner, the netlists and the
# monitor's views. Each corner is modelled in a session of its own.
.PHONY: handoff
handoff: $(HANDOFF_DIR)/acanthus_tlp.sha256

STAGE_INPUTS_12_handoff = flow/handoff.tcl $(BACKEND_COMMON) $(HANDOFF_ODB) $(HANDOFF_DEF_FILE) $(HANDOFF_GDS) \
                          $(HANDOFF_MONITOR_VIEWS) $(HANDOFF_LAYOUT)/scan_order.txt /opt/signoff/sdc.tcl scripts/handoff_timing.tcl scripts/handoff_sdc.py \
                          scripts/handoff_gds.py scripts/handoff_abstract.py scripts/handoff_notes.py

$(HANDOFF_WORK).inputs: FORCE
	@scripts/stamp.sh $@ $(STAGE_INPUTS_12_handoff)
$(HANDOFF_WORK).inputs: $(HANDOFF_GDS)

$(HANDOFF_DIR)/acanthus_tlp.sha256: $(HANDOFF_WORK).inputs
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)/logs
	for pair in $(HANDOFF_CORNERS); do corner=$${pair%:*}; suffix=$${pair#*:}; \
	    HANDOFF_CORNER=$$corner HANDOFF_STEP=parasitics $(HANDOFF_ENV) \
	        $(PNR_RUN) flow/handoff.tcl 2>&1 | tee $(HANDOFF_WORK)/logs/parasitics_$$suffix.log; \
	    for mode in $(HANDOFF_MODES); do name=$${mode%:*}; sdc=$${mode#*:}; \
	        HANDOFF_CORNER=$$corner HANDOFF_DEF=$(HANDOFF_DEF_FILE) HANDOFF_SPEF=$(HANDOFF_DIR)/acanthus_tlp_$$suffix.spef \
	        HANDOFF_SDC=$$sdc HANDOFF_ARRIVALS=$(HANDOFF_WORK)/arrivals_$${name}_$$suffix.tsv \
	            $(TIMER_RUN) scripts/handoff_timing.tcl > $(HANDOFF_WORK)/logs/arrivals_$${name}_$$suffix.log 2>&1; \
	        python3 scripts/handoff_sdc.py $$sdc $(HANDOFF_WORK)/arrivals_$${name}_$$suffix.tsv \
	            $(HANDOFF_DIR)/acanthus_tlp_$${name}_$$suffix.sdc --corner $${corner,,} --layout $(HANDOFF_DEF_FILE) \
	            --parasitics $(HANDOFF_DIR)/acanthus_tlp_$$suffix.spef; \
	    done; \
	    grep -v '^set_driving_cell' $(HANDOFF_DIR)/acanthus_tlp_func_$$suffix.sdc \
	        > $(HANDOFF_WORK)/acanthus_tlp_func_$${suffix}_model.sdc; \
	    HANDOFF_CORNER=$$corner HANDOFF_STEP=model $(HANDOFF_ENV) \
	        $(PNR_RUN) flow/handoff.tcl 2>&1 | tee $(HANDOFF_WORK)/logs/model_$$suffix.log; \
	done
	$(PYTHON_EXE) scripts/handoff_gds.py $(HANDOFF_GDS) $(TOP) $(HANDOFF_WORK)/gds.tsv $(HANDOFF_BLACK_BOXES)
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/acanthus_tlp.gds
	python3 scripts/handoff_abstract.py $(HANDOFF_WORK)/abstract_shapes.tsv $(HANDOFF_ODB) $(TOP) \
	    $(HANDOFF_DIR)/acanthus_tlp.lef
	cp $(HANDOFF_MONITOR_VIEWS) $(HANDOFF_DIR)/
	cp $(HANDOFF_LAYOUT)/scan_order.txt $(HANDOFF_DIR)/acanthus_tlp_scan_order.txt
	python3 scripts/handoff_notes.py $(HANDOFF_DIR) $(HANDOFF_WORK)/gds.tsv $(HANDOFF_ODB) $(HANDOFF_DIR)/README.txt
	cd $(HANDOFF_DIR) && sha256sum $$(ls | grep -v '\.sha256$$') > acanthus_tlp.sha256.tmp
	mv $@.tmp $@

# =============================================================================
# Checks of the views
# =============================================================================

# Each view once against the block it stands for, for the release. The checks
# run on, past a failed one, and the summary lists what each found and what
# none of them checks.
.PHONY: handoff-checks handoff-check-sdc handoff-check-model handoff-check-abstract handoff-check-netlist

handoff-checks: $(HANDOFF_DIR)/acanthus_tlp.sha256
	rm -rf $(HANDOFF_CHECKS)
	mkdir -p $(HANDOFF_CHECKS)/logs
	cd $(HANDOFF_DIR) && sha256sum --check --quiet acanthus_tlp.sha256
	status=0; $(MAKE) -k handoff-check-sdc handoff-check-model handoff-check-abstract handoff-check-netlist \
	    || status=$$?; \
	python3 scripts/handoff_summary.py $(HANDOFF_CHECKS) $(HANDOFF_CHECKS)/summary.txt; exit $$status

# Stand-alone SDCs against the committed ones: every port slack on the routed
# block, each mode and corner, the two sessions side by side on two threads
handoff-check-sdc:
	@mkdir -p $(HANDOFF_CHECKS)/logs
	status=0; \
	for pair in $(HANDOFF_CORNERS); do corner=$${pair%:*}; suffix=$${pair#*:}; \
	    for mode in $(HANDOFF_MODES); do name=$${mode%:*}; sdc=$${mode#*:}; case=$${name}_$$suffix; \
	        HANDOFF_CORNER=$$corner HANDOFF_DEF=$(HANDOFF_DEF_FILE) HANDOFF_SPEF=$(HANDOFF_DIR)/acanthus_tlp_$$suffix.spef \
	        HANDOFF_SDC=$$sdc HANDOFF_SLACKS=$(HANDOFF_CHECKS)/slacks_committed_$$case.tsv FLOW_THREADS=2 \
	            $(TIMER_RUN) scripts/handoff_timing.tcl > $(HANDOFF_CHECKS)/logs/committed_$$case.log 2>&1 & \
	        committed=$$!; \
	        HANDOFF_CORNER=$$corner HANDOFF_DEF=$(HANDOFF_DEF_FILE) HANDOFF_SPEF=$(HANDOFF_DIR)/acanthus_tlp_$$suffix.spef \
	        HANDOFF_SDC=$(HANDOFF_DIR)/acanthus_tlp_$$case.sdc HANDOFF_SLACKS=$(HANDOFF_CHECKS)/slacks_standalone_$$case.tsv \
	        FLOW_THREADS=2 $(TIMER_RUN) scripts/handoff_timing.tcl > $(HANDOFF_CHECKS)/logs/standalone_$$case.log 2>&1 \
	            || status=1; \
	        wait $$committed || status=1; \
	        python3 scripts/handoff_compare_slacks.py sdc_$$case $(HANDOFF_CHECKS)/slacks_committed_$$case.tsv \
	            $(HANDOFF_CHECKS)/slacks_standalone_$$case.tsv $(HANDOFF_CHECKS)/logs/standalone_$$case.log \
	            | tee -a $(HANDOFF_CHECKS)/sdc.rpt || status=1; \
	    done; \
	done; \
	exit $$status

# Timing model in a one-cell wrapper against the flat routed netlist with its
# SPEF, both under the stand-alone functional SDC, one corner a session
handoff-check-model:
	@mkdir -p $(HANDOFF_CHECKS)/logs
	status=0; \
	for pair in $(HANDOFF_CHECK_CORNERS); do corner=$${pair%:*}; suffix=$${pair#*:}; \
	    python3 scripts/handoff_wrapper.py $(HANDOFF_DIR)/acanthus_tlp_$$suffix.lib $(TOP) \
	        $(HANDOFF_CHECKS)/acanthus_tlp_wrapper_$$suffix.v; \
	    HANDOFF_CORNER=$$corner HANDOFF_VIEW=model HANDOFF_ABSTRACT=$(HANDOFF_DIR)/acanthus_tlp.lef \
	    HANDOFF_MODEL=$(HANDOFF_DIR)/acanthus_tlp_$$suffix.lib HANDOFF_WRAPPER=$(HANDOFF_CHECKS)/acanthus_tlp_wrapper_$$suffix.v \
	    HANDOFF_SDC=$(HANDOFF_DIR)/acanthus_tlp_func_$$suffix.sdc HANDOFF_ARCS=$(HANDOFF_CHECKS)/arcs_model_$$suffix.tsv \
	    FLOW_THREADS=2 $(TIMER_RUN) scripts/handoff_model_timing.tcl > $(HANDOFF_CHECKS)/logs/model_$$suffix.log 2>&1 & \
	    model=$$!; \
	    HANDOFF_CORNER=$$corner HANDOFF_VIEW=flat HANDOFF_NETLIST=$(HANDOFF_DIR)/acanthus_tlp.v \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/acanthus_tlp_$$suffix.spef HANDOFF_SDC=$(HANDOFF_DIR)/acanthus_tlp_func_$$suffix.sdc \
	    HANDOFF_ARCS=$(HANDOFF_CHECKS)/arcs_flat_$$suffix.tsv FLOW_THREADS=2 \
	        $(TIMER_RUN) scripts/handoff_model_timing.tcl > $(HANDOFF_CHECKS)/logs/flat_$$suffix.log 2>&1 || status=1; \
	    wait $$model || status=1; \
	    python3 scripts/handoff_compare_model.py model_$$suffix $(HANDOFF_CHECKS)/arcs_flat_$$suffix.tsv \
	        $(HANDOFF_CHECKS)/arcs_model_$$suffix.tsv $(HANDOFF_CHECKS)/logs/flat_$$suffix.log \
	        $(HANDOFF_CHECKS)/logs/model_$$suffix.log | tee $(HANDOFF_CHECKS)/model_$$suffix.rpt || status=1; \
	done; \
	exit $$status

# The worst paths to the eight reset-gated outputs that the slow-corner model
# check found optimistic on release 1.2, in the router's timer (which writes
# the model) and in sign-off's timer, with the slews at the gate where the two
# part, and a table of the pin where each path's arrivals part the most
HANDOFF_GATE ?= _049164_
.PHONY: handoff-paths
handoff-paths: $(HANDOFF_DIR)/acanthus_tlp.sha256
	@mkdir -p $(HANDOFF_CHECKS)/logs
	HANDOFF_NETLIST=$(HANDOFF_DIR)/acanthus_tlp.v HANDOFF_SPEF=$(HANDOFF_DIR)/acanthus_tlp_ss.spef \
	HANDOFF_SDC=$(HANDOFF_DIR)/acanthus_tlp_func_ss.sdc HANDOFF_GATE=$(HANDOFF_GATE) FLOW_THREADS=2 \
	    $(PNR_RUN) scripts/handoff_model_paths.tcl > $(HANDOFF_CHECKS)/logs/paths_router.log 2>&1
	HANDOFF_NETLIST=$(HANDOFF_DIR)/acanthus_tlp.v HANDOFF_SPEF=$(HANDOFF_DIR)/acanthus_tlp_ss.spef \
	HANDOFF_SDC=$(HANDOFF_DIR)/acanthus_tlp_func_ss.sdc HANDOFF_GATE=$(HANDOFF_GATE) FLOW_THREADS=2 \
	    $(TIMER_RUN) scripts/handoff_model_paths.tcl > $(HANDOFF_CHECKS)/logs/paths_timer.log 2>&1
	grep -h "slack\|^handoff_model_paths" $(HANDOFF_CHECKS)/logs/paths_router.log $(HANDOFF_CHECKS)/logs/paths_timer.log
	python3 scripts/handoff_paths_table.py $(HANDOFF_CHECKS)/logs/paths_router.log \
	    $(HANDOFF_CHECKS)/logs/paths_timer.log | tee $(HANDOFF_CHECKS)/paths.tsv

# Abstract read into an empty floorplan and placed, against the netlist's
# ports, the routed DEF's die and straps and the GDS's bounding box
handoff-check-abstract:
	@mkdir -p $(HANDOFF_CHECKS)/logs
	$(PYTHON_EXE) scripts/handoff_gds.py $(HANDOFF_DIR)/acanthus_tlp.gds $(TOP) $(HANDOFF_CHECKS)/gds.tsv \
	    $(HANDOFF_BLACK_BOXES) | tee $(HANDOFF_CHECKS)/gds.rpt
	HANDOFF_ABSTRACT=$(HANDOFF_DIR)/acanthus_tlp.lef HANDOFF_PLACED=$(HANDOFF_CHECKS)/abstract_placed.tsv \
	    $(TIMER_RUN) scripts/handoff_abstract_place.tcl > $(HANDOFF_CHECKS)/logs/abstract.log 2>&1
	python3 scripts/handoff_check_abstract.py $(HANDOFF_CHECKS)/abstract_placed.tsv $(HANDOFF_CHECKS)/logs/abstract.log \
	    $(HANDOFF_DIR)/acanthus_tlp.v $(HANDOFF_DEF_FILE) $(HANDOFF_CHECKS)/gds.tsv | tee $(HANDOFF_CHECKS)/abstract.rpt

# Both netlists read back and linked, their ports against each timing model's
handoff-check-netlist:
	@mkdir -p $(HANDOFF_CHECKS)/logs
	status=0; \
	for netlist in v pg.v; do \
	    HANDOFF_CORNER=SLOW HANDOFF_NETLIST=$(HANDOFF_DIR)/acanthus_tlp.$$netlist \
	    HANDOFF_PORTS=$(HANDOFF_CHECKS)/ports_$$netlist.tsv \
	        $(TIMER_RUN) scripts/handoff_netlist_ports.tcl > $(HANDOFF_CHECKS)/logs/netlist_$$netlist.log 2>&1 \
	        || status=1; \
	    for pair in $(HANDOFF_CORNERS); do suffix=$${pair#*:}; \
	        python3 scripts/handoff_check_netlist.py netlist_$${netlist%.v}_$$suffix $(HANDOFF_CHECKS)/ports_$$netlist.tsv \
	            $(HANDOFF_CHECKS)/logs/netlist_$$netlist.log $(HANDOFF_DIR)/acanthus_tlp_$$suffix.lib \
	            $$([ $$netlist = pg.v ] && echo --supplies) | tee -a $(HANDOFF_CHECKS)/netlist.rpt || status=1; \
	    done; \
	done; \
	exit $$status

# =============================================================================
# Broken views
# =============================================================================

# Each check must fail on a broken copy of its view: a port budget moved, a
# faster clock-to-output, a pin on the wrong edge, a dropped port, and a shape
# in a reference cell of the GDS
.PHONY: handoff-check-cases
handoff-check-cases: $(HANDOFF_DIR)/acanthus_tlp.sha256
	rm -rf $(HANDOFF_CASES)
	mkdir -p $(HANDOFF_CASES)/logs
	python3 tests/cases/break_handoff_sdc.py $(HANDOFF_DIR)/acanthus_tlp_func_ss.sdc $(HANDOFF_CASES)/broken_func_ss.sdc
	HANDOFF_CORNER=SLOW HANDOFF_DEF=$(HANDOFF_DEF_FILE) HANDOFF_SPEF=$(HANDOFF_DIR)/acanthus_tlp_ss.spef \
	HANDOFF_SDC=$(FLOW_SDC) HANDOFF_SLACKS=$(HANDOFF_CASES)/slacks_committed.tsv FLOW_THREADS=2 \
	    $(TIMER_RUN) scripts/handoff_timing.tcl > $(HANDOFF_CASES)/logs/committed.log 2>&1 & committed=$$!; \
	HANDOFF_CORNER=SLOW HANDOFF_DEF=$(HANDOFF_DEF_FILE) HANDOFF_SPEF=$(HANDOFF_DIR)/acanthus_tlp_ss.spef \
	HANDOFF_SDC=$(HANDOFF_CASES)/broken_func_ss.sdc HANDOFF_SLACKS=$(HANDOFF_CASES)/slacks_broken.tsv FLOW_THREADS=2 \
	    $(TIMER_RUN) scripts/handoff_timing.tcl > $(HANDOFF_CASES)/logs/broken.log 2>&1; \
	wait $$committed
	! python3 scripts/handoff_compare_slacks.py sdc_case $(HANDOFF_CASES)/slacks_committed.tsv \
	    $(HANDOFF_CASES)/slacks_broken.tsv $(HANDOFF_CASES)/logs/broken.log > $(HANDOFF_CASES)/sdc.log
	grep -q "FAIL sdc_case: .*dl_data" $(HANDOFF_CASES)/sdc.log
	python3 tests/cases/break_handoff_model.py $(HANDOFF_DIR)/acanthus_tlp_ss.lib $(HANDOFF_CASES)/broken_ss.lib
	python3 scripts/handoff_wrapper.py $(HANDOFF_CASES)/broken_ss.lib $(TOP) $(HANDOFF_CASES)/wrapper.v
	HANDOFF_CORNER=SLOW HANDOFF_VIEW=model HANDOFF_ABSTRACT=$(HANDOFF_DIR)/acanthus_tlp.lef \
	HANDOFF_MODEL=$(HANDOFF_CASES)/broken_ss.lib HANDOFF_WRAPPER=$(HANDOFF_CASES)/wrapper.v \
	HANDOFF_SDC=$(HANDOFF_DIR)/acanthus_tlp_func_ss.sdc HANDOFF_ARCS=$(HANDOFF_CASES)/arcs_model.tsv FLOW_THREADS=2 \
	    $(TIMER_RUN) scripts/handoff_model_timing.tcl > $(HANDOFF_CASES)/logs/model.log 2>&1 & model=$$!; \
	HANDOFF_CORNER=SLOW HANDOFF_VIEW=flat HANDOFF_NETLIST=$(HANDOFF_DIR)/acanthus_tlp.v \
	HANDOFF_SPEF=$(HANDOFF_DIR)/acanthus_tlp_ss.spef HANDOFF_SDC=$(HANDOFF_DIR)/acanthus_tlp_func_ss.sdc \
	HANDOFF_ARCS=$(HANDOFF_CASES)/arcs_flat.tsv FLOW_THREADS=2 \
	    $(TIMER_RUN) scripts/handoff_model_timing.tcl > $(HANDOFF_CASES)/logs/flat.log 2>&1; \
	wait $$model
	! python3 scripts/handoff_compare_model.py model_case $(HANDOFF_CASES)/arcs_flat.tsv $(HANDOFF_CASES)/arcs_model.tsv \
	    $(HANDOFF_CASES)/logs/flat.log $(HANDOFF_CASES)/logs/model.log > $(HANDOFF_CASES)/model.log
	grep -q "FAIL model_case: .*host_rd_data\[0\] max" $(HANDOFF_CASES)/model.log
	python3 tests/cases/break_handoff_abstract.py $(HANDOFF_DIR)/acanthus_tlp.lef $(HANDOFF_CASES)/broken.lef
	$(PYTHON_EXE) scripts/handoff_gds.py $(HANDOFF_DIR)/acanthus_tlp.gds $(TOP) $(HANDOFF_CASES)/gds.tsv \
	    $(HANDOFF_BLACK_BOXES) > $(HANDOFF_CASES)/logs/gds.log
	HANDOFF_ABSTRACT=$(HANDOFF_CASES)/broken.lef HANDOFF_PLACED=$(HANDOFF_CASES)/abstract_placed.tsv \
	    $(TIMER_RUN) scripts/handoff_abstract_place.tcl > $(HANDOFF_CASES)/logs/abstract.log 2>&1
	! python3 scripts/handoff_check_abstract.py $(HANDOFF_CASES)/abstract_placed.tsv $(HANDOFF_CASES)/logs/abstract.log \
	    $(HANDOFF_DIR)/acanthus_tlp.v $(HANDOFF_DEF_FILE) $(HANDOFF_CASES)/gds.tsv > $(HANDOFF_CASES)/abstract.log
	grep -q "FAIL pin_sides: 1 pins off their edge .*dl_data\[0\] on \['east'\]" $(HANDOFF_CASES)/abstract.log
	python3 tests/cases/break_handoff_netlist.py $(HANDOFF_DIR)/acanthus_tlp.v $(HANDOFF_CASES)/broken.v
	HANDOFF_CORNER=SLOW HANDOFF_NETLIST=$(HANDOFF_CASES)/broken.v HANDOFF_PORTS=$(HANDOFF_CASES)/ports.tsv \
	    $(TIMER_RUN) scripts/handoff_netlist_ports.tcl > $(HANDOFF_CASES)/logs/netlist.log 2>&1
	! python3 scripts/handoff_check_netlist.py netlist_case $(HANDOFF_CASES)/ports.tsv $(HANDOFF_CASES)/logs/netlist.log \
	    $(HANDOFF_DIR)/acanthus_tlp_ss.lib > $(HANDOFF_CASES)/netlist.log
	grep -q "FAIL netlist_case: .*scan_en missing from the netlist" $(HANDOFF_CASES)/netlist.log
	$(PYTHON_EXE) tests/cases/break_handoff_gds.py $(HANDOFF_DIR)/acanthus_tlp.gds $(HANDOFF_CASES)/broken.gds \
	    thermal_process_monitor
	! $(PYTHON_EXE) scripts/handoff_gds.py $(HANDOFF_CASES)/broken.gds $(TOP) $(HANDOFF_CASES)/broken_gds.tsv \
	    $(HANDOFF_BLACK_BOXES) > $(HANDOFF_CASES)/gds.log
	grep -q "FAIL gds: thermal_process_monitor holds shapes or cells" $(HANDOFF_CASES)/gds.log
	@echo "handoff-check-cases: every hand-off check failed on its broken view"

# =============================================================================
# Releases compared
# =============================================================================

# Two hand-off sets compared at the block boundary. The abstracts and the
# netlists' ports must be equal, and the timing models and stand-alone SDCs
# are listed where they differ.
# The earlier set is built from the commit of its release and named on the
# command line, for example COMPARE_OLD=<checkout of 69f0477>/build/handoff-1.1
COMPARE_OLD ?=
COMPARE_NEW ?= build/handoff
COMPARE_OUT ?= build/handoff-compare

.PHONY: handoff-compare handoff-compare-case
handoff-compare:
	@test -n "$(COMPARE_OLD)" || { echo "handoff-compare: name the earlier set with COMPARE_OLD"; exit 1; }
	@mkdir -p $(COMPARE_OUT)
	cd $(COMPARE_OLD) && sha256sum --check --quiet acanthus_tlp.sha256
	cd $(COMPARE_NEW) && sha256sum --check --quiet acanthus_tlp.sha256
	python3 scripts/handoff_compare_releases.py $(COMPARE_OLD) $(COMPARE_NEW) | tee $(COMPARE_OUT)/compare.rpt

# The later set with dl_data[0] drawn on the east edge of its abstract. The
# other views are linked, not copied, because the GDS and SPEFs are large.
handoff-compare-case:
	rm -rf $(COMPARE_OUT)/case
	mkdir -p $(COMPARE_OUT)/case/moved_pin
	for file in $(COMPARE_NEW)/*; do ln -s $$(realpath $$file) $(COMPARE_OUT)/case/moved_pin/; done
	rm $(COMPARE_OUT)/case/moved_pin/acanthus_tlp.lef
	python3 tests/cases/break_handoff_abstract.py $(COMPARE_NEW)/acanthus_tlp.lef \
	    $(COMPARE_OUT)/case/moved_pin/acanthus_tlp.lef
	! python3 scripts/handoff_compare_releases.py $(COMPARE_OLD) $(COMPARE_OUT)/case/moved_pin \
	    > $(COMPARE_OUT)/case/compare.log
	grep -q "FAIL abstract_pins: 1 pins differ, first dl_data\[0\] M4 " $(COMPARE_OUT)/case/compare.log
	@echo "handoff-compare-case: the comparison failed on the moved pin"
