# -----------------------------------------------------------------------------
# acanthus_tlp.toml  Sign-off configuration of the block
# -----------------------------------------------------------------------------

include = "signoff/acanthus_tlp.limits.toml"
design  = "design.json"

# =============================================================================
# Files
# =============================================================================

[files]
synth = "build/flow/1_synth.v"
def   = "build/flow/6_dplace.def"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/acanthus_tlp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/acanthus_tlp_shift.sdc"]

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name  = "thermal_process_monitor"
lef   = "views/thermal_process_monitor.lef"
lib   = { slow = "views/thermal_process_monitor_ss.lib", typical = "views/thermal_process_monitor_tt.lib", fast = "views/thermal_process_monitor_ff.lib" }
model = ["models/thermal_process_monitor.v"]
