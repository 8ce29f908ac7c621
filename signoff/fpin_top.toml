# ---------------------------------------------------------------------------
# fpin_top.toml  Sign-off configuration of the top
# ---------------------------------------------------------------------------

include = "signoff/fpin_top.limits.toml"
design  = "design.json"
related_clocks = [["clk_core", "clk_axi"]]

[files]
synth = "build/fpin_top/synth/fpin_top.v"
def   = "build/fpin_top/final/fpin_top.def"
gds   = "build/fpin_top/final/fpin_top.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fpin_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fpin_top_shift.sdc"]

# The two ends of the window by which clk_axi's pin edge may lead or lag
# clk_core's, each with clk_axi's source latency moved by the whole window
[[mode]]
name = "func_axi_early"
sdc  = ["constraints/fpin_top_func.sdc"]
vars = { AXI_WINDOW_END = "early" }

[[mode]]
name = "func_axi_late"
sdc  = ["constraints/fpin_top_func.sdc"]
vars = { AXI_WINDOW_END = "late" }

# ---------------------------------------------------------------------------
# Port budgets beyond the specification's
# ---------------------------------------------------------------------------
# Scan ports carry no data in functional mode, where they keep the ELS
# edge's budget for their hold checks.

[[timing.port]]
name      = "scan_*"
modes     = ["func", "func_axi_early", "func_axi_late"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]

# The two ends of clk_axi's window keep the specification's functional
# periods and port budgets
[[timing.clock]]
name           = "clk_core"
modes          = ["func_axi_early", "func_axi_late"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "clk_axi"
modes          = ["func_axi_early", "func_axi_late"]
period_ns      = 2.352
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name      = "ll_*"
modes     = ["func_axi_early", "func_axi_late"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "els_*"
modes     = ["func_axi_early", "func_axi_late"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name      = "axi_*"
modes     = ["func_axi_early", "func_axi_late"]
input_ns  = [0.0, 1.100]
output_ns = [0.0, 1.100]
load_ff   = 10.0

# ---------------------------------------------------------------------------
# Benches
# ---------------------------------------------------------------------------

# AXI accesses and events at the edges where the core reset ends, and the
# enable write that returns a partition's credit at a period end
[[extra_bench]]
top      = "fpin_top_ports_tb"
files    = ["tests/fpin_top_ports_tb.sv"]
plusargs = ["+test=axi_reset", "+test=reset_edge", "+test=congestion_credit"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fpin_macro_log_pkg.sv", "tb/macros/fakeregfile_128x64.sv"]

# Partition views from its own sign-off build, written from the routed
# partition. The partition's run of the same grade gives its power and level.
[[macro]]
name = "fpin_part"
report = "build/signoff/fpin_part/report.json"
lef  = "build/fpin_part/final/fpin_part.lef"
gds  = "build/fpin_part/final/fpin_part.gds"
lib  = { slow = "build/fpin_part/final/fpin_part_slow.lib", fast = "build/fpin_part/final/fpin_part_fast.lib", typical = "build/fpin_part/final/fpin_part_typical.lib" }

# ---------------------------------------------------------------------------
# Resets and scan
# ---------------------------------------------------------------------------

# In shift too, where scan_en is free, the reset pins reach their
# synchronizers' first stages
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_axi_n"]
modes  = ["func", "func_axi_early", "func_axi_late", "shift"]
reason = "outside pins, each synchronized by two flops on its own clock"

# In functional mode scan_en holds every scan flop on its D input, so the
# partitions' scan inputs reach no register there
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_part*.scan_in"]
modes  = ["func", "func_axi_early", "func_axi_late"]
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
