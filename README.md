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
releases 1.5 and 1.6,
drawn by `flow/picture.tcl`).

## Status

**Main is between releases. Release 1.6 at commit `502c4be` is the
signed-off release of both outlines.** Release 1.6 hardens release 1.5's
RTL and synthesized netlists in two outlines: the row outline of release
1.5 (5.5:1, `fpin_part`, `fpin_part_1g`, `fpin_top`, `fpin_top_1g`) and the
deep outline for a second chip of the family (about 3:1, a 77.004 x 133.65
um partition under a 443.016 x 147.96 um top, `fpin_part_deep`,
`fpin_part_deep_1g`, `fpin_top_deep`, `fpin_top_deep_1g`), each signed off
at 850 MHz and at 1 GHz. One `make signoff` from a fresh clone of commit
`502c4be` gave SIGNOFF PASS for all eight configurations (runs 113 to 120)
in 2 h 30 min (`runs/31_release_1_6_signoff.rst`, `doc/release_1.6.rst`).

**ECO 2, the candidate of release 1.7, is signed off in the working build
but has no release run yet.** ECO 2 changes the pacing rule of the deep
chip, so that a congestion alarm after a warning is never held back by
pacing (`doc/interface.rst`, section 6.3). It is made in all layers on the
rebuilt release 1.6 deep top: 118 cells added (74 of the logic patch, 44
tap buffers) and 35 removed, no base cell moved or resized, 231 nets
rerouted on M2 to M7, M8, M9 and V7 to V9 unchanged. `fpin_top_deep_eco2`
and `fpin_top_deep_eco2_1g` gave SIGNOFF PASS on it (runs 139 and 140,
beside fresh runs 135 and 136 of the deep partition), and its hand-off and
own checks at both grades passed (`runs/32_eco2_escalation.rst`,
`doc/release_1.7.rst`). The clean-clone `make signoff` of the ten
configurations that a release needs was not run. The row chip keeps
release 1.6's rule. Release 1.5 is commit `cfa7cc3`, release 1.4 is commit
`bf8b945` (the release 1.3 base with ECO 1 in metal), release 1.3 is commit
`c1fc274`, release 1.2 is commit `0ccd7dd`, release 1.1 is commit
`9274686`, release 1.0 is commit `1a5f68b`.

![fpin_top_deep routed](doc/img/fpin_top_deep_routed.png)

The routed deep top of 443.016 x 147.96 um: the four partitions as
abstracts, with the record pairs above the pacing pairs in the center, each
pacing pair's pin channel in line with its record pair's (release 1.6,
drawn by `flow/picture.tcl`).

![fpin_top_deep after ECO 2](doc/img/fpin_top_deep_eco2.png)

The deep top after ECO 2, with the memories outlined and the standard cells
and untouched wiring hidden: the new cells, counted by group, stand by the
pacing memories' registers, the tap buffers by the drivers near the north
edge, and the rerouted nets are drawn in green (`flow/eco_picture.tcl`).

## Targets and results

The following tables give the targets against the figures of the release
run (runs 113 to 120, `make signoff` at `502c4be`), first of the row outline,
then of the deep outline. A figure given once holds at both grades, since
the layouts are the same. "Own check" marks a figure of the project's own
checks in the same run. The targets are the same in both outlines.

### Row outline (5.5:1)

| Target | Limit, 850 MHz and 1 GHz | fpin_part 850 MHz | fpin_part 1 GHz | fpin_top 850 MHz | fpin_top 1 GHz |
|---|---|---|---|---|---|
| `clk_core` setup slack at SS, extracted, both modes | >= 0 at 1.176 and 1.000 ns | +210.4 ps | +34.4 ps | +295.2 ps | +119.2 ps |
| Hold slack, extracted, both modes, every corner | at least 3 ps | +7.3 ps | +7.3 ps | +8.9 ps | +8.9 ps |
| Flat timing across both levels, func, setup at SS and hold at every corner (own check) | >= 0, hold at least 3 ps | | | +210.2 ps; hold +20.3 ps SS, +8.9 ps FF | +34.2 ps; hold +20.3 ps SS, +8.9 ps FF |
| Placed cells | at most 32,900 and 14,500 | 29,987 | 29,987 | 14,251 | 14,251 |
| Cell area | at most 4,850 and 2,540 um^2 | 4,628.8 um^2 | 4,628.8 um^2 | 2,476.8 um^2 | 2,476.8 um^2 |
| Workload power at TT, at the grade's period | 19.8 / 21.8 and 96.0 / 105.6 mW | 19.33 mW | 20.86 mW | 88.47 mW | 94.88 mW |
| Static IR drop, worst rail | 1% + 2% = 3% | 0.50% | 0.59% | 0.62%; 1.13% with the partition's (own check) | 0.67%; 1.26% with the partition's (own check) |
| Port skew at port registers | 58.8 and 50 ps (`clk_axi` 117.6 and 100 ps) | 5.3 ps | 5.3 ps | 13.1 ps; across levels 24.7 to 35.6 ps SS, 3.2 to 5.8 ps FF (own check) | the same, against 50 ps |
| Clock slew at register pins, TT | at most 60 ps | 41.3 ps | 41.3 ps | 39.4 ps | 39.4 ps |
| Clock-path slew at every tree pin, all corners and modes (own check) | at most 75 ps, 5 ps kept | 55.6 ps | 55.6 ps | 67.0 ps | 67.0 ps |
| SLVT share of cells (own check) | at most 35% | 3.2% | 3.2% | 4.6%; 3.4% of all 134,199 | 3.4% of all 134,199 |
| Updates per cycle per partition (bench) | at least 4.00 | 4.00 | 4.00 | 4.00 | 4.00 |
| Sample-to-write latency (bench) | exactly 4, at most 7 cycles | 4 | 4 | 4 | 4 |
| Full-load wait, lanes 0 and 1, lanes 2 and 3 (bench) | 19 and 35 cycles | 19, 35 | 19, 35 | 19, 35 | 19, 35 |
| Histogram register map | unchanged | `regmap` run passes | passes | passes | passes |
| Congestion severity codes of FC-LS-5 (bench) | 0x00, 0xF1, 0xF7 for levels 0, 1, 2 and 3 | | | every level checked | every level checked |
| Channels between partitions (own check) | at most 12 um | | | 8.0 to 9.2 um | |
| Global route overflow, router and DRC violations | 0 | 0 | 0 | 0 | 0 |
| Die area (outline frozen with the RTL) | at most 10,300 and 65,700 um^2 | 10,269 um^2 | | 65,633 um^2, 5.5:1 | |
| Logic cells (sign-off's count of the synthesis) | 25,000 and 16,000 planned, about 116,000 in all | 26,909 | | 9,174; 116,810 in all levels | |
| `EVENT_QUEUE_DEPTH` | 2 to 6, nearest the planned size | 2 | | | |
| Mutants caught, all and control | 85% of 30 and 70% of 20 | 29 and 20, with the peer congestion bench | | 29 and 20 | |
| Coverage of lines and branches | 90% | 100%, 100% | | 99.6%, 99.4% | |
| Spare clusters within 15 um of every register, decap share of free rows (own check) | at most 15 um, at least 50% | 30 clusters, 13.57 um; 65.3% | | 29 clusters, 14.82 um; 77.6% | |
| Clock gates still while idle (own check) | every gate | | | all 1,170 gates of both levels' RTL | |
| Hand-off SDC against the project's constraints, one session, every corner and mode (own check) | within 1 ps | | | 0.00 ps | 0.00 ps |
| Hand-off Liberty views against their netlists and parasitics, every corner, mode and grade (own check) | every port within 5 ps | 3 views, worst 0.80 ps | | 9 views, worst 4.38 ps; the resets' set_max_delay listed | |

### Deep outline (3.0:1)

| Target | Limit, 850 MHz and 1 GHz | fpin_part_deep 850 MHz | fpin_part_deep 1 GHz | fpin_top_deep 850 MHz | fpin_top_deep 1 GHz |
|---|---|---|---|---|---|
| `clk_core` setup slack at SS, extracted, both modes | >= 0 at 1.176 and 1.000 ns | +218.3 ps | +42.3 ps | +226.4 ps | +50.4 ps |
| Hold slack, extracted, both modes, every corner | at least 3 ps | +7.5 ps | +7.5 ps | +7.8 ps | +7.8 ps |
| Flat timing across both levels, func, setup at SS and hold at every corner (own check) | >= 0, hold at least 3 ps | | | +212.8 ps; hold +30.2 ps SS, +8.1 ps FF | +36.8 ps; hold +30.2 ps SS, +8.1 ps FF |
| Placed cells | at most 32,900 and 14,500 | 30,493 | 30,493 | 14,192 | 14,192 |
| Cell area | at most 4,850 and 2,540 um^2 | 4,675.4 um^2 | 4,675.4 um^2 | 2,431.5 um^2 | 2,431.5 um^2 |
| Workload power at TT, at the grade's period | 19.8 / 21.8 and 96.0 / 105.6 mW | 19.31 mW | 20.83 mW | 88.35 mW | 94.73 mW |
| Static IR drop, worst rail | 1% + 2% = 3% | 0.36% | 0.42% | 0.90%; 1.26% with the partition's (own check) | 1.06%; 1.47% with the partition's (own check) |
| Port skew at port registers | 58.8 and 50 ps (`clk_axi` 117.6 and 100 ps) | 9.3 ps | 9.3 ps | 8.4 ps; across levels 13.8 to 33.4 ps SS, 1.5 to 5.4 ps FF (own check) | the same, against 50 ps |
| Clock slew at register pins, TT | at most 60 ps | 40.5 ps | 40.5 ps | 42.0 ps | 42.0 ps |
| Clock-path slew at every tree pin, all corners and modes (own check) | at most 75 ps, 5 ps kept | 57.2 ps | 57.2 ps | 68.7 ps | 68.7 ps |
| SLVT share of cells (own check) | at most 35% | 3.5% | 3.5% | 3.9%; 3.5% of all 136,164 | 3.5% of all 136,164 |
| Updates per cycle per partition (bench) | at least 4.00 | 4.00 | 4.00 | 4.00 | 4.00 |
| Sample-to-write latency (bench) | exactly 4, at most 7 cycles | 4 | 4 | 4 | 4 |
| Full-load wait, lanes 0 and 1, lanes 2 and 3 (bench) | 19 and 35 cycles | 19, 35 | 19, 35 | 19, 35 | 19, 35 |
| Histogram register map | unchanged | `regmap` run passes | passes | passes | passes |
| Congestion severity codes of FC-LS-5 (bench) | 0x00, 0xF1, 0xF7 for levels 0, 1, 2 and 3 | | | every level checked | every level checked |
| Channels between partitions (own check) | at most 12 um | | | 8.0 to 9.1 um | |
| Router and DRC violations | 0 | 0 | 0 | 0 | 0 |
| Global route overflow | 0 (project's aim before detailed route) | 18 edges one track over the adjusted capacity, all with free tracks | | 9 such edges | |
| Die area and aspect ratio | at most 10,300 and 65,700 um^2, 3.0:1 +/- 0.25 | 10,292 um^2, core 9,841 um^2 (at least 9,835) | | 65,549 um^2, 2.99:1 | |
| Logic cells (sign-off's count of the synthesis) | 25,000 and 16,000 planned, about 116,000 in all | 26,909 | | 9,174; 116,810 in all levels | |
| `EVENT_QUEUE_DEPTH` | 2 to 6, nearest the planned size | 2 | | | |
| Mutants caught, all and control | 85% of 30 and 70% of 20 | 29 and 20, with the peer congestion bench | | 29 and 20 | |
| Coverage of lines and branches | 90% | 100%, 100% | | 99.6%, 99.4% | |
| Spare clusters within 15 um of every register, decap share of free rows (own check) | at most 15 um, at least 50% | 31 clusters, 13.58 um; 65.0% | | 33 clusters, 14.40 um; 77.7% | |
| Clock gates still while idle (own check) | every gate | | | all 1,170 gates of both levels' RTL | |
| Hand-off SDC against the project's constraints, one session, every corner and mode (own check) | within 1 ps | | | 0.00 ps | 0.00 ps |
| Hand-off Liberty views against their netlists and parasitics, every corner, mode and grade (own check) | every port within 5 ps | 3 views, worst 0.79 ps | | 9 views, worst 2.94 ps; the resets' set_max_delay listed | |

### Deep top after ECO 2

The following table gives the targets of the deep top against the figures
of the ECO'd layout in the working build (runs 139 and 140 at commit
`d417695`'s layout scripts, with the deep partition's runs 135 and 136).
Rows that the ECO does not change (bench figures other than pacing, die,
channels, partition figures) are as in the deep outline's table above.

| Target | Limit, 850 MHz and 1 GHz | fpin_top_deep_eco2 850 MHz | fpin_top_deep_eco2 1 GHz |
|---|---|---|---|
| `clk_core` setup slack at SS, extracted, both modes | >= 0 at 1.176 and 1.000 ns | +224.2 ps (base +226.4) | +48.2 ps (base +50.4) |
| Hold slack, extracted, both modes, every corner | at least 3 ps | +8.4 ps | +8.4 ps |
| Flat timing across both levels (own check) | >= 0, hold at least 3 ps | +212.8 ps; hold +30.2 ps SS, +8.7 ps FF | +36.8 ps; hold +30.2 ps SS, +8.7 ps FF |
| Placed cells | at most 14,500 | 14,275 | 14,275 |
| Cells added, removed, resized, moved; growth (ECO goals) | 400, 200, 40, 0; 300 | 118, 35, 0, 0; 83 | the same |
| Nets rerouted (ECO goal, own check) | 231, no clock net, none outside the edit list | 231 (106 new, 23 gone, 102 changed) | the same |
| Cell area | at most 2,540 um^2 | 2,440.2 um^2 | 2,440.2 um^2 |
| Workload power at TT, at the grade's period | 96.0 / 105.6 mW | 88.35 mW | 94.73 mW |
| Static IR drop, worst rail | 2% at the top, 3% in all | 0.85%; 1.205% with the partition's (own check) | 1.00%; 1.415% with the partition's (own check) |
| Layers unchanged (`frozen`) | M8, M9, V7 to V9 | unchanged; M1 to M7 and the front-end layers changed in x 166 to 271 um | the same |
| Equivalence with the patched synthesis, RTL check with the patched RTL | proved | `equiv` and `rtl` pass | pass |
| Pacing escalation cases and their expected failures (bench) | every case; fails on release 1.6 and two half fixes | `+test=pacing` passes; `make test-eco-escalation-bench` fails as it should | |
| Mutants caught, all and control | 85% of 30 and 70% of 20 | 29 and 20 | 29 and 20 |
| Clock-path slew at every tree pin (own check) | at most 75 ps, 5 ps kept | 68.9 ps (base 68.7 ps), the tree unchanged | 68.9 ps |
| Port skew across levels (own check) | 58.8 and 50 ps | 13.9 to 33.5 ps SS, 1.5 to 4.7 ps FF | the same, against 50 ps |
| Spare clusters, decap share (own check) | every cluster keeps its free sites, at least 50% | 33 clusters as in the base, none used, 14.40 um; 77.5% | |
| Scan chains, clock gates, resets (own checks) | every chain, gate and reset | 20 chains; 1,170 gates; reset RTL and netlist pass | the same |
| Hand-off views against netlist and parasitics (own check) | every port within 5 ps | 12 views, worst 2.94 ps | |
| Hand-off SDC against the project's constraints (own check) | within 1 ps | 0.00 ps | 0.00 ps |
| LEF abstract against release 1.6's (own check) | equal | equal but for pin order | |

The memories have typical-only views, derated by 10%, so figures that rest on
them (power, IR drop and the memory paths) are estimates.

## Open items

None of these fails a sign-off check or an own check.
- ECO 2 has no release run: the clean-clone `make signoff` of the ten
  configurations, which would build both outlines and the ECO and take
  about 3 h 20 min (release 1.6's 2 h 30 min, the ECO's layout of about
  6 min and its two sign-off runs of 16 and 19 min), was not run. Its
  sign-off runs 139 and 140 were made in the working build, whose deep
  partition runs (135, 136) were made again for the `levels` check there.
- The ECO's hand-off is written to `build/handoff_deep_eco2/` and not over
  `build/handoff_deep/`, so that the base's own checks keep reading release
  1.6's views; the deep chip takes the former (`doc/integration.rst`,
  section 13).
- The ECO's new cells took the sites of 38 filler and 89 decap cells; the
  decap share of the top's free rows went from 77.7% to 77.5%.
- The clock-path slew at the pacing memories' gate rose from 68.7 to 68.9
  ps of the 70 ps that the check allows, with the tree's cells and wiring
  unchanged, from the coupling of new wiring beside it.
- The logic patch (`flow/eco_patch.py`), the placement on free sites
  (`flow/eco_edit.tcl`) and the route passes have no test of their own;
  sign-off's equivalence, frozen and DRC checks and the rerouted-net check
  judge what they made. The router's own check reports one violation in
  the deep base (M6 spacing at `u_part2`'s supply pin), which sign-off's
  DRC passes, and the ECO's route passes count only violations beyond it.
- The RTL patch's severity rank treats a stored 3 as 2 in a mux that no
  input can tell apart, since no notification severity is above 2; two
  mutants of it are equivalent and survive a bench of the new lines.
- The partitions' `ll_` registers stand 24.7 to 35.6 ps before the top's
  reference at SS and 3.2 to 5.8 ps before it at FF in the row outline, and
  13.8 to 33.4 ps and 1.5 to 5.4 ps in the deep outline. The trees are balanced
  at FF, where lateness costs hold delay on every `ll_` bit, and cells'
  delays grow more from FF to SS than the trunk's wires, so the two corners
  cannot both be held near zero with the present trunk
  (`runs/28_one_gigahertz.rst`).
- The partition keeps 10 ps more hold than its sign-off budget at its `ll_`
  inputs in the layout, so that the top adds no hold buffers at the
  partition pins; its hold at FF is +7.3 ps (row) and +7.5 ps (deep)
  against the 3 ps floor.
- Mutants: the top's survivor is a lane clock-gate enable stuck at one,
  which changes no output and which `make check-clock-gating` catches. The
  partition's run leaves one, a lane arbiter's first pointer after reset,
  which changes only an order that the specification leaves free. Control
  mutant 99, bit 4 of a port's peer-congestion hit count (`hits + 1`)
  inverted, is not reached by the locked bench, which gives no port 16 hits
  in one measurement period. The partition's peer congestion bench
  (`tests/fpin_part_peer_tb.sv`, design specification section 10.2), an
  extra bench of both partition configurations, catches it: the partition's
  mutant run catches 29 of 30 and 20 of 20 control mutants at both grades
  (`build/signoff/mut_part` and `mut_part_1g`), against 29 and 19 without
  that bench; the release run's partition runs of both outlines, which
  take that bench as well, caught 29 of 30 and 20 of 20. A `--release` run
  counts the locked bench alone, so it still gives 19 of 20 there, and
  `make ci` runs the partition's locked bench only.
- The bench's runs take 47 to 50 s in all on this machine, over the 40 s
  that sign-off advises for gate simulation and mutants (a note, not a
  failure). The peer congestion bench adds about 2 s to the partition's
  coverage and mutant runs.
- Sign-off picks its reference register per corner from every register,
  spare flops included, so its port slacks at one corner can differ from
  the hand-off's by up to about 10 ps; the hand-off names functional
  registers and equals the project's constraints within 0.00 ps in one
  session (`doc/integration.rst`, section 2.3).
- The ECO wiring scripts (`flow/eco_wiring.py`, `flow/eco_route.tcl`) have
  no test of their own; they were exercised by ECO 1 of release 1.4 and by
  ECO 2. The row base's layer digests are in `eco/base/`, the deep base's
  in `eco/base_deep/`.
- No dynamic drop analysis is available, so the decap's effect was not
  measured, and its capacitance is an estimate.
- The memories are empty cells in the GDS, and the layout holds no metal
  fill (`doc/integration.rst`, section 2.3).
- The partitions' timing views are functional, so shift-mode paths into the
  partitions' scan inputs are timed only by the flat timing check.
- Global route of the deep outline leaves edges one track over their
  adjusted capacity, each with free tracks: 18 in the partition, at the
  north row's macro edges, mostly M6 over the macros, and 9 at the top, on
  the west record pair's pin edge. The detailed router closes both with no
  violation and sign-off's routing and DRC checks pass; the row outline's
  global routes end with none (`runs/30_deep_outline.rst`).
- The deep top's worst path is `els_desc_ready` into the descriptor FIFO's
  gates (+50.4 ps at 1 GHz, row top +119.2 ps on another path): a hold
  buffer of 52 to 78 ps sits on that input in the taller tree.
- The hand-off timing view check lists the setup side of `rst_core_n` and
  `rst_axi_n` without judging it: the constraints bound those paths by
  `set_max_delay` from the port, which no Liberty arc carries, and the
  views are 318 to 343 ps more lenient there. The chip must meet the
  hand-off SDC's bound on both resets (`doc/integration.rst`, section 2.3).
  The partition's view is one per corner for both grades, since its arcs do
  not depend on the period.

## Use

The project needs the machine's `signoff` command (the sign-off of every
level), OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator and KLayout, and
the synthesis, layout, simulation and equivalence programs listed in
[tools/README.rst](tools/README.rst), which also says which program runs
each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: function, coverage and mutants of the bench on the RTL and on ECO 2's patched copy, the ECO 2 bench's expected failures, the row partition through placement at 1 GHz with its equivalence and floorplan checks, the deep partition's floorplan and its check, and the early constraint checks of all eight base configurations side by side |
| `make` | both levels of both outlines from RTL to GDS, from one synthesis of each level, with the post-route repair stage, the partition's views and the hand-off views of the layouts, and ECO 2 on the deep top |
| `make handoff` | the views of the layouts for chip integration in `build/handoff/` (`build/handoff_deep/` with `OUTLINE=deep`), checked |
| `make handoff-signoff` | the hand-off's parasitics and each grade's constraints and timing views, which rest on the sign-off runs, checked and compared with the project's constraints, and the manifest of all views |
| `make signoff` | `make`, then for each outline the whole sign-off of the partition and the top at both grades, the hand-off of both grades, the check of its timing views and the project's own checks at both grades, the row layouts' layer digests against release 1.5's, and last `make signoff-eco-escalation` |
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
| `make eco-escalation` | ECO 2 on the deep top: the patched copy and its synthesis, the logic patch (`build/eco/escalation/patch/`), and the patch placed and routed on the rebuilt deep base after its layer digests pass (`build/eco/escalation/final/`) |
| `make signoff-eco-escalation` | ECO 2's layout, the sign-off of `fpin_top_deep_eco2` and `fpin_top_deep_eco2_1g`, its hand-off in `build/handoff_deep_eco2/`, the own checks at both grades, the rerouted-net check, the mask changes, the slack of the patched registers and the picture (part of `make signoff`) |
| `make test-eco-escalation-bench` | the ECO 2 bench on the release 1.6 RTL and on two half fixes, where it must fail with its own messages, and on the patched RTL, where it must pass |
| `make check-eco-base`, `make check-eco-masks ECO_MASKS_ECO=file` | the layer digests of the rebuilt base against release 1.5's (`eco/base/`, or with `OUTLINE=deep` release 1.6's deep base in `eco/base_deep/`), and the XOR of an ECO's GDS against the base's |

`build/` must be a link to a folder outside the checkout, for example
`ln -s /var/cache/fpin/build build`. A stage is redone when the content of
its inputs changes, and the thread count (`FLOW_THREADS`, 8 for every
release) is one of those inputs, so a build is made at one count. Each
target takes `OUTLINE=row` (the default) or `OUTLINE=deep`; the deep
outline's stages have their own folders (`build/fpin_part_deep/`,
`build/fpin_top_deep/`) and share the synthesis of the row outline. A clean
`make signoff` of both outlines took 2 h 30 min on 15 cores before ECO 2
(run record 31); ECO 2 adds its layout and two sign-off runs.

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
| `eco/` | the layer digests of the row base (release 1.5) and the deep base (release 1.6), against which a metal-only ECO's base is checked |
| `doc/` | specifications, review, integration notes and release notes |
| `runs/` | the runs table and a record of each run that decided something |
| `tests/` | the partition's directed peer congestion bench |
| `tests/cases/` | inputs that the project's checks were seen to fail on |
