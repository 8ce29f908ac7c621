..
   ---------------------------------------------------------------------------
   34_deep_top_clock_slew.rst  Deep top clock slew and release 1.8
   ---------------------------------------------------------------------------

=============================================================
Runs 151 to 162: the deep top's clock slew and release 1.8
=============================================================

Release 1.7's deep top failed the own clock slew check at one pin, and
release 1.8 is a new run of that top from its clock tree stage with a
tighter bound on the memory gates' taps. The row outline and the deep
partition are rebuilt unchanged.

The miss
========

The clock slew check read 71.5 ps at SS, in both modes and at both grades,
at the clock pin of pacing memory 2's gate, against the 70 ps that it holds
every tree pin to::

   gate     clk_core      71.5     70.0  u_lookup.g_ram[2].u_pace_ram.u_clock_gate.u_icg/CLK  OVER
   gate     clk_core      70.0     70.0  u_lookup.u_record_capture_gate.u_icg/CLK
   buffer   clk_core      69.1     70.0  clkbuf_leaf_9_clk_core/A

All three pins hang on ``clknet_leaf_1_clk_core``. Its driver, a BUFx12f at
(199.3, 83.6) um, feeds eight loads over 131 um of wire, mostly on M6 and
M7 (2.35 kOhm and 21.5 fF on the router's extraction). The driver's output
slew is 47.7 ps, and the gate, 86 um away at (244.6, 43.0) um, sees the edge
18.8 ps later at 71.5 ps, so the slew comes from the wire more than from
the driver. The tree stage had tapped that gate onto the net at 63.7 ps on
placement's estimate, within the bound of 65 ps that ``post_cts.tcl`` held
the memory gates to.

Post-route trials (runs 151 and 152)
====================================

A post-route stage on release 1.7's routed deep top was tried first, with
the flow's own extraction before and after.

* Run 151 sized the driver up. Timed on the net's wiring as it stood, a
  BUFx16f brought the gate to 66.5 ps and a BUFx24 to 63.5 ps. The router's
  new wiring of the net after the resize was 135.7 um long, with more of it
  on M2 to M5 (2.54 kOhm, 23.4 fF), and the gate read 72.6 ps with the
  BUFx16f and 69.4 ps with the BUFx24 on that wiring.
* Run 152 gave the net a rule of twice the width from M4 to M7 and twice
  the spacing, with the BUFx12f. The extraction read 2.79 kOhm on the new
  wiring, and the gate 81.4 ps.

Neither left the pin more than 0.6 ps under the check's bound, since the
new wiring of a rerouted clock net is not held to the old one, so the
post-route stage was dropped and its script was not kept.

Cause and mend (run 153)
========================

The taps are chosen on placement's estimate. On release 1.7's layouts the
following table compares that estimate with the routed slew at SS at each
memory gate's clock pin.

==================  ==================  ==================
Gate                Row top (ps)        Deep top (ps)
                    estimate, routed    estimate, routed
==================  ==================  ==================
record memory 0     55.1, 56.8          58.1, 54.2
record memory 1     49.0, 56.1          53.1, 54.1
record memory 2     57.7, 57.0          43.4, 45.8
record memory 3     53.5, 57.1          41.8, 46.6
pacing memory 0     51.3, 48.2          29.3, 30.2
pacing memory 1     52.7, 56.9          62.0, 63.9
pacing memory 2     56.6, 64.7          63.7, 71.5
pacing memory 3     32.3, 31.6          62.9, 62.1
==================  ==================  ==================

The routed slew reads up to 8.1 ps above the estimate. With the check's
70 ps, the bound on the estimate is 61 ps (commit ``fcaefdf``). The deep top
was run again from the tree stage with it:

* Pacing memory 1's gate moves off ``clknet_leaf_1_clk_core`` to
  ``clknet_leaf_8_clk_core`` (28.7 ps estimated), which takes a long branch
  off the net that feeds pacing memory 2's gate.
* Pacing memories 2 and 3 find no net within 61 ps on their paths and take
  the net of least slew, as before (63.7 and 62.9 ps estimated).
* Routed, pacing memory 2's gate reads 60.3 ps, the record capture gate
  59.0 ps, and the worst tree pin is 69.6 ps at
  ``u_core_access.u_request_gate.u_icg/CLK`` on ``clknet_leaf_0_clk_core``
  (67.6 ps in release 1.7). The check passes in both modes at every corner.
* ``signoff run signoff/fpin_top_deep.toml --only slack,electrical`` on
  this layout: setup +264.4 ps at SS and hold +10.0 ps at FF, electrical
  passed. The deep outline's own checks passed but the hand-off SDC
  comparison, whose hand-off was still release 1.7's.

Every row top tap was already within 61 ps on the estimate, so the bound
changes no choice there. The row top was run again from its tree stage and
its DEF, netlist and SPEF came out byte for byte as in release 1.7.

A tighter tree (run 154)
========================

A slew aim of 55 ps for the top's tree builder, with the 61 ps bound,
brought the deep top's worst tree pin to 63.7 ps, but it took 5,021
buffers against 4,359 and 14,714 placed cells against the locked goal of
14,500, so it was not taken.

Release 1.8 (runs 155 to 162)
=============================

A fresh clone of commit ``fcaefdf`` with an empty build folder ran
``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` in
one uninterrupted run of 166 min 24 s. It built both outlines, signed off
the eight configurations, wrote and checked both hand-offs, checked every
timing view and ran the own checks of both outlines at both grades, and no
target failed::

   SIGNOFF PASS fpin_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fpin_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS fpin_part_deep: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fpin_top_deep: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS fpin_top_deep_1g: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   1 GHz checks failed: none

The layouts of the release build are those of runs 153 and the row rebuild
above: the DEF of every level and outline has the same hash. The row
outline's and the deep partition's sign-off figures equal release 1.7's,
and their layer digests are unchanged; the deep top's digest in
``eco/base_deep/`` was written again (``make eco-base-digest``). The
following table gives the deep top's figures that moved.

=============================================  ==============  ==============
Figure (deep top)                              Release 1.7     Release 1.8
=============================================  ==============  ==============
worst tree pin at SS (own check)               71.5 ps         69.6 ps
pacing memory 2 gate's clock pin at SS         71.5 ps         60.3 ps
setup slack at SS, 850 MHz and 1 GHz           +277.9, +101.9  +264.4, +88.4
hold slack at FF                               +8.1 ps         +10.0 ps
placed cells                                   14,249          14,240
cell area                                      2,463.1 um^2    2,471.7 um^2
workload power at TT, 850 MHz and 1 GHz        88.28, 94.65    88.27, 94.64
                                               mW              mW
IR drop, worst rail, 850 MHz                   0.60%           0.54%
port skew                                      21.6 ps         16.6 ps
flat hold at FF, own check                     +8.1 ps         +10.1 ps
scan_en settling at SS, own check              1,006.4 ps      957.7 ps
global route edges one track over              2               4
=============================================  ==============  ==============

The setup slack moved on the top's own paths. Across both levels the flat
check still reads +214.5 ps at 850 MHz and +38.5 ps at 1 GHz, set inside
the partition.

What was not run
================

No trial was made of a buffer that splits the long net, since it would
have moved the latency of three subtrees by about 15 ps and needed hold
repair. The worst tree pin of the deep top, at 69.6 ps, keeps 0.4 ps to the
check's bound, and pacing memories 2 and 3's gates keep taps above the
61 ps bound on the estimate, since their paths offer none within it.

Continuous integration
======================

``.ci/run`` passed on a fresh clone of commit ``5f3eca9`` (the release
commit with its records, digest and documents) in 18 min 34 s (1,114 s),
alone on the machine, with an empty environment but ``PATH``, its own
``HOME`` and an empty build folder.
