..
   ---------------------------------------------------------------------------
   release_1.6.rst  Release 1.6 of Bakerite-FPIN
   ---------------------------------------------------------------------------

===========================
Bakerite-FPIN release 1.6
===========================

1 Release
=========

Release 1.6 of Bakerite-FPIN at commit ``502c4be`` hardens release 1.5's
RTL and synthesized netlists in a second outline, the deep outline of about
3:1, for a second switch of the family, whose strip between its link layer
and its switching core is about 148 um deep and at most 445 um wide. The
row outline of release 1.5 stays as released: its layouts were rebuilt in
the release run and matched release 1.5's layer digests on every layer.
One ``make signoff`` from a fresh clone of the release commit, with an
empty build folder, built both outlines, signed off all eight
configurations, checked both outlines' hand-offs, their timing views and
the own checks at both grades, and the row layouts against release 1.5's
digests, in 2 h 30 min (run record 31).

2 Outlines and configurations
=============================

The outlines and their sign-off configurations are given in the following
table. Both outlines take the same constraints, bench, model and workloads
at each grade.

=======  ===========  =====================  ===================  ==================================================
Outline  Aspect       Top die (um)           Partition die (um)   Configurations
=======  ===========  =====================  ===================  ==================================================
row      5.5:1        600.21 x 109.35        108.054 x 95.04      ``fpin_part``, ``fpin_part_1g``, ``fpin_top``,
                                                                  ``fpin_top_1g``
deep     3.0:1        443.016 x 147.96       77.004 x 133.65      ``fpin_part_deep``, ``fpin_part_deep_1g``,
                                                                  ``fpin_top_deep``, ``fpin_top_deep_1g``
=======  ===========  =====================  ===================  ==================================================

The hand-off of the deep outline is in ``build/handoff_deep/``, with the
same files and cell names as the row outline's (integration notes, section
12). The second chip takes the deep outline's files alone.

3 Deep floorplans and why
=========================

The partition keeps the row partition's core area (9,841 against
9,835 um^2), since the same netlist already fills the row core to 69.2% of
the 60 +/- 10% band; a smaller core would have left the band. At 77 um wide
it cannot hold the row of four facing macro pairs (about 95 um), so its
pairs stand in two rows of two at the north, each pair's pins facing its
channel with the bank's registers, the macros unturned: their pins are M4
squares on the west edge under an M3 obstruction, and their M4 supply bars
must cross the M5 straps. The 432 south pins stand on M3 at four tracks,
62 um of the 77 um edge, with the ingress flops under them.

The top keeps the row outline's order from west to east and its corridor,
with a center of 93 um between P1 and P2. The record pairs stand next to
the descriptor FIFO and the corridor under the ``els_`` pins, and each
pacing pair stands under a record pair with its pin channel in line with
the record pair's, so that the pins of the four macros of a lookup half
face one channel of logic that opens to the corridor. The top's own logic
is placed at a density of 55%. Run record 30 gives the arrangements that
were tried and why each was left.

.. figure:: img/fpin_top_deep_routed.png

   The routed deep top, 443.016 x 147.96 um, with the partitions as
   abstracts (drawn by ``flow/picture.tcl`` from the release build).

.. figure:: img/fpin_part_deep_routed.png

   The routed deep partition, 77.004 x 133.65 um, with its two rows of
   macro pairs at the north (drawn by ``flow/picture.tcl`` from the release
   build).

4 Worst paths by class
======================

The worst setup slack by path class at SS at 1 GHz and the worst hold slack
at FF are given in the following table for both outlines
(``scripts/path_classes.py`` on the release run's 1 GHz sign-off runs,
func mode).

=========================================  ===========  ===========  ============================================
Class                                      Row          Deep         Seen in the paths
=========================================  ===========  ===========  ============================================
fpin_part ``u_congestion_monitor``         +34.4 ps     +42.3 ps     the same kind of path, a port's total from
                                                                     the ingress capture
fpin_part bin loop, from memory            +49.8 ps     +63.6 ps     memory read to the forward register
fpin_part lane arbiters                    +51.1 ps     +75.7 ps     queue count to the arbiter's select
fpin_part ``u_event_queues``               +66.3 ps     +67.4 ps
fpin_part hold at FF                       +7.3 ps      +7.5 ps      an input's register at the partition pins
fpin_top ELS input to the FIFO's gates     +133.4 ps    +50.4 ps     a hold buffer of 52 to 78 ps on
                                                                     ``els_desc_ready`` in the deep top
fpin_top ``u_lookup``                      +119.2 ps    +99.6 ps     into an age register, from a pacing state
                                                                     (row) or the time base (deep)
fpin_top hold at FF                        +8.9 ps      +7.8 ps
=========================================  ===========  ===========  ============================================

The deep partition's binding paths came out 1 to 25 ps better than the
row partition's, against the plan's expectation that the two rows of banks
would lengthen the wires from the arbiters; no lever of the plan was
needed there. The causes were not analysed further than the paths above.

5 Sign-off status
=================

All eight configurations gave SIGNOFF PASS in the same ``make signoff``
(runs 113 to 120). The main figures are given in the following table; the
row outline's equal release 1.5's to the last digit, its layouts being the
same.

============================  =========  =========  =========  =========  ==========  ==========  ==========  ==========
Figure                        part 850   part 1G    top 850    top 1G     deep part   deep part   deep top    deep top
                                                                          850         1G          850         1G
============================  =========  =========  =========  =========  ==========  ==========  ==========  ==========
run                           113        114        115        116        117         118         119         120
setup slack, SS               +210.4 ps  +34.4 ps   +295.2 ps  +119.2 ps  +218.3 ps   +42.3 ps    +226.4 ps   +50.4 ps
hold slack, FF (3 ps floor)   +7.3 ps    +7.3 ps    +8.9 ps    +8.9 ps    +7.5 ps     +7.5 ps     +7.8 ps     +7.8 ps
placed cells (32,900,         29,987     29,987     14,251     14,251     30,493      30,493      14,192      14,192
14,500)
cell area, um^2 (4,850,       4,628.8    4,628.8    2,476.8    2,476.8    4,675.4     4,675.4     2,431.5     2,431.5
2,540)
workload power, TT            19.33 mW   20.86 mW   88.47 mW   94.88 mW   19.31 mW    20.83 mW    88.35 mW    94.73 mW
IR drop, worst rail           0.50%      0.59%      0.62%      0.67%      0.36%       0.42%       0.90%       1.06%
die area, um^2                10,269     10,269     65,633     65,633     10,292      10,292      65,549      65,549
============================  =========  =========  =========  =========  ==========  ==========  ==========  ==========

The own checks of the same run gave the following figures for the deep
outline at each grade; the row outline's are those of release 1.5.

=============================================  ==========================  ==========================
Check                                          850 MHz                     1 GHz
=============================================  ==========================  ==========================
flat timing, func, setup at SS                 +212.8 ps                   +36.8 ps
flat timing, hold at SS and FF (floor 3 ps)    +30.2 ps, +8.1 ps           +30.2 ps, +8.1 ps
port skew across levels, SS and FF             13.8 to 33.4 ps, 1.5 to     the same, of 50 ps
                                               5.4 ps, of 58.8 ps
IR sum of both levels, worst rail (3%)         1.26%                       1.47%
clock-path slew, worst tree pin (70 ps)        68.7 ps                     68.7 ps
hand-off SDC against the constraints           0.00 ps                     0.00 ps
timing views against netlist and SPEF (5 ps)   worst 2.94 ps               worst 2.94 ps
=============================================  ==========================  ==========================

Scan shift through all 20 chains, four-state reset on RTL and netlists,
the 1,170 clock gates, the channels (8.0 to 9.1 um), the SLVT share (3.5%
of all 136,164 cells), the buffer census, decap (65.0% and 77.7% of the
free rows) and the spares (31 and 33 clusters, within 13.58 and 14.40 um
of every register) passed at both grades.

The timing view check (``make check-views``) timed each outline's three
partition views and nine top views against their netlists and the router's
parasitics: every port within 5 ps (row: worst 0.80 ps in the partition and
4.38 ps at the top; deep: 0.79 and 2.94 ps), with the setup side of the two
resets listed and not judged (integration notes, section 2.3). It failed on
its bad input, the partition's slow view with one input's setup arc and
one output's clock-to-output arcs 10 ps longer (``make test-check-views``).

6 Figures that differ from the row outline
==========================================

* The deep partition holds 506 more placed cells (30,493 against 29,987),
  46.6 um^2 more cell area and 7.8% more wire (234,369 against
  217,484 um). The router's census gives its added cells by stage and
  repair (``make OUTLINE=deep report-buffer-census``). Its power at
  850 MHz is 0.03 mW lower, and its static drop 0.36% against 0.50%.
* The deep top holds 59 fewer placed cells (14,192 against 14,251),
  45.3 um^2 less cell area and 11.5% less wire on a die 26% narrower. Its
  static drop is 0.90% against 0.62% at 850 MHz, within the top's 2%, and
  1.26% summed with the partition's.
* Global route of the deep partition left 18 gcell edges one track over
  their adjusted capacity, each with free tracks, at the north row's macro
  edges, and the deep top 9 at the west record pair's pin edge; the
  detailed router closed both with no violation. The row outline's global
  routes ended with none.
* The deep top's clock-path slew reaches 68.7 ps at a pacing memory's
  clock gate, against 67.0 ps in the row top and the 70 ps that the own
  check allows.

7 Open items
============

None of the following fails a check. Each is also listed in the README.

* The partitions' ``ll_`` registers stand 24.7 to 35.6 ps (row) and 13.8
  to 33.4 ps (deep) before the top's reference at SS, within the port skew
  of both grades.
* Global route of the deep outline leaves 18 and 9 edges one track over
  their adjusted capacity, each with free tracks; the detailed router
  closes them.
* The hand-off views carry the resets' ``set_max_delay`` bound as setup
  arcs; the chip must meet the hand-off SDC's bound on both resets.
* The metal-only ECO scripts have no test of their own.

8 Not run or not checked
========================

The following was not run or not checked for this release.

* The deep outline was not tried at other aspect ratios or with turned
  macro pairs (finding 37 of the design review rules the latter out).
* Power and IR drop rest on the memories' typical-only views and on the
  workload run without cell delays, so they are estimates.
* No dynamic drop analysis was run for either outline.
