..
   ---------------------------------------------------------------------------
   35_clock_tree_long_wires.rst  Long tree wires at the tops and release 1.9
   ---------------------------------------------------------------------------

==================================================================
Runs 163 to 175: long clock tree wires at the tops and release 1.9
==================================================================

Release 1.8's row top had one clock tree pin over the constraints' 75 ps
clock-path limit at SS and TT on sign-off's parasitics, and both tops had
pins over the 70 ps that the own clock slew check holds. The check had read
the layout's own extraction, which passed them. Release 1.9 reads sign-off's
parasitics in the check and puts a repeater on every long wire of the tops'
register trees.

The miss (runs 163 and 164)
===========================

On release 1.8's row top, rebuilt from commit ``ef98ff8``, the timing
sessions of sign-off read the slew at one tree buffer's input above the
limit at SS and TT in every mode of both grades::

   slew/func/SS: worst clkbuf_2_1_0_clk_core/A 0.08041 ns (at most 0.075)
   slew/func/TT: worst clkbuf_2_1_0_clk_core/A 0.0751 ns (at most 0.075)

Sign-off's electrical check judges Liberty's limit of 320 ps there and
passed. The own clock slew check read the same pin at 57.8 ps and passed as
well, because it timed the tree on the layout's own extraction. Run 163 is
the check as changed at commit ``4789f03``, on the same layouts with the
parasitics of sign-off's run::

   == fpin_top func slow
   worst against its limit less the margin: 80.4 ps of 70.0 ps at clkbuf_2_1_0_clk_core/A
   FAIL 2 clock tree pins over the limit less the margin
   == fpin_top func typical
   worst against its limit less the margin: 75.1 ps of 70.0 ps at clkbuf_2_1_0_clk_core/A
   == fpin_top func fast
   worst against its limit less the margin: 72.8 ps of 70.0 ps at clkbuf_2_1_0_clk_core/A

The second pin over 70 ps at SS was ``clkbuf_1_1_0_clk_core/A`` at 72.5 ps
(68.2 ps on the layout's extraction). Run 164 did the same on release 1.8's
deep top, whose worst pin, the clock gate of the core access requests,
read 70.8 ps at SS against 69.6 ps on the layout's extraction. Both
partitions passed, at 58.2 ps (row) and 57.6 ps (deep).

Cause
=====

``clknet_1_1_0_clk_core`` carries the edge from ``clkbuf_1_1_0_clk_core``
at (396.4, 97.7) um to one load, ``clkbuf_2_1_0_clk_core`` at (526.8,
97.7) um, over 130 um of M7 in the corridor. The two extractions agree on
its totals but not on their distribution.

=============================  ===================  ===================
Figure                         Layout's extraction  Sign-off's
=============================  ===================  ===================
total capacitance              19.0 fF              21.4 fF
total resistance               1,788 Ohm            1,793 Ohm
resistor sections              39                   9
largest section                about 50 Ohm         1,538 Ohm
slew at the load, SS           57.8 ps              80.4 ps
=============================  ===================  ===================

Sign-off's extraction makes the straight run one 1,538 Ohm resistor with
4.9 fF at each end, and puts all 13 fF of its coupling on the far node. The
far pin then sees most of the net's capacitance behind the whole wire
resistance. The tree builder's estimate and the layout's extraction both
spread the wire evenly, so the tree builder, which aims at 60 ps, saw no
reason for a buffer. The same holds, less strongly, on other long branches:
of the tree builder's nets, every pin that read over 68 ps on sign-off's
parasitics lies more than 80 um from its driver. Branchy nets of the same
length read lower, since their many nodes spread the coupling.

Mend
====

* The clock slew check reads the parasitics that the grade's sign-off run
  extracted at each corner, and fails without them (commit ``4789f03``).
  It also checks the top in the modes at the two ends of the ``clk_axi``
  window, as sign-off times it. Its bad inputs still fail
  (``make test-check-clock-slew``).
* ``flow/fpin_top/post_cts.tcl`` puts a BUFx12f half way on each load of the
  tree builder's nets that lies more than 80 um from its driver, off the
  memories and partitions, and the repeater's own net is judged again
  (commit ``0559b13``). The memory gates keep their taps, whose slew the tap
  rule bounds, and the repeaters are placed after the taps are chosen.

A first form placed the repeaters before the taps (run 165). The row top
came out with the same cell count and slacks as with the final form. On the deep top the repeater on the way to
``clkbuf_leaf_1_clk_core`` changed the nets along the memory gates' tap
paths, and pacing memories 0 and 1 took their taps on the repeater's own
net. The layout came out with 4,974 buffers against release 1.8's 4,359,
most of them added by the repairs after the tree stage, and 14,543 cells
(14,203 in release 1.8, so about 14,580 by sign-off's count, over the goal
of 14,500). Its extra buffers were not traced to their paths, and the form
was not kept.

With the repeaters after the taps (runs 166 and 167), the row top takes nine
repeaters (six on ``clk_core``, three on ``clk_axi``) and the deep top three.
The following table gives the worst tree pins on sign-off's parasitics at SS.

=======================================  ==================  ==================
Pin, on sign-off's parasitics at SS      Release 1.8         Runs 166 and 167
=======================================  ==================  ==================
row top, ``clkbuf_2_1_0_clk_core/A``     80.4 ps             27.0 ps
row top, ``clkbuf_1_1_0_clk_core/A``     72.5 ps             27.9 ps
row top, worst tree pin                  80.4 ps             60.6 ps,
                                                             ``clk_core_east_trunk/A``
deep top, core access request gate       70.8 ps             23.0 ps
deep top, worst tree pin                 70.8 ps             63.6 ps,
                                                             ``u_top_regs.u_time_gate``
=======================================  ==================  ==================

``signoff run ... --only timing`` on these layouts passed every timing
check at both grades in both outlines. The following table compares them
with release 1.8.

=========================================  ==================  ==================
Figure                                     Release 1.8         Runs 166 and 167
=========================================  ==================  ==================
row top setup at SS, 850 MHz and 1 GHz     +278.1, +102.1 ps   +247.5, +71.5 ps
row top hold at FF                         +8.9 ps             +9.4 ps
row top cells in the layout                14,175              14,212
deep top setup at SS, 850 MHz and 1 GHz    +264.4, +88.4 ps    +241.2, +65.2 ps
deep top hold at FF                        +10.0 ps            +9.9 ps
deep top cells in the layout               14,203              14,277
=========================================  ==================  ==================

The worst setup path of both tops is now the pacing age in the lookup
(``u_top_regs.time_value[1]`` to ``u_lookup.age[3][23]`` in the row top,
+71.5 ps at 1 GHz). Neither of its clock paths passes a repeater. Its launch
register's clock arrives 67 ps after its capture register's at SS, through
three leaf levels under ``clkbuf_1_0__f_clk_core``. Release 1.8's paths were
not timed again for a comparison.

Release 1.9 (runs 168 to 175)
=============================

A fresh clone of commit ``4789f03`` with an empty build folder ran
``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` in
one uninterrupted run of 129 min 40 s (7,780 s, exit 0). It built both
outlines, signed off the eight configurations, wrote and checked both
hand-offs, checked every timing view and ran the own checks of both
outlines at both grades, and no target failed::

   SIGNOFF PASS fpin_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fpin_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS fpin_part_deep: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fpin_top_deep_1g: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   1 GHz checks failed: none

The clone stood under ``/var/cache``, where no folder of locked limits sits
beside it, so each run's ``lock`` check had nothing to compare
(``there is no ../shared/lock, so nothing was compared``). Release 1.8's
clone had one and passed it. ``signoff run signoff/<configuration>.toml
--only lock`` then passed for all eight configurations on the same commit
in the project's checkout.

The partitions' layer digests of both outlines came out as in release 1.8,
and the tops' digests were written again (``make eco-base-digest``). The
own clock slew check, now on sign-off's parasitics and in all four of the
top's modes, passed at both grades in both outlines::

   fpin_top func_axi_late slow 60.6 ps of 70.0 ps at clk_core_east_trunk/A
   fpin_top func_axi_late slow 63.6 ps of 70.0 ps at u_top_regs.u_time_gate.u_icg/CLK   (deep)

``make test-check-clock-slew`` on the release build failed on each of its
bad inputs, as it should. The release build's DEF of every level and
outline has the same hash as in runs 166 and 167, so the tops' setup and
hold figures are those given above. The following table gives the rest.

===========================================  ==================  ==================
Figure                                       Row top             Deep top
===========================================  ==================  ==================
placed cells (goal 14,500)                   14,244              14,314
cell area (goal 2,540 um^2)                  2,491.9 um^2        2,460.6 um^2
workload power at TT, 850 MHz and 1 GHz      88.04, 94.36 mW     88.29, 94.66 mW
IR drop, worst rail, 850 MHz                 0.62%               0.55%
port skew at SS, func and shift              14.5, 52.3 ps       15.4, 32.5 ps
flat hold at FF across both levels           +6.6 ps             +9.9 ps
scan_en settling at SS across both levels    805.6 ps            1,000.3 ps
global route edges one track over            1                   4
===========================================  ==================  ==================

The shift-mode port skew of the row top is set by the core access write
data registers, which ``clk_tree_repeat_5`` now feeds, at 52.3 ps from the
mean against the 500 ps that sign-off allows at the 10 ns shift period.
In functional mode the port registers stay within 14.5 ps.

CI (``.ci/run`` with an empty environment) passed on a fresh clone of
``4789f03`` in 13 min 11 s (791 s), alone on the machine. Later commits
change documents, records, pictures and layer digests only.

Not run or not checked: the repeaters' reach of 80 um rests on release
1.8's layouts alone; no other reach was tried, and no slew estimate that
follows sign-off's extraction was built for the tree stage.
