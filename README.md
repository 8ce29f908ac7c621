# Bakerite-FPIN

Bakerite-FPIN is the fabric performance impact notification engine of a
64-port 64GFC Fibre Channel switch. It bins frame transit, exchange
completion and credit-zero latency into per-port histograms, counts link
errors and credit stalls, and sends FPIN link integrity, congestion and peer
congestion descriptors to the ELS transmit path, paced per device. It is built
on ASAP7 at 850 MHz as four hardened partitions (`fpin_part`) under a top
(`fpin_top`), with 40 SRAM macros.

![fpin_top routed](doc/img/fpin_top_routed.png)

The routed top of 600 x 109.35 um: the four partitions as abstracts, with the
record and pacing memories and the top logic in the center (runs 60 and 61,
drawn by `flow/picture.tcl`).

## Status

**Main is between releases.** It holds the work of release 1.3 (spare cell
clusters and decap in the base layers of both levels, `runs/24_spares_decap.rst`),
which is not yet signed off as a release. The figures below are those of
release 1.2, commit `0ccd7dd`, which is signed off: one `make signoff` from a
fresh clone of that commit, with `build/` on an empty folder, gave SIGNOFF
PASS for `fpin_part` (run 60) and then for `fpin_top` (run 61), and every
one of the project's own checks passed in the same run
(`runs/23_release_1_2_signoff.rst`, `doc/release_1.2.rst`). Release 1.1 is
commit `9274686`, release 1.0 is commit `1a5f68b`.

## Targets and results

The following table gives the targets against the figures of runs 60 and 61
(`make signoff` at `0ccd7dd`). "Own check" marks a figure of `make checks` in
the same run.

| Target | Limit | fpin_part | fpin_top |
|---|---|---|---|
| `clk_core` setup slack at SS, extracted, both modes | >= 0 at 850 MHz | +30.4 ps | +100.1 ps |
| Hold slack at FF, extracted, both modes | at least 3 ps | +7.3 ps | +5.5 ps |
| Flat timing across both levels, func, SS setup and FF hold (own check) | >= 0, hold at least 3 ps | | +30.3 ps, +4.7 ps |
| Placed cells | at most 31,300 and 14,500 | 31,042 (1.1: 32,365) | 13,462 (1.1: 16,710) |
| Cell area | at most 4,630 and 2,540 um^2 | 4,589.4 um^2 (1.1: 4,700.7) | 2,379.9 um^2 (1.1: 2,683.0) |
| Updates per cycle per partition (bench) | at least 4.00 | 4.00 | 4.00 |
| Sample-to-write latency (bench) | at most 7 cycles | 4 | 4 |
| Full-load wait, lanes 0 and 1, lanes 2 and 3 (bench) | 19 and 35 cycles | 19, 35 | 19, 35 |
| Histogram register map | unchanged | `regmap` run passes | `regmap` run passes |
| Workload power at TT | at most 19.8 and 96.0 mW | 19.08 mW | 87.23 mW with the partitions |
| Static IR drop, worst rail | 1% + 2% = 3% | 0.39% | 0.61%; 1.00% with the partition's (own check) |
| SLVT share of cells | at most 35% | 1.7% | 1.8% of all 137,630 placed cells (own check) |
| Clock slew at register pins, TT | at most 60 ps | 39.4 ps | 43.1 ps |
| Clock-path slew at every tree pin, all corners and modes (own check) | at most 75 ps | 58.6 ps | 65.5 ps |
| Port skew at port registers | at most 58.8 ps | 10.3 ps | 16.3 ps; 46.6 ps SS, 8.8 ps FF across levels (own check) |
| Channels between partitions (own check) | at most 12 um | | 8.0 to 9.2 um |
| Global route overflow | 0 | 0 | 1 track on M2 at one gcell, which detailed routing clears |
| Router and DRC violations | 0 | 0 | 0 |
| Die area (outline frozen with the RTL) | at most 10,300 and 65,700 um^2 | 10,269 um^2 | 65,633 um^2, 5.5:1 |
| Logic cells (sign-off's count) | 25,000 and 16,000 planned, about 116,000 in all | 28,694 | 8,815; 123,591 in all levels |
| `EVENT_QUEUE_DEPTH` | 2 to 6, nearest the planned size | 2 | |
| Mutants caught, all and control | 85% of 30 and 70% of 20 | 29 and 20 | 29 and 20 |
| Coverage of lines and branches | 90% | 100%, 100% | 99.5%, 99.4% |
| Clock gates still while idle (own check) | every gate | | all 1,170 gates of both levels, counted at their outputs |
| Hand-off SDC against the project's constraints, one session, every corner and mode (own check) | within 1 ps | | 0.00 ps |

The memories have typical-only views, derated by 10%, so figures that rest on
them (power, IR drop and the memory paths) are estimates.

## Open items

None of these fails a sign-off check or an own check.
- Size: the logic is 7% over the planned 116,000 cells at the smallest queue
  depth (123,591), and the placed layouts hold 137,630 cells. The
  specification's section 6 gives the measured count of each unit and why
  the plan was low.
- Two mutants survive, as in 1.0: a lane clock-gate enable stuck at one (top
  19), which changes no output and which `make check-clock-gating` catches,
  and a lane arbiter's first pointer after reset (partition 28), which
  changes only an order that the specification leaves free
  (`runs/13_top_mutants.rst`).
- Margins: the partition's setup slack at SS is +30.4 ps (1.1: +37.1 ps), on
  the measurement period counter's compare, the top's +100.1 ps (1.1:
  +142.9 ps), and hold across both levels +4.7 ps at FF. With the trees
  balanced at FF the partitions' registers lead the top's mean by up to
  46.6 ps at SS, of 58.8 ps allowed.
- The top's global route leaves one track of overflow at one gcell, which
  detailed routing clears with no violation.
- The placement's repair sees ideal clocks and still puts 105 hold buffers on
  the top's memory inputs, and the partition's clock tree (about 205 ps at
  SS) was not made shallower (`runs/22_hold_area_recovery.rst`).
- The router's extraction reads the partitions' clock pins about 6 ps earlier
  at FF than sign-off's, which the top's post-route hold margin covers
  (`tools/README.rst`).
- The memories are empty cells in the GDS, and fill is filler cells only,
  with no decap or metal fill (`doc/integration.rst`, section 2.3).
- Sign-off's timer reports output port slacks up to 46 ps higher than the
  router's timer on the same constraints and layout, which the hand-off SDC
  comparison uses (`doc/integration.rst`, section 2.3).
- The partitions' timing views are functional, so shift-mode paths into the
  partitions' scan inputs are timed only by the flat timing check.

## Use

The project needs the machine's `signoff` command (the sign-off of every
level), OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator and KLayout, and
the synthesis, layout, simulation and equivalence programs listed in
[tools/README.rst](tools/README.rst), which also says which program runs
each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: function, coverage and mutants of the bench, the partition through placement with its equivalence and floorplan checks, and the early constraint checks of both levels |
| `make` | both levels from RTL to GDS, with the post-route repair stage, the partition's views and the hand-off views of the layouts |
| `make handoff` | the views of the layouts for chip integration in `build/handoff/`, checked |
| `make handoff-signoff` | the hand-off's parasitics and constraints, which rest on both sign-off runs, checked and compared with the project's constraints, and the manifest of all views |
| `make signoff` | `make`, then the whole sign-off of the partition and the top, `make handoff-signoff` and the project's own checks |
| `make checks` | the project's own checks on the built layouts |
| `make test-checks` | each own check on the bad inputs in `tests/cases/`, where it must fail |
| `make report-buffer-census` | every cell that the layout added to each level, by stage, repair and class of path |
| `make report-hold-drift` | the hold slack change of the same endpoints from each repair stage to sign-off, which sets the stage margins |
| `make report-memory-clocks` | each memory's clock arrival against its launching registers, with its input and output slacks |

`build/` must be a link to a folder outside the checkout, for example
`ln -s /var/cache/fpin/build build`. A stage is redone when the content of
its inputs changes. A clean `make signoff` takes about 36 minutes on 15
cores.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/`, `model/` | self-checking testbench and its reference model, reset, scan and clock gating benches |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, clock tree, repair, layout and hand-off scripts by level |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs |
| `scripts/` | the project's own checks and layout figures |
| `signoff/` | sign-off configurations and limits |
| `doc/` | specifications, review, integration notes and release note |
| `runs/` | the runs table and a record of each run that decided something |
| `tests/cases/` | inputs that the project's checks were seen to fail on |
