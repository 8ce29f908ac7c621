# Bakerite-FPIN

Bakerite-FPIN is the fabric performance impact notification engine of a
64-port 64GFC Fibre Channel switch. It bins frame transit, exchange
completion and credit-zero latency into per-port histograms, counts link
errors and credit stalls, and sends FPIN link integrity, congestion and peer
congestion descriptors to the ELS transmit path, paced per device. It is built
on ASAP7 at 850 MHz and at 1 GHz as four hardened partitions (`fpin_part`) under a top
(`fpin_top`), with 40 SRAM macros.

![fpin_top routed](doc/img/fpin_top_routed.png)

The routed top of 600 x 109.35 um: the four partitions as abstracts, with the
record and pacing memories and the top logic in the center (row outline,
release 1.9, drawn by `flow/picture.tcl`).

## Status

**Release 1.9 at commit `4789f03` is signed off in both outlines. One
`make signoff FLOW_THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record` on a
fresh clone with an empty build folder gave SIGNOFF PASS in all eight
configurations (runs 168 to 175), and the hand-offs, the view checks and
the own checks of both outlines at both grades passed
(`runs/35_clock_tree_long_wires.rst`).** The figures below come from that
build. The clone stood outside the folder that holds the locked limits, so
those runs' `lock` check had nothing to compare; `signoff run --only lock`
of all eight configurations passed on the same commit in this checkout.
Commits after `4789f03` change documents, records, pictures and the tops'
layer digests only. CI (`.ci/run`) passed on a fresh clone of `4789f03` in
13 min 11 s.

The design has two outlines: the row outline (5.5:1, `fpin_part`,
`fpin_part_1g`, `fpin_top`, `fpin_top_1g`) and the deep outline for the
second chip (about 3:1, a 77.004 x 133.65 um partition under a 443.016 x
147.96 um top, `fpin_part_deep`, `fpin_part_deep_1g`, `fpin_top_deep`,
`fpin_top_deep_1g`), each signed off at 850 MHz and at 1 GHz. Release 1.9
is release 1.8 with the tops of both outlines laid out again from their
clock tree stage, with a repeater half way on every register tree wire over
80 um, and the own clock slew check reading sign-off's parasitics. Release
1.8's row top had read 80.4 ps at SS on sign-off's parasitics at one tree
buffer, over the 75 ps clock-path limit, where the check had read the
layout's own extraction. The partitions of both outlines are built as in
release 1.8, shape for shape (`doc/release_1.9.rst`). Release 1.8 laid out
the deep top again with a tighter bound on the memory gates' taps
(`doc/release_1.8.rst`). Release 1.7 mended three faults at the
ports (a congestion or peer notification granted at a period end was sent
twice, the partitions took an event one edge before their reset ended, and
an AXI access accepted in the last `clk_axi` cycle of a core reset took
effect), timed `scan_en` in shift mode, required and signed off a window of
50 ps between the pin edges of `clk_axi` and `clk_core`, kept every scan
chain off a synchronizer's first stage, and built the deep chip's pacing
rule from the RTL with the define `FPIN_PACE_ESCALATION`
(`doc/release_1.7.rst`).

Release 1.8 is commit `fcaefdf`, release 1.7 is commit `08e72c4` and
release 1.6 is commit `502c4be`.
ECO 2, the deep chip's pacing rule made in all layers on release 1.6's deep top, was signed off in a working build at
commit `e15a57a` (runs 139 and 140) and never released; its rule is now in
the RTL. Release 1.5 is commit `cfa7cc3`, release 1.4 is commit `bf8b945`
(the release 1.3 base with ECO 1 in metal), release 1.3 is commit
`c1fc274`, release 1.2 is commit `0ccd7dd`, release 1.1 is commit
`9274686`, release 1.0 is commit `1a5f68b`.

![fpin_top_deep routed](doc/img/fpin_top_deep_routed.png)

The routed deep top of 443.016 x 147.96 um: the four partitions as
abstracts, with the record pairs above the pacing pairs in the center, each
pacing pair's pin channel in line with its record pair's (release 1.9,
drawn by `flow/picture.tcl`).

## Targets and results

The following tables give the targets against the figures of the release
runs (runs 168 to 175), first of the row outline, then of the deep outline.
A figure given once holds at both grades, since the layouts are the same.
"Own check" marks a figure of the project's own checks on the same build.
The targets are the same in both outlines.

### Row outline (5.5:1)

| Target | Limit, 850 MHz and 1 GHz | fpin_part 850 MHz | fpin_part 1 GHz | fpin_top 850 MHz | fpin_top 1 GHz |
|---|---|---|---|---|---|
| `clk_core` setup slack at SS, extracted, every mode | >= 0 at 1.176 and 1.000 ns | +251.0 ps | +75.0 ps | +247.5 ps | +71.5 ps |
| Hold slack, extracted, every mode and corner | at least 3 ps | +6.0 ps | +6.0 ps | +9.4 ps | +9.4 ps |
| Paths between `clk_core` and `clk_axi` with `clk_axi` 50 ps early and late (modes `func_axi_early`, `func_axi_late`) | >= 0, hold at least 3 ps |  |  | setup +247.5 ps, hold +9.4 ps (whole design) | setup +71.5 ps, hold +9.4 ps (whole design) |
| Flat timing across both levels, func, setup at SS and hold at every corner (own check) | >= 0, hold at least 3 ps |  |  | +246.0 ps; hold +28.4 ps SS, +17.2 ps TT, +6.6 ps FF | +70.0 ps; hold +28.4 ps SS, +17.2 ps TT, +6.6 ps FF |
| Paths between the clocks, the window as uncertainty, worst of both ways (own check, flat) | >= 0, hold at least 3 ps |  |  | setup +383.1 ps SS; hold +72.5 ps SS, +41.3 ps TT, +13.9 ps FF | setup +207.1 ps SS; hold as at 850 MHz |
| `scan_en` settling time through both levels in shift, SS, TT, FF (own check, flat) | within the tester's 7 ns |  |  | 805.6, 527.4, 393.3 ps | the same |
| Placed cells | at most 32,900 and 14,500 | 29,951 | 29,951 | 14,244 | 14,244 |
| Cell area | at most 4,850 and 2,540 um^2 | 4,633.2 um^2 | 4,633.2 um^2 | 2,491.9 um^2 | 2,491.9 um^2 |
| Workload power at TT, at the grade's period | 19.8 / 21.8 and 96.0 / 105.6 mW | 19.22 mW | 20.73 mW | 88.04 mW | 94.36 mW |
| Static IR drop, worst rail | 1% + 2% = 3% | 0.40% | 0.47% | 0.62%; 1.02% with the partition's (own check) | 0.67%; 1.14% with the partition's (own check) |
| Port skew at port registers | 58.8 and 50 ps (`clk_axi` 117.6 and 100 ps) | 19.8 ps | 19.8 ps | 14.5 ps in func (52.3 ps in shift, against its 500 ps); across levels 29.4 to 39.5 ps SS, 3.1 to 5.7 ps FF (own check) | the same, against 50 ps |
| Clock slew at register pins, TT | at most 60 ps | 41.3 ps | 41.3 ps | 40.7 ps | 40.7 ps |
| Clock-path slew at every tree pin, all corners and modes, on sign-off's parasitics (own check) | at most 75 ps, 5 ps kept | 58.2 ps | 58.2 ps | 60.6 ps | 60.6 ps |
| SLVT share of cells (own check) | at most 35% | 4.9% | 4.9% | 4.1%; 4.8% of all 134,048 | 4.8% of all 134,048 |
| Updates per cycle per partition (bench) | at least 4.00 | 4.00 | 4.00 | 4.00 | 4.00 |
| Sample-to-write latency (bench) | exactly 4, at most 7 cycles | 4 | 4 | 4 | 4 |
| Full-load wait, lanes 0 and 1, lanes 2 and 3 (bench) | 19 and 35 cycles | 19, 35 | 19, 35 | 19, 35 | 19, 35 |
| Histogram register map | unchanged | `regmap` run passes | passes | passes | passes |
| Congestion severity codes of FC-LS-5 (bench) | 0x00, 0xF1, 0xF7 for levels 0, 1, 2 and 3 |  |  | every level checked | every level checked |
| Port cases: period-end grant, reset release, AXI acceptance in reset (extra benches) | every case | `fpin_part_ports_tb` passes | passes | `fpin_top_ports_tb` passes | passes |
| Channels between partitions (own check) | at most 12 um |  |  | 8.0 to 9.2 um |  |
| Router and DRC violations (global route: 5 edges of the partition and 1 of the top one track over, each with free tracks) | 0 | 0 | 0 | 0 | 0 |
| Die area (outline frozen with the RTL) | at most 10,300 and 65,700 um^2 | 10,269 um^2 |  | 65,633 um^2, 5.5:1 |  |
| Logic cells (sign-off's count of the synthesis) | 25,000 and 16,000 planned, about 116,000 in all | 26,651 |  | 9,105; 115,709 in all levels |  |
| `EVENT_QUEUE_DEPTH` | 2 to 6, nearest the planned size | 2 |  |  |  |
| Mutants caught, all and control | 85% of 30 and 70% of 20 | 29 and 20, with the extra benches |  | 29 and 19 |  |
| Coverage of lines and branches | 90% | 100%, 100% |  | 99.6%, 99.4% |  |
| Spare clusters within 15 um of every register, decap share of free rows (own check) | at most 15 um, at least 50% | 30 clusters, 13.60 um; 65.2% |  | 30 clusters, 14.67 um; 77.7% |  |
| Clock gates still while idle (own check) | every gate |  |  | all 1,170 gates of both levels' RTL |  |
| Scan chains, the top's ending on no synchronizer's first stage (own check) | every chain shifts | 4 chains |  | 20 chains |  |
| Hand-off SDC against the project's constraints, one session, every corner and mode (own check) | within 1 ps |  |  | 0.00 ps | 0.00 ps |
| Hand-off Liberty views against their netlists and parasitics, every corner, mode and grade (own check) | every port within 5 ps | 3 views, worst 0.69 ps |  | 9 views, worst 4.59 ps; the resets' set_max_delay listed |  |

### Deep outline (3.0:1)

| Target | Limit, 850 MHz and 1 GHz | fpin_part_deep 850 MHz | fpin_part_deep 1 GHz | fpin_top_deep 850 MHz | fpin_top_deep 1 GHz |
|---|---|---|---|---|---|
| `clk_core` setup slack at SS, extracted, every mode | >= 0 at 1.176 and 1.000 ns | +218.1 ps | +42.1 ps | +241.2 ps | +65.2 ps |
| Hold slack, extracted, every mode and corner | at least 3 ps | +10.1 ps | +10.1 ps | +9.9 ps | +9.9 ps |
| Paths between `clk_core` and `clk_axi` with `clk_axi` 50 ps early and late (modes `func_axi_early`, `func_axi_late`) | >= 0, hold at least 3 ps |  |  | setup +241.2 ps, hold +9.9 ps (whole design) | setup +65.2 ps, hold +9.9 ps (whole design) |
| Flat timing across both levels, func, setup at SS and hold at every corner (own check) | >= 0, hold at least 3 ps |  |  | +214.5 ps; hold +29.7 ps SS, +17.6 ps TT, +9.9 ps FF | +38.5 ps; hold +29.7 ps SS, +17.6 ps TT, +9.9 ps FF |
| Paths between the clocks, the window as uncertainty, worst of both ways (own check, flat) | >= 0, hold at least 3 ps |  |  | setup +442.5 ps SS; hold +101.4 ps SS, +46.3 ps TT, +12.1 ps FF | setup +266.5 ps SS; hold as at 850 MHz |
| `scan_en` settling time through both levels in shift, SS, TT, FF (own check, flat) | within the tester's 7 ns |  |  | 1,000.3, 664.5, 481.9 ps | the same |
| Placed cells | at most 32,900 and 14,500 | 30,168 | 30,168 | 14,314 | 14,314 |
| Cell area | at most 4,850 and 2,540 um^2 | 4,649.3 um^2 | 4,649.3 um^2 | 2,460.6 um^2 | 2,460.6 um^2 |
| Workload power at TT, at the grade's period | 19.8 / 21.8 and 96.0 / 105.6 mW | 19.31 mW | 20.83 mW | 88.29 mW | 94.66 mW |
| Static IR drop, worst rail | 1% + 2% = 3% | 0.39% | 0.46% | 0.55%; 0.93% with the partition's (own check) | 0.64%; 1.08% with the partition's (own check) |
| Port skew at port registers | 58.8 and 50 ps (`clk_axi` 117.6 and 100 ps) | 15.8 ps | 15.8 ps | 15.4 ps in func (32.5 ps in shift, against its 500 ps); across levels 9.8 to 30.0 ps SS, 0.2 to 6.9 ps FF (own check) | the same, against 50 ps |
| Clock slew at register pins, TT | at most 60 ps | 35.8 ps | 35.8 ps | 42.3 ps | 42.3 ps |
| Clock-path slew at every tree pin, all corners and modes, on sign-off's parasitics (own check) | at most 75 ps, 5 ps kept | 57.6 ps | 57.6 ps | 63.6 ps | 63.6 ps |
| SLVT share of cells (own check) | at most 35% | 3.7% | 3.7% | 2.7%; 3.6% of all 134,986 | 3.6% of all 134,986 |
| Updates per cycle per partition (bench) | at least 4.00 | 4.00 | 4.00 | 4.00 | 4.00 |
| Sample-to-write latency (bench) | exactly 4, at most 7 cycles | 4 | 4 | 4 | 4 |
| Full-load wait, lanes 0 and 1, lanes 2 and 3 (bench) | 19 and 35 cycles | 19, 35 | 19, 35 | 19, 35 | 19, 35 |
| Histogram register map | unchanged | `regmap` run passes | passes | passes | passes |
| Congestion severity codes of FC-LS-5 (bench) | 0x00, 0xF1, 0xF7 for levels 0, 1, 2 and 3 |  |  | every level checked | every level checked |
| Port cases: period-end grant, reset release, AXI acceptance in reset (extra benches) | every case | `fpin_part_ports_tb` passes | passes | `fpin_top_ports_tb` passes | passes |
| Channels between partitions (own check) | at most 12 um |  |  | 8.0 to 9.1 um |  |
| Router and DRC violations (global route: 1 edge of the partition and 4 of the top one track over, each with free tracks) | 0 | 0 | 0 | 0 | 0 |
| Die area (outline frozen with the RTL) | at most 10,300 and 65,700 um^2, 3.0:1 +/- 0.25 | 10,292 um^2 |  | 65,549 um^2, 2.99:1 |  |
| Logic cells (sign-off's count of the synthesis) | 25,000 and 16,000 planned, about 116,000 in all | 26,651 |  | 9,101; 115,705 in all levels |  |
| `EVENT_QUEUE_DEPTH` | 2 to 6, nearest the planned size | 2 |  |  |  |
| Mutants caught, all and control | 85% of 30 and 70% of 20 | 29 and 20, with the extra benches |  | 29 and 19 |  |
| Coverage of lines and branches | 90% | 100%, 100% |  | 99.6%, 99.5% |  |
| Spare clusters within 15 um of every register, decap share of free rows (own check) | at most 15 um, at least 50% | 30 clusters, 13.56 um; 65.3% |  | 35 clusters, 14.91 um; 77.2% |  |
| Clock gates still while idle (own check) | every gate |  |  | all 1,170 gates of both levels' RTL |  |
| Scan chains, the top's ending on no synchronizer's first stage (own check) | every chain shifts | 4 chains |  | 20 chains |  |
| Hand-off SDC against the project's constraints, one session, every corner and mode (own check) | within 1 ps |  |  | 0.00 ps | 0.00 ps |
| Hand-off Liberty views against their netlists and parasitics, every corner, mode and grade (own check) | every port within 5 ps | 3 views, worst 0.89 ps |  | 9 views, worst 1.68 ps; the resets' set_max_delay listed |  |

The memories have typical-only views, derated by 10%, so figures that rest on
them (power, IR drop and the memory paths) are estimates. The own checks'
figures are those of `make checks` and `make checks-1g` on the release
build; each passed.

## Open items

None of these fails a sign-off check or an own check.
- The top's mutant run leaves a control mutant that the bench does not
  reach: the reset value of a histogram bank's store strobe
  (`fpin_hist_bank.sv`, `write_store`) inverted, which writes one bin while
  the partition is in reset. The bank clear that follows the reset
  overwrites every bin, so no output can show it; sign-off could not prove
  that on the whole design. The top's run catches 19 of 20 control mutants
  against the bar of 14. Its other survivor is a lane clock-gate enable
  stuck at one, which changes no output and which `make check-clock-gating`
  catches. The partition's survivor is a lane arbiter's first pointer after
  reset, which changes only an order that the specification leaves free.
- A `--release` run counts the locked bench alone, so the peer congestion
  bench and the port benches, which are extra benches of every
  configuration, do not count there.
- Global route of every level leaves a few edges one track over their
  adjusted capacity, each with free tracks (row partition 5, row top 2,
  deep partition 1, deep top 4). The detailed router closes all of them
  with no violation, and sign-off's routing and DRC checks pass.
- The tops' tree repeaters are placed by distance (80 um from the driver),
  not by a slew that matches sign-off's extraction, which neither the tree
  builder's estimate nor the layout's own extraction reproduces. On the
  release layouts every tree pin of both tops stays at least 6.4 ps under
  the 70 ps that the own check holds (worst 60.6 and 63.6 ps at SS). The
  repeaters moved the row top's port skew in shift mode to 52.3 ps, at the
  core access write data registers, which a repeater on their gated tree
  now feeds (`clk_tree_repeat_5`), against the 500 ps that sign-off allows
  at the shift period. The setup slack of the tops fell by 30.6 and
  23.2 ps, to +71.5 and +65.2 ps at 1 GHz
  (`runs/35_clock_tree_long_wires.rst`).
- On the deep top the gates of pacing memories 2 and 3 find no tap within
  the 61 ps bound on placement's estimate and take the net of least slew.
  Pacing memory 3's clock pin then sees the edge 17.5 ps after its
  launching registers at FF, where the rule aims at 40 ps before them, and
  the deep top's worst hold in sign-off, +9.9 ps at FF, is at that
  memory's write data input.
- The partitions' `ll_` registers stand 29.4 to 39.5 ps before the top's
  reference at SS and 3.1 to 5.7 ps before it at FF in the row outline. The
  trees are balanced at FF, where lateness costs hold delay on every `ll_`
  bit, and cells' delays grow more from FF to SS than the trunk's wires, so
  the two corners cannot both be held near zero with the present trunk
  (`runs/28_one_gigahertz.rst`).
- The partition keeps 10 ps more hold than its sign-off budget at its `ll_`
  inputs in the layout, so that the top adds no hold buffers at the
  partition pins.
- The partitions' timing views are functional, so the top's shift views
  carry `scan_en`'s arcs to the top's own flops only, and shift-mode paths
  into the partitions' scan inputs and scan enables are timed only by the
  flat timing check; the integration notes give `scan_en`'s settling time
  through both levels (section 5).
- The bench's runs take 45 to 50 s in all on this machine, over the 40 s
  that sign-off advises for gate simulation and mutants (a note, not a
  failure).
- Sign-off picks its reference register per corner from every register,
  spare flops included, so its port slacks at one corner can differ from
  the hand-off's by up to about 20 ps; the hand-off names functional
  registers and equals the project's constraints within 0.00 ps in one
  session (`doc/integration.rst`, section 2.3).
- The ECO scripts (`flow/eco_*`, `eco/escalation/`) have no test of their
  own beyond their checks' bad inputs; they were exercised by ECO 1 of
  release 1.4 and by ECO 2. The layer digests in `eco/base/` and
  `eco/base_deep/` are release 1.9's (`make eco-base-digest` on the release
  build).
- No dynamic drop analysis is available, so the decap's effect was not
  measured, and its capacitance is an estimate.
- The memories are empty cells in the GDS, and the layout holds no metal
  fill (`doc/integration.rst`, section 2.3).
- The hand-off timing view check lists the setup side of `rst_core_n` and
  `rst_axi_n` without judging it: the constraints bound those paths by
  `set_max_delay` from the port, which no Liberty arc carries. The chip
  must meet the hand-off SDC's bound on both resets (`doc/integration.rst`,
  section 2.3).

## Use

The project needs the machine's `signoff` command (the sign-off of every
level), OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator and KLayout, and
the synthesis, layout, simulation and equivalence programs listed in
[tools/README.rst](tools/README.rst), which also says which program runs
each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: function, coverage and mutants of the bench on the RTL and on the deep chip's design list, the deep chip's bench on the row rule (where it must fail), the row partition through placement at 1 GHz with its equivalence and floorplan checks, the deep partition's floorplan and its check, and the early constraint checks of all eight base configurations side by side |
| `make` | both levels of both outlines from RTL to GDS, from one synthesis of the partition and each outline's synthesis of the top, with the post-route repair stage, the partition's views and the hand-off views of the layouts |
| `make handoff` | the views of the layouts for chip integration in `build/handoff/` (`build/handoff_deep/` with `OUTLINE=deep`), checked |
| `make handoff-signoff` | the hand-off's parasitics and each grade's constraints and timing views, which rest on the sign-off runs, checked and compared with the project's constraints, and the manifest of all views |
| `make signoff` | `make`, then for each outline the whole sign-off of the partition and the top at both grades, the hand-off of both grades, the check of its timing views and the project's own checks at both grades; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make signoff-outline`, `make signoff-deep` | the sign-off, hand-off, view check and own checks of one outline on its built layouts (`OUTLINE=row` or `deep`); `signoff-deep` builds the deep layouts first |
| `make check-views` | each Liberty view of the partition and of the hand-off timed against the netlist and parasitics that it models, every port's setup and hold slack within 5 ps |
| `make checks`, `make checks-1g` | the project's own checks on the built layouts, at 850 MHz and at 1 GHz, in `build/checks*/` (`build/checks_deep*/` with `OUTLINE=deep`) |
| `make test-checks` | each own check on the bad inputs in `tests/cases/`, where it must fail |
| `make report-buffer-census` | every cell that the layout added to each level, by stage, repair and class of path |
| `make report-hold-drift` | the hold slack change of the same endpoints from each repair stage to sign-off, which sets the stage margins |
| `make report-memory-clocks` | each memory's clock arrival against its launching registers, with its input and output slacks |
| `make report-spares` | every spare cell of both final layouts against the insertion's list, and each function's reach to the registers (part of `make checks`) |
| `make report-decap` | decap cells, their share of the free row area and the free sites beside each spare cluster (part of `make checks`) |
| `make spare-map` | the spare cluster maps of `doc/` from the built layouts |
| `make deep-design`, `make test-deep-bench` | the deep chip's design lists in `build/deep/` (the RTL with `FPIN_PACE_ESCALATION`, the model and bench with `designs/deep/`), and that bench on the RTL without the define, where it must fail at the escalation cases |
| `make eco-base-digest`, `make check-eco-base`, `make check-eco-masks ECO_MASKS_ECO=file` | the layer digests of the built layouts written to `eco/base/` (`eco/base_deep/` with `OUTLINE=deep`), the rebuilt layouts checked against them before a metal-only ECO, and the XOR of an ECO's GDS against the base's |

`build/` must be a link to a folder outside the checkout, for example
`ln -s /var/cache/fpin/build build`. A stage is redone when the content of
its inputs changes, and the thread count (`FLOW_THREADS`, 8 for every
release) is one of those inputs, so a build is made at one count. Each
target takes `OUTLINE=row` (the default) or `OUTLINE=deep`; the deep
outline's stages have their own folders (`build/fpin_part_deep/`,
`build/fpin_top_deep/`), share the partition's synthesis of the row outline
and synthesize the deep chip's top. ECO 2's scripts, patches and sign-off
configurations (`eco/escalation/`, `signoff/fpin_top_deep_eco2*.toml`) stay
in the tree outside the build and CI; they run at commit `e15a57a`, on
release 1.6's deep top.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/`, `model/` | self-checking testbench and its reference model, reset, scan and clock gating benches |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, clock tree, repair, layout, hand-off and view check scripts by level, with each level's layout settings of both outlines (`config.mk`, `config_deep.mk`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs |
| `scripts/` | the project's own checks and layout figures |
| `signoff/` | sign-off configurations and limits |
| `eco/` | the layer digests of release 1.9's layouts of both outlines, against which a metal-only ECO's base is checked, and ECO 2's patches (`eco/escalation/`) |
| `doc/` | specifications, review, integration notes and release notes |
| `runs/` | the runs table and a record of each run that decided something |
| `tests/` | the partition's directed peer congestion bench |
| `tests/cases/` | inputs that the project's checks were seen to fail on |
