# ---------------------------------------------------------------------------
# fpin_top_deep_eco2.toml  Deep top after ECO 2, escalation, 850 MHz grade
# ---------------------------------------------------------------------------

include = "signoff/fpin_top_deep.limits.toml"
name    = "fpin_top_deep_eco2"
design  = "build/eco/escalation/src/design.json"
related_clocks = [["clk_core", "clk_axi"]]

# The patched RTL's synthesis, and the base deep top's routed layout with
# the logic patch placed and routed on it
[files]
synth = "build/eco/escalation/synth/fpin_top.v"
def   = "build/eco/escalation/final/fpin_top.def"
gds   = "build/eco/escalation/final/fpin_top.gds"

# ---------------------------------------------------------------------------
# Base held
# ---------------------------------------------------------------------------
# Every cell of the base stays where it is but the removed ones, which fed
# only the old pacing decision. New cells sit on filler and decap sites,
# and the touched and new nets are routed on M2 to M7 with every other net
# held, so the supply layers M8 and M9 and the cuts V7 to V9 keep the
# base's shapes.
[frozen]
start  = "build/fpin_top_deep/final/fpin_top.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "M9", "V7", "V8", "V9"]
reason = "an all-layer fix placed on free sites of the release 1.6 deep top; the patch's wiring uses M1 to M7 and V1 to V6, untouched wiring, the M8 and M9 grid and the clock tree stay as drawn"
# The 35 cells of the edit list's remove lines, which read only the pacing
# decision that the patch replaced; no register is added
except = [
  "_12228_", "_12261_", "_12264_", "_12326_", "_12353_", "_12356_",
  "_12415_", "_12444_", "_12446_", "_12506_", "_12536_", "_12538_",
  "_12259_", "_12263_", "_12351_", "_12352_", "_12355_", "_12414_",
  "_12442_", "_12445_", "_12533_", "_12534_", "_12535_", "_12537_",
  "_12227_", "_12257_", "_12262_", "_12350_", "_12354_", "_12505_",
  "_12532_", "rebuffer6326", "_12325_", "rebuffer6325", "_12258_"
]

# ---------------------------------------------------------------------------
# Goals of the change
# ---------------------------------------------------------------------------
# The locked placed-cell goal of 14,500 leaves 308 cells over the base's
# 14,192, so the net growth is held below it with the repairs counted in.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 400

[[goal]]
figure = "cells_removed"
max    = 200

[[goal]]
figure = "cells_resized"
max    = 40

[[goal]]
figure = "cell_growth"
value  = "cells_added - cells_removed"
max    = 300

# The 231 nets that the rerouted-net check lists: the edit list's nets and
# its tap buffers' nets, the nets that removed cells left, and no named
# neighbour
[[goal]]
figure = "nets_rerouted"
max    = 231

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
model = ["build/eco/escalation/src/tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["build/eco/escalation/src/tb/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["build/eco/escalation/src/tb/macros/fpin_macro_log_pkg.sv", "build/eco/escalation/src/tb/macros/fakeregfile_128x64.sv"]

# Partition views from its own sign-off build, written from the routed
# partition. The partition's run of the same grade gives its power and level.
[[macro]]
name = "fpin_part"
report = "build/signoff/fpin_part_deep/report.json"
lef  = "build/fpin_part_deep/final/fpin_part.lef"
gds  = "build/fpin_part_deep/final/fpin_part.gds"
lib  = { slow = "build/fpin_part_deep/final/fpin_part_slow.lib", fast = "build/fpin_part_deep/final/fpin_part_fast.lib", typical = "build/fpin_part_deep/final/fpin_part_typical.lib" }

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
