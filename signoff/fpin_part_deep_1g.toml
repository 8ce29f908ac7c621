# ---------------------------------------------------------------------------
# fpin_part_deep_1g.toml  Partition sign-off, deep outline, 1 GHz grade
# ---------------------------------------------------------------------------

include = "signoff/fpin_part_deep_1g.limits.toml"
design  = "designs/fpin_part_1g.json"

[files]
synth = "build/fpin_part/synth/fpin_part.v"
def   = "build/fpin_part_deep/final/fpin_part.def"
gds   = "build/fpin_part_deep/final/fpin_part.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fpin_part_func_1g.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fpin_part_shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# The top's 470 ps at its ll_ pins plus its south port buffer leave 500 ps
# outside the partition. At FF the buffer and its wire give 12.1 ps, which
# the derates on the top's part of the clock path take up across both levels.
# The corridor buses are registered at both ends, so the top's flop, wire and
# repeaters take 600 ps outside the north pins.

[[timing.port]]
name      = "ll_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "csr_*"
modes     = ["func"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "ntf_*"
modes     = ["func"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.600]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# ---------------------------------------------------------------------------
# Benches
# ---------------------------------------------------------------------------

# Peer congestion counts past 16 hits and up to saturation in one period,
# which the locked bench never reaches on one port
[[extra_bench]]
top      = "fpin_part_peer_tb"
files    = ["tests/fpin_part_peer_tb.sv"]
plusargs = ["+test=threshold", "+test=saturate"]

# Notification credit at a period end, and events at the edges where the
# partition's reset ends
[[extra_bench]]
top      = "fpin_part_ports_tb"
files    = ["tests/fpin_part_ports_tb.sv"]
plusargs = ["+test=congestion_credit", "+test=peer_credit", "+test=reset_edge"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# The kit's model of this register file has other pin names than its views
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fpin_macro_log_pkg.sv", "tb/macros/fakeregfile_128x64.sv"]

# The bench drives the partition through the top, whose memories these are
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and chains stitched after placement"
