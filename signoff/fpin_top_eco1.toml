# ---------------------------------------------------------------------------
# fpin_top_eco1.toml  Sign-off of the top after ECO 1, severity codes
# ---------------------------------------------------------------------------

include = "signoff/fpin_top.limits.toml"
name    = "fpin_top_eco1"
design  = "build/eco/severity/src/design.json"
related_clocks = [["clk_core", "clk_axi"]]

# The patched RTL's synthesis, and the base top's routed layout edited in
# metal only
[files]
synth = "build/eco/severity/synth/fpin_top.v"
def   = "build/eco/severity/final/fpin_top.def"
gds   = "build/eco/severity/final/fpin_top.gds"

# ---------------------------------------------------------------------------
# Base layers and masks held
# ---------------------------------------------------------------------------
# The fix moves four pins between existing nets. The held wiring of the
# touched nets loses its stubs to the pins that left, and the new branches
# are routed on M2 to M4 with vias down to the cells' M1 pins, so M1 to M4
# and V1 to V3 may change. Every other routing and cut layer is held.
[frozen]
start  = "build/fpin_top/final/fpin_top.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "a metal-only fix on the release 1.3 base layers; the touched nets' wiring above M4, the grid and the clock tree stay as drawn"

# Metal only: no cell added, removed, resized or moved, and no net rerouted
# but the seven that the edit list names
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 7

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fpin_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fpin_top_shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets beyond the specification's
# ---------------------------------------------------------------------------
# Scan ports carry no data in functional mode, where they keep the ELS
# edge's budget for their hold checks.

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["build/eco/severity/src/tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["build/eco/severity/src/tb/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["build/eco/severity/src/tb/macros/fpin_macro_log_pkg.sv", "build/eco/severity/src/tb/macros/fakeregfile_128x64.sv"]

# Partition views from its own sign-off build, written from the routed partition
[[macro]]
name = "fpin_part"
lef  = "build/fpin_part/final/fpin_part.lef"
gds  = "build/fpin_part/final/fpin_part.gds"
lib  = { slow = "build/fpin_part/final/fpin_part_slow.lib", fast = "build/fpin_part/final/fpin_part_fast.lib", typical = "build/fpin_part/final/fpin_part_typical.lib" }

# ---------------------------------------------------------------------------
# Resets and scan
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_axi_n"]
modes  = ["func"]
reason = "outside pins, each synchronized by two flops on its own clock"

# In functional mode scan_en holds every scan flop on its D input, so the
# partitions' scan inputs reach no register there
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_part*.scan_in"]
modes  = ["func"]
reason = "scan_in is false for setup in functional mode, and scan_en low keeps it out of every register"

# AXI4-Lite responses are OKAY (0) or SLVERR (2), so their low bit never rises
[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY and SLVERR, whose codes share a zero low bit"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and chains stitched after placement"
