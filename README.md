# Bakerite-FPIN

Bakerite-FPIN is the fabric performance impact notification engine of a
64-port 64GFC Fibre Channel switch. It bins frame transit, exchange
completion and credit-zero latency into per-port histograms, counts link
errors and credit stalls, and sends FPIN link integrity, congestion and peer
congestion descriptors to the ELS transmit path, paced per device. It is built
on ASAP7 at 850 MHz as four hardened partitions (`fpin_part`) under a top
(`fpin_top`), with 40 SRAM macros.

![fpin_top routed](doc/img/fpin_top_routed.png)

The routed top of 600 x 109 um: the four partitions as abstracts, with the
record and pacing memories and the top logic in the center (run 17, drawn by
`flow/picture.tcl`).

## Targets and results

**Both levels are signed off.** The machine's `signoff` command gave SIGNOFF
PASS for `fpin_part` (run 22) and then for `fpin_top` (run 23), and the
project's own checks (`make checks`) pass on the same layouts.

The following table gives the targets against the measured results, each
with the run in `runs/` that measured it. Sign-off figures are from
runs 22 and 23, made on commit `dcc8aca` with the layouts that a clean clone
rebuilt with the same DEF and netlists.

| Target | Limit | fpin_part | fpin_top | Run |
|---|---|---|---|---|
| `clk_core` setup slack at SS, extracted, both modes | >= 0 at 850 MHz | +59.5 ps | +139.9 ps | 22, 23 |
| Hold slack at FF, extracted, both modes | >= 0 | +12.8 ps | +8.4 ps | 22, 23 |
| Flat setup at SS and hold at FF across the hierarchy, both modes | >= 0 | | +59.2 ps, +8.4 ps | own check |
| Updates per cycle per partition (bench) | at least 4.00 | 4.00 | 4.00 | 22, 23 |
| Sample-to-write latency (bench) | at most 7 cycles | 4 | 4 | 22, 23 |
| Histogram register map | unchanged | `regmap` run passes | | 22, 23 |
| Static IR drop | 1% + 2% = 3% per rail | 0.38% | 0.77%, 1.15% with the partition's on the worse rail | 22, 23, own check |
| SLVT share of cells | at most 35% | 1.8% | 1.7% (whole block) | own check |
| Channels between partitions | at most 12 um | | 8.0 to 9.2 um | own check |
| Router and DRC violations | 0 | 0 | 0 | 22, 23 |
| Clock slew at registers, TT | at most 60 ps | 42.7 ps | 43.5 ps | 22, 23 |
| Cells, first synthesis | 25,000 and 16,000 planned | 28,943 | 8,805 | 01, 04 |
| Cells, placed before the tree | | 30,859 | 13,334 | 07, 08 |
| Cells, routed | 116,000 in all planned | 32,234 | 16,394 | 22, 23 |
| Cells in all levels | | | 124,490 counted by sign-off | 23 |
| `EVENT_QUEUE_DEPTH` | 2 to 6, nearest the planned size | 2 | | 01 |
| Outline | about 5.5:1 | 108 x 95 um | 600 x 109.35 um (5.5:1) | 02, 08 |
| Utilization at placement | die 52%, partition near 60%, top's own near 40% | 69.6% | 38.9% own, 56.2% die | 07, 08 |
| Corridor overflow, global route | 0 | | 4 tracks at P1's north-east corner, cleared by detailed route | 08, 17 |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 and 20 | 28 and 17 | 22, 23 |
| Coverage of lines and branches | 90% | passes | passes | 23 |

The placed partition is 16% above its planned size at the smallest queue
depth. The partition's and top's memories have typical-only views, derated by
10%, so figures that rest on them are estimates.

## Status

Closed:
- Interface and design specifications, review table and integration notes
  (`doc/`). The RTL is frozen at `d2b915b`.
- The RTL of both levels at full size, and the bench's twelve runs with
  coverage and mutants.
- Synthesis, floorplan, power grid, scan, placement, clock trees, routing and
  GDS of both levels, built by `make` from a clean checkout.
- The project's own checks (`make checks`): scan shift through all 20 chains,
  four-state reset simulation, flat timing, port skew, SLVT share, channels
  and the IR sum of both levels.

Open, none of which a sign-off check fails:
- The partition is 16% above its planned size at the smallest queue depth,
  and all levels come to 124,490 cells against about 116,000 planned. The
  link error counters and the congestion monitor are the largest units.
- The top's global route left 4 tracks of overflow, which detailed routing
  cleared without a violation.
- The top's hold is +8.4 ps at FF, and partitions 2 and 3 sit 57.2 ps from
  the mean clock arrival at the port registers against 58.8 ps allowed.
- Synthesis chose RVT for most cells where timing allowed, although LVT is
  read first.
- Mutant survivors: round-robin pointers whose order the specification
  leaves free, clock-gate enables stuck at one, a 16-bit counter's
  saturation after 64,512 events and a forward register's reset value.

## Use

The project needs the machine's `signoff` command (the sign-off of every
level), OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator and KLayout, and
the synthesis, layout, simulation and equivalence programs listed in
[tools/README.rst](tools/README.rst), which also says which program runs
each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: function, coverage and mutants of the bench, the partition through placement with its equivalence and floorplan checks, and the early constraint checks of both levels |
| `make` | both levels from RTL to GDS with the partition's views |
| `make signoff` | `make`, then the whole sign-off of the partition and the top and the project's own checks |
| `make checks` | the project's own checks on the built layouts |

`build/` must be a link to a folder outside the checkout, for example
`ln -s /var/cache/fpin/build build`. A stage is redone when the content of
its inputs changes.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/`, `model/` | self-checking testbench and its reference model, reset and scan benches |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, clock tree and layout scripts by level |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, limits and the pending list |
| `doc/` | specifications, review and integration notes |
| `runs/` | the runs table and a record of each run that decided something |
| `tests/cases/` | inputs that the project's checks were seen to fail on |
