# -----------------------------------------------------------------------------
# acanthus_tlp.toml  Sign-off configuration of the block
# -----------------------------------------------------------------------------

include = ["signoff/acanthus_tlp.limits.toml", "signoff/acanthus_tlp.power.toml"]
design  = "design.json"

# =============================================================================
# Files
# =============================================================================

[files]
synth = "build/flow/1_synth.v"
def   = "build/backend/11_final.def"
gds   = "build/backend/11_final.gds"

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

# The register files' power is the specification's estimate alone (power.macro_mw),
# so their views are run-time copies of the kit's without its placeholder energy
[[macro]]
name  = "fakeregfile_64x64"
lib   = { typical = "build/kit/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
lib   = { typical = "build/kit/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name  = "thermal_process_monitor"
lef   = "views/thermal_process_monitor.lef"
lib   = { slow = "views/thermal_process_monitor_ss.lib", typical = "views/thermal_process_monitor_tt.lib", fast = "views/thermal_process_monitor_ff.lib" }
model = ["models/thermal_process_monitor.v"]

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan, stitched after global placement and stitched again by clock leaf after the clock tree"

[[allow]]
what   = "latch"
names  = ["scan_lockup_15"]
reason = "lockup latch between the core part of scan chain 15 and the monitor-domain flops at its end"

# =============================================================================
# Crossings
# =============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "mon_rst_n"]
modes  = ["func"]
reason = "outside pins, asserted asynchronously and released through the two reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_monitor_interface.trim_request", "u_monitor_interface.trim_acknowledge", "u_monitor_interface.code_request", "u_monitor_interface.code_acknowledge"]
reason = "four-phase handshake levels of the trim and code transfers, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mon_reset_sync.stable"]
reason = "monitor domain reset level, synchronized into the core so that it resends trim and enable after a monitor reset"

[[crossing]]
scheme = "qualified"
from   = ["u_monitor_interface.trim_held", "u_monitor_interface.enable_held", "u_monitor_interface.code_held"]
reason = "held words, captured only while the synchronized request of their handshake is high and stable"

# =============================================================================
# Budgets of the 1.1 GHz grade
# =============================================================================

# Derived from release 1.3 (plan Section 13.4): cell area with the spares in,
# and total power with the register files at 2.2 and 3.3 mW
[[goal]]
figure = "cell_area_um2"
max    = 9650.0

[[goal]]
figure = "power_mw"
max    = 87.6
