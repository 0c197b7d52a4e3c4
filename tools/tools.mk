# -----------------------------------------------------------------------------
# tools.mk  Tool commands for the flow's make targets
# -----------------------------------------------------------------------------

SYNTH_TOOL   := gatesyn
PNR_TOOL     := laypnr
PICTURE_TOOL := QT_QPA_PLATFORM=offscreen openroad

# Synthesis reads tools/synth.tcl; placement stages run one Tcl script each
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl
PNR_RUN   = $(PNR_TOOL) -no_init -exit
PICTURE_RUN = $(PICTURE_TOOL) -no_init -exit

# The hand-off SDCs take their clock arrivals from the timer that sign-off
# uses, because the router reads the committed SDC's reference pin otherwise
TIMER_RUN = $(PICTURE_TOOL) -no_init -exit

# Equivalence and simulation checks
SIM_TOOL  := poppy
EQUIV_RUN  = tools/equiv.sh
SIM_RUN    = $(SIM_TOOL) sim -nospecify --threads 4 --build-threads 4

# Options of the router's own that the stage scripts take from a hook
PNR_HOOKS := tools/pnr_hooks.tcl
export PNR_HOOKS
