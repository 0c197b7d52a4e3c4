# -----------------------------------------------------------------------------
# acanthus_tlp_eco_be_order.toml  Sign-off of release 1.3 on the 1.2 layout
# -----------------------------------------------------------------------------

include = ["signoff/acanthus_tlp.limits.toml", "signoff/acanthus_tlp.power.toml", "signoff/acanthus_tlp_eco_be_order.frozen.toml"]
name    = "acanthus_tlp_eco_be_order"
design  = "build/eco/be_order/design.json"

# =============================================================================
# Files
# =============================================================================

[files]
synth = "build/eco/be_order/1_synth.v"
def   = "build/eco/be_order/11_final.def"
gds   = "build/eco/be_order/11_final.gds"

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
# Change against release 1.2
# =============================================================================

# A metal-only change: every cell of the 1.2 layout stays, spares included
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The nets whose pins the change alters (275 in the final layout of run E5:
# the spares' inputs and outputs, their tie nets, the 21 rewired pins, the
# spare flop's clock, scan and enable nets, and the test_mode buffers), and
# the neighbours that the detailed router moves to make room (50). The bound
# is the 325 of run E5 and a quarter more.
[[goal]]
figure = "nets_rerouted"
max    = 400
