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
record and pacing memories and the top logic in the center (runs 71 and 72,
drawn by `flow/picture.tcl`).

## Status

**Main is between releases.** It holds the work of release 1.5, a new base
spin of both levels closed at 1 GHz and to be signed off at two grades on the
same layouts (850 MHz as `fpin_part` and `fpin_top`, 1 GHz as `fpin_part_1g`
and `fpin_top_1g`). The congestion severity codes of FC-LS-5 are now in the
RTL. Nothing on main is signed off until the release run. The last signed-off
release is release 1.4, commit `bf8b945`: the release 1.3 base layers with
ECO 1 made in metal only at the top, signed off in runs 76 to 78
(`doc/release_1.4.rst`, `runs/27_release_1_4_signoff.rst`). It builds from
its own commit, since main no longer carries the ECO stage. Release 1.3 is
commit `c1fc274`, release 1.2 is commit `0ccd7dd`, release 1.1 is commit
`9274686`, release 1.0 is commit `1a5f68b`.

## Targets and results

The following table gives release 1.4's targets against the figures of runs 76 and 78
(`make signoff` at `bf8b945`): the partition, unchanged since release 1.3,
and the top with ECO 1, whose figures equal those of the rebuilt release 1.3
top (run 77) but where the ECO rows say otherwise. "Own check" marks a
figure of the project's own checks in the same run.

| Target | Limit | fpin_part | fpin_top with ECO 1 |
|---|---|---|---|
| Congestion severity codes of FC-LS-5 (patched bench) | 0x00, 0xF1, 0xF7 for levels 0, 1, 2 and 3 | | every level checked; the patched bench fails on the 1.3 RTL and on a half fix |
| Metal-only fix: cells added, removed, resized, moved; nets rerouted | 0; at most the edit list's 7 | | 0, 0, 0, 0; 7 |
| Masks changed (own check, XOR against the base) | none above M4 and V3 | | M2, M3, M4, V1, V2, V3 |
| Rebuilt base as release 1.3 (own check, layer digests) and base layers held by the ECO (sign-off's `frozen`) | every layer equal | every layer equal | every layer equal before the edit; base layers, pins, outline and clock tree held |
| `clk_core` setup slack at SS, extracted, both modes | >= 0 at 850 MHz | +72.4 ps | +42.6 ps |
| Hold slack, extracted, both modes, every corner | at least 3 ps | +9.0 ps | +10.8 ps |
| Flat timing across both levels, func, setup at SS and hold at every corner (own check) | >= 0, hold at least 3 ps | | +72.4 ps; hold +27.4 ps SS, +9.6 ps FF |
| Placed cells | at most 31,700 and 14,500 | 31,587 (1.2: 31,042) | 13,724 (1.2: 13,462) |
| Cell area | at most 4,690 and 2,540 um^2 | 4,657.9 um^2 (1.2: 4,589.4) | 2,427.1 um^2 (1.2: 2,379.9) |
| Spare clusters within 15 um of every register, each function (own check) | at most 15 um | 28 clusters, 13.82 um | 29 clusters, 14.67 um |
| Decap share of the free row area, free sites beside each cluster (own check) | at least 50%, at least 4 | 64.7%, 13 or more | 77.5%, 20 or more |
| Updates per cycle per partition (bench) | at least 4.00 | 4.00 | 4.00 |
| Sample-to-write latency (bench) | at most 7 cycles | 4 | 4 |
| Full-load wait, lanes 0 and 1, lanes 2 and 3 (bench) | 19 and 35 cycles | 19, 35 | 19, 35 |
| Histogram register map | unchanged | `regmap` run passes | `regmap` run passes |
| Workload power at TT | at most 19.8 and 96.0 mW | 19.22 mW | 87.99 mW with the partitions |
| Static IR drop, worst rail | 1% + 2% = 3% | 0.25% | 0.62%; 0.87% with the partition's (own check) |
| SLVT share of cells | at most 35% | 2.5% (own check) | 2.5% of all 140,072 placed cells (own check) |
| Clock slew at register pins, TT | at most 60 ps | 37.5 ps | 42.7 ps |
| Clock-path slew at every tree pin, all corners and modes (own check) | at most 75 ps | 53.0 ps | 74.3 ps |
| Port skew at port registers | at most 58.8 ps | 10.2 ps | 8.0 ps; 49.2 ps SS, 14.0 ps FF across levels (own check) |
| Channels between partitions (own check) | at most 12 um | | 8.0 to 9.2 um |
| Global route overflow | 0 | 0 | 0 |
| Router and DRC violations | 0 | 0 | 0 |
| Die area (outline frozen with the RTL) | at most 10,300 and 65,700 um^2 | 10,269 um^2 | 65,633 um^2, 5.5:1 |
| Logic cells (sign-off's count of the synthesis) | 25,000 and 16,000 planned, about 116,000 in all | 28,694 | 8,805 of the patched synthesis (1.3: 8,809); 123,581 in all levels |
| `EVENT_QUEUE_DEPTH` | 2 to 6, nearest the planned size | 2 | |
| Mutants caught, all and control | 85% of 30 and 70% of 20 | 29 and 20 | 29 and 20, patched bench |
| Coverage of lines and branches | 90% | 100%, 100% | 99.5%, 99.4% |
| Clock gates still while idle (own check) | every gate | | all 1,170 gates of both levels' RTL, counted at their outputs |
| Hand-off SDC against the project's constraints, one session, every corner and mode (own check) | within 1 ps | | 0.00 ps, base and ECO |

The memories have typical-only views, derated by 10%, so figures that rest on
them (power, IR drop and the memory paths) are estimates.

## Open items

None of these fails a sign-off check or an own check.
- Size: the logic is 7% over the planned 116,000 cells at the smallest queue
  depth (123,585), and the placed layouts hold 140,072 cells, 1,833 of them
  spare cells. The specification's section 6 gives the measured count of
  each unit and why the plan was low.
- Two mutants survive, as in 1.0: a lane clock-gate enable stuck at one (top
  19), which changes no output and which `make check-clock-gating` catches,
  and a lane arbiter's first pointer after reset (partition 28), which
  changes only an order that the specification leaves free
  (`runs/13_top_mutants.rst`).
- Margins: the top's setup slack at SS fell to +42.6 ps (1.2: +100.1 ps),
  on the ELS input's path into the descriptor FIFO, which the layout's
  60 ps hold margin on that input lengthens. Flat timing counts the input
  budgets from a mean over both levels that the partitions' `ll_`
  registers hold about 60 ps earlier at SS than the top's own, and the
  margin covers it (`runs/24_spares_decap.rst`).
- The top's balance adds delay in steps of about 14 ps, so its hold buffers
  on the partitions' `ll_` pins can come back with a small change of its
  tree (272 on one layout of this release, none on the release layout). The
  partition's clock tree (about 200 ps at SS) was not made shallower.
- The top's worst clock-path slew is 74.3 ps of the 75 ps limit, at SS at
  a pacing memory's clock gate (1.2: 65.5 ps).
- No dynamic drop analysis is available, so the decap's effect was not
  measured, and its capacitance is an estimate. ECO 1 needed no spare cell,
  so the spares' own wiring has not been tried.
- ECO 1 leaves the inverter `_13668_` of the base layers with its output
  open, since its only load moved (`doc/release_1.4.rst`).
- The ECO's patched bench runs take 45 to 47 s in all on this machine, over
  the 40 s that sign-off advises for gate simulation and mutants (a note,
  not a failure).
- The layout stages' content keys hold the checkout's absolute path, so a
  build folder moved to another checkout redoes the stages from the clock
  tree on; the layer digests showed the result equal.
- The router's extraction reads the partitions' clock pins about 6 ps earlier
  at FF than sign-off's, which the top's post-route hold margin covers
  (`tools/README.rst`).
- The memories are empty cells in the GDS, and the layout holds no metal
  fill (`doc/integration.rst`, section 2.3).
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
| `make ci` | the test command: function, coverage and mutants of the bench on the RTL, the partition through placement with its equivalence and floorplan checks, and the early constraint checks of both levels |
| `make` | both levels from RTL to GDS, with the post-route repair stage, the partition's views and the hand-off views of the layouts |
| `make handoff` | the views of the layouts for chip integration in `build/handoff/`, checked |
| `make handoff-signoff` | the hand-off's parasitics and constraints, which rest on both sign-off runs, checked and compared with the project's constraints, and the manifest of all views |
| `make signoff` | `make`, then the whole sign-off of the partition and the top, the hand-off and the project's own checks |
| `make checks` | the project's own checks on the built layouts |
| `make test-checks` | each own check on the bad inputs in `tests/cases/`, where it must fail |
| `make report-buffer-census` | every cell that the layout added to each level, by stage, repair and class of path |
| `make report-hold-drift` | the hold slack change of the same endpoints from each repair stage to sign-off, which sets the stage margins |
| `make report-memory-clocks` | each memory's clock arrival against its launching registers, with its input and output slacks |
| `make report-spares` | every spare cell of both final layouts against the insertion's list, and each function's reach to the registers (part of `make checks`) |
| `make report-decap` | decap cells, their share of the free row area and the free sites beside each spare cluster (part of `make checks`) |
| `make spare-map` | the spare cluster maps of `doc/` from the built layouts |
| `make check-eco-base`, `make check-eco-masks ECO_MASKS_ECO=file` | the layer digests of the rebuilt base against release 1.3's, and the XOR of an ECO's GDS against the base's |

`build/` must be a link to a folder outside the checkout, for example
`ln -s /var/cache/fpin/build build`. A stage is redone when the content of
its inputs changes. A clean `make signoff` takes about 61 minutes on 15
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
| `eco/` | the layer digests of release 1.3, against which a metal-only ECO's base is checked |
| `doc/` | specifications, review, integration notes and release note |
| `runs/` | the runs table and a record of each run that decided something |
| `tests/cases/` | inputs that the project's checks were seen to fail on |
