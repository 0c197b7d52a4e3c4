# -----------------------------------------------------------------------------
# pnr_hooks.tcl  laypnr options for the flow's repair steps
# -----------------------------------------------------------------------------

# Hold repair pads only the ends that miss the margin. By default laypnr also
# pads ends that meet it narrowly, which put hold cells on flop D pins with
# 19 ps of hold slack once the scan hops no longer needed them.
set ::hold_repair_options {-hold_missed_only}
