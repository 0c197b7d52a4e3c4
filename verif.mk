# -----------------------------------------------------------------------------
# verif.mk  Equivalence, scan shift and reset checks
# -----------------------------------------------------------------------------

VERIF_DIR   ?= build/verif
VERIF_DB    ?= $(FLOW_DIR)/6_dplace.odb
NETLIST_DIR := $(VERIF_DIR)/netlist
VERIF_CASES := $(VERIF_DIR)/cases

SCAN_NETLIST  := $(NETLIST_DIR)/$(TOP)_scan.v
EQUIV_NETLIST := $(NETLIST_DIR)/$(TOP)_equiv.v
EQUIV_HINTS   ?= $(FLOW_DIR)/stages
SCAN_CHAINS   ?= $(FLOW_DIR)/scan_chains.txt

CELL_MODELS := $(VERIF_DIR)/sim/cells.v
SIM_MODELS  := $(CELL_MODELS) models/fakeregfile_64x64.v models/fakeregfile_128x64.v \
               models/thermal_process_monitor.v
SIM_LIBRARY  = $(addprefix -v ,$(SIM_MODELS))

.PHONY: verif verif-cases equiv equiv-case scan-sim scan-sim-case xcheck xcheck-placed xcheck-case

verif:       equiv scan-sim xcheck
verif-cases: equiv-case scan-sim-case xcheck-case

# =============================================================================
# Netlists and models
# =============================================================================

# The placed design as written, and a copy without scan outputs
$(SCAN_NETLIST) $(EQUIV_NETLIST) &: $(VERIF_DB) tools/verif_netlists.tcl
	@mkdir -p $(NETLIST_DIR)
	NETLIST_DB=$(VERIF_DB) NETLIST_SCAN=$(SCAN_NETLIST) NETLIST_EQUIV=$(EQUIV_NETLIST) \
	    $(PNR_RUN) tools/verif_netlists.tcl 2>&1 | tee $(NETLIST_DIR)/write.log

$(CELL_MODELS): tests/cell_models.py
	@mkdir -p $(@D)
	python3 tests/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $@

# =============================================================================
# Equivalence
# =============================================================================

equiv: $(EQUIV_NETLIST) $(FLOW_DIR)/1_synth.v
	$(EQUIV_RUN) $(VERIF_DIR)/equiv $(EQUIV_NETLIST) $(EQUIV_HINTS)

equiv-case: $(EQUIV_NETLIST) $(FLOW_DIR)/1_synth.v
	@mkdir -p $(VERIF_CASES)
	python3 tests/cases/swap_gate.py $(EQUIV_NETLIST) $(VERIF_CASES)/swapped_gate.v
	status=0; $(EQUIV_RUN) $(VERIF_CASES)/equiv $(VERIF_CASES)/swapped_gate.v $(EQUIV_HINTS) || status=$$?; \
	    if [ $$status -ne 1 ]; then echo "equiv-case: exit $$status where 1 (not equivalent) was due"; exit 1; fi
	grep -q "Verdict: NOT-EQUIVALENT" $(VERIF_CASES)/equiv/run.log
	@echo "equiv-case: the equivalence check failed on the swapped gate"

# =============================================================================
# Scan shift
# =============================================================================

SCAN_DIR := $(VERIF_DIR)/scan

scan-sim: $(SCAN_NETLIST) $(CELL_MODELS)
	@mkdir -p $(SCAN_DIR)
	python3 tests/scan_chains.py $(SCAN_CHAINS) $(SCAN_NETLIST) $(SCAN_DIR)/chains.svh
	$(SIM_RUN) --top scan_shift_tb -I $(SCAN_DIR) tests/scan_shift_tb.sv $(SCAN_NETLIST) $(SIM_LIBRARY) \
	    2>&1 | tee $(SCAN_DIR)/scan_sim.log
	grep -q "^scan-sim: 16 of 16 chains pass" $(SCAN_DIR)/scan_sim.log

scan-sim-case: $(SCAN_NETLIST) $(CELL_MODELS)
	@mkdir -p $(VERIF_CASES)/scan
	python3 tests/cases/break_chain.py $(SCAN_CHAINS) $(SCAN_NETLIST) $(VERIF_CASES)/broken_chain.v
	python3 tests/scan_chains.py $(SCAN_CHAINS) $(SCAN_NETLIST) $(VERIF_CASES)/scan/chains.svh
	! $(SIM_RUN) --top scan_shift_tb -I $(VERIF_CASES)/scan tests/scan_shift_tb.sv $(VERIF_CASES)/broken_chain.v \
	    $(SIM_LIBRARY) > $(VERIF_CASES)/scan_sim.log 2>&1
	grep -q "^chain 7: .* bits wrong" $(VERIF_CASES)/scan_sim.log
	grep -q "scan-sim: 1 of 16 chains fail" $(VERIF_CASES)/scan_sim.log
	@echo "scan-sim-case: the shift failed on chain 7 alone"

# =============================================================================
# Reset from an unknown start
# =============================================================================

XCHECK_DIR  := $(VERIF_DIR)/xcheck
XCHECK_PASS := ^xcheck: 9 control outputs known

xcheck: $(FLOW_DIR)/1_synth.v $(CELL_MODELS)
	@mkdir -p $(XCHECK_DIR)
	$(SIM_RUN) --top reset_x_tb -D ACANTHUS_LANES=$(LANES) tests/reset_x_tb.sv $(RTL_FILES) $(SIM_LIBRARY) \
	    2>&1 | tee $(XCHECK_DIR)/rtl.log
	grep -q "$(XCHECK_PASS)" $(XCHECK_DIR)/rtl.log
	$(SIM_RUN) --top reset_x_tb tests/reset_x_tb.sv $(FLOW_DIR)/1_synth.v $(SIM_LIBRARY) \
	    2>&1 | tee $(XCHECK_DIR)/synth.log
	grep -q "$(XCHECK_PASS)" $(XCHECK_DIR)/synth.log

# The placed netlist drives scan_out from the chains in functional mode too
xcheck-placed: $(SCAN_NETLIST) $(CELL_MODELS)
	@mkdir -p $(XCHECK_DIR)
	$(SIM_RUN) --top reset_x_tb tests/reset_x_tb.sv $(SCAN_NETLIST) $(SIM_LIBRARY) 2>&1 | tee $(XCHECK_DIR)/placed.log
	grep -q "$(XCHECK_PASS)" $(XCHECK_DIR)/placed.log

xcheck-case: $(CELL_MODELS)
	@mkdir -p $(VERIF_CASES)
	python3 tests/cases/drop_reset.py rtl/control_registers.sv $(VERIF_CASES)/control_registers.sv
	! $(SIM_RUN) --top reset_x_tb -D ACANTHUS_LANES=$(LANES) tests/reset_x_tb.sv \
	    $(patsubst rtl/control_registers.sv,$(VERIF_CASES)/control_registers.sv,$(RTL_FILES)) $(SIM_LIBRARY) \
	    > $(VERIF_CASES)/xcheck.log 2>&1
	grep -q "^cfg_cmd_ready: unknown" $(VERIF_CASES)/xcheck.log
	@echo "xcheck-case: the reset check failed on the missing reset"

# =============================================================================
# Testbench at the other lane counts
# =============================================================================

# The bench runs unchanged at three and four lanes, built with the lane define,
# at the period of the design description. Runs known to fail are listed with
# their reason in tests/bench_lanes.misses.
.PHONY: bench-lanes bench-lanes-case

bench-lanes:
	SIM_RUN="$(SIM_RUN)" tests/bench_lanes.sh $(VERIF_DIR)/lanes tests/bench_lanes.misses 3 4

# Without the miss list the three-lane runs must fail, and a listed run that
# passes must fail too
CLK_PERIOD_NS = $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
bench-lanes-case:
	@mkdir -p $(VERIF_CASES)
	: > $(VERIF_CASES)/no_misses.txt
	! SIM_RUN="$(SIM_RUN)" tests/bench_lanes.sh $(VERIF_CASES)/lanes $(VERIF_CASES)/no_misses.txt 3 \
	    > $(VERIF_CASES)/bench_lanes.log 2>&1
	grep -q "^FAIL 3 lanes +test=config" $(VERIF_CASES)/bench_lanes.log
	echo "4 $(CLK_PERIOD_NS) +test=config  # a run that passes" > $(VERIF_CASES)/wrong_misses.txt
	! SIM_RUN="$(SIM_RUN)" tests/bench_lanes.sh $(VERIF_CASES)/lanes $(VERIF_CASES)/wrong_misses.txt 4 \
	    > $(VERIF_CASES)/bench_lanes_wrong.log 2>&1
	grep -q "^FAIL 4 lanes +test=config at .*listed as a miss" $(VERIF_CASES)/bench_lanes_wrong.log
	@echo "bench-lanes-case: the lane bench failed without its miss list and on a listed run that passes"
