# -----------------------------------------------------------------------------
# tools.mk  Tool commands for the flow's make targets
# -----------------------------------------------------------------------------

SYNTH_TOOL   := gatesyn
PNR_TOOL     := laypnr
PICTURE_TOOL := QT_QPA_PLATFORM=offscreen openroad

# Synthesis reads tools/synth.tcl; placement stages run one Tcl script each
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl
SPARE_MAP_RUN = $(SYNTH_TOOL) tools/spare_map.tcl
PNR_RUN   = $(PNR_TOOL) -no_init -exit
PICTURE_RUN = $(PICTURE_TOOL) -no_init -exit

# The hand-off SDCs take their clock arrivals from the timer that sign-off
# uses, because the router reads the committed SDC's reference pin otherwise
TIMER_RUN = $(PICTURE_TOOL) -no_init -exit

# Equivalence and simulation checks
SIM_TOOL  := poppy
EQUIV_RUN  = tools/equiv.sh
EQUIV_ECO_HINTS = python3 tools/eco_hints.py
EQUIV_CASE_RUN = tools/equiv_case.sh
SIM_RUN    = $(SIM_TOOL) sim -nospecify --threads 4 --build-threads 4

# Options of the router's own that the stage scripts take from a hook
PNR_HOOKS := tools/pnr_hooks.tcl
export PNR_HOOKS
