..
   ---------------------------------------------------------------------------
   32_eco2_escalation.rst  ECO 2 on the deep top, attempts and closing
   ---------------------------------------------------------------------------

========================================================
Runs 121 to 140: ECO 2, congestion escalation, deep top
========================================================

ECO 2 changes the pacing rule of the deep chip (interface specification,
section 6.3): a congestion descriptor whose severity is above the one stored
for the device is sent within the interval, the stored severity takes bits
31 and 30 and the suppressed count bits 29 to 24. The change is
``eco/escalation/rtl.patch`` on ``rtl/fpin_lookup.sv`` alone, applied to a
copy under ``build/`` with the model and bench patches, and synthesized
there with the base top's script. It is made in all layers on the release
1.6 deep top, rebuilt by ``make`` and checked against ``eco/base_deep/``
(34 and 48 layers) before every layout run below. Every layout run is
``make OUTLINE=deep eco-escalation-layout`` at 8 threads. Slacks of layout
runs are the router's, at the 1 GHz grade that the layout is built for,
slow corner, on its own extraction. Sign-off runs give sign-off's.

Logic patch
===========

The two syntheses differ at 134 register inputs, all in ``u_lookup``: the
128 pacing write data bits, three ``build_mask`` bits and three
``suppress_add`` bits (``flow/eco_patch.py``, 65,536 random patterns,
checked again on 262,144 others). The time bits differ because the send
decision selects them, so the patch re-drives the send nets instead of the
write data.

The patch search takes 16 rectification points. The first four are the
four memories' send nets, each re-driven by an OR or AND of its old
function with the escalation term (25 to 27 register inputs each). Points 5
to 8 repair the count's saturation (six inputs each) and points 9 to 16
the eight severity bits, one each. It adds 74 cells and removes 35 that
fed only the old decision. Sign-off's ``equiv`` check proved the patched
layout's netlist equal to the patched synthesis (runs 134, 139 and 140), and its ``rtl``
check equal to the patched RTL.

Attempts
========

The first routed patch missed the 1 GHz period by 866 ps. The following
table gives each attempt, the cause that it answered and its result. Runs
122, 123, 127 and 129 were stopped where the route passes did not close.

====  ===========================================  ======================  ===============  ==================
Run   Change                                       Placement estimate      Route            Final WNS / TNS
====  ===========================================  ======================  ===============  ==================
121   patch of fewest cells, each cell at the      not measured            clean, pass 3    -866.5 / -19,382.1
      mean of its pins, branches on M2 to M4
122   equal base nets taken nearest the point;     -397.4, -473.3 after    66 violations    not routed
      the router's repair on the patch alone                               after 4 passes
      (sizes and buffers)
123   base nets used only where no deeper than     -432.2, -302.3 after    67 violations    not routed
      the resynthesis allows, repair as in 122                             after 4 passes
124   as 123 without the repair                    -432.2                  clean, pass 6    -485.3 / -7,179.6
125   124 with the repair sizing new cells only    -432.2, -295.9 after    clean, pass 5    -465.8 / -4,917.6
126   125 with a cell's loads counted three times  -424.8, -285.2 after    clean, pass 5    -367.1 / -6,223.8
      in its place
127   126 with buffers and branches on M2 to M7    -424.8, -317.9 after    45 violations    not routed
                                                                           after 4 passes
128   126 with branches on M2 to M7                -424.8, -285.2 after    clean, pass 5    -342.6 / -4,492.8
129   each cell by its loads, sinks first          -109.1                  5,682 after 4    not routed
                                                                           passes, growing
130   129 on sites clear of M1 to M3 wiring        -199.3, -181.7 after    clean, pass 5    -146.1 / -9,006.5
131   130 with tap buffers on base nets whose new  -14.8, +10.5 after      clean, pass 4    +3.0 / 0
      loads lie 15 um or more from the driver
132   131 with the layout's dont-use list kept by  -14.8, +10.5 after,     clean, pass 4    -3.2 / -3.2
      the repair                                   -19.6 placed again
133   132 with a second pass of same-footprint     -19.6, +43.0 after      clean, pass 4    +50.8 / 0
      cells after the second placement
====  ===========================================  ======================  ===============  ==================

The causes, read from the worst paths of each run:

* Run 121. The severity bits' new logic sat at the mean of its pins,
  between the notification registers at the top of the center and the
  pacing registers 100 um below, so x1 cells drove 15 to 29 fF. The worst
  path ran from ``u_ntf_merge.out_data[17]`` through 12 new cells, with
  slews up to 348 ps.
* Runs 122 and 123. The router's buffers split new nets where the later
  placement on free sites could not follow them, and their wiring left
  shorts and minimum-area violations that the route passes did not clear.
  The logic depth was not the cause: the patched deep top's severity bits
  are 22 levels deep against 21 in the patched synthesis and 24 in the base
  synthesis.
* Runs 124 to 128. Sizing and routing on M2 to M7 gained about 140 ps. The
  last two cells of each severity bit still drove 14 fF each, because their
  other inputs (the software write data from ``u_core_access``, 100 um to
  the west) pulled them away from the register.
* Runs 129 and 130. Placing each cell by its loads, sinks first, brought the
  estimate to -109 ps, but the cells then stood among the registers' own
  wiring, where the route diverged. Keeping new cells off sites with M1 to
  M3 wiring above let it close.
* Run 130's worst path started at ``_14348_``, a base INVx1 on the
  notification type, which now drove 34.4 fF and a 433 ps slew to the new
  cells by the pacing registers, and at ``rebuffer4979``, a BUFx2 on the
  notification class with 34.1 fF. Both are base cells, which the repair
  holds. Run 131 puts a BUFx4f next to the driver of each base net whose
  new loads lie 15 um or more away (44 nets) and moves the new loads onto
  it.

* Run 131 met the period, but its repair had used NOR2x1p5, a size that
  the layout's dont-use list (``PNR_DONT_USE``) bars, since the ECO's
  session had not read that list. Run 132 keeps it and misses by 3.2 ps.
* In runs 131 and 132 the repair reached +10.5 ps, and placing the sized
  cells again on free sites cost 30 ps. Run 133 adds a second repair pass
  after that placement that may only choose cells of the same footprint and
  moves nothing (33 of the new cells became SLVT). It gains 63 ps.

Run 133 is the ECO layout. Its worst setup path is the base's own, from
``els_desc_ready`` into the descriptor FIFO's skid gate (+50.8 ps, +50.4 ps in
the base's sign-off at 1 GHz); the lookup's worst is an age register at
+92.7 ps. Hold is +31.1 ps at the slow corner and +10.6 ps at the fast
corner on the router's extraction.

Layout of run 133
=================

The layout adds 118 cells (74 of the patch, 44 tap buffers) and removes
35. No base cell moves or changes size. The new cells took the sites of 38
filler and 89 decap cells, and the 5,761 filler sites beside the spare
clusters stayed out of reach. The touched nets were trimmed and their
branches routed on M2 to M7 in four passes. In the first the router found
no access to one kept pin, which the next plan passed by. The second left
13 violations, end-of-line and spacing rules that a spliced branch broke
against held wiring, and the third kept away from those places and passed
by five kept pins near them. It left two, between line ends that trimming
had left facing each other, so the fourth routed one of those nets again
whole and left no violation that the base does not have (the base has one, an M6 spacing at ``u_part2``'s supply pin,
which the router's check reports and sign-off's DRC passes).

Bench and its expected failures
===============================

The patched bench holds the escalation cases in ``+test=pacing``: six
devices of one port, some with pacing states written by software (severity
3 with a recent time, severity 2 with count 62), through peer congestion,
link integrity, a warning, link integrity, an alarm, a warning, a clear and
a warning, each step checked device by device against the patched model
and every pacing entry read back by field. ``make
test-eco-escalation-bench`` ran in the CI run on a fresh clone of commit
``48598d1`` and printed, among others:

.. code-block:: text

   bench on the release 1.6 RTL
   BENCH FAIL at core cycle 2748: escalation, warning within the interval: device 643
     congestion level 1 (warning): expected sent, seen suppressed; ...
   BENCH FAIL at core cycle 3710: escalation, alarm after a warning within the interval:
     device 649 congestion level 2 (alarm): expected sent, seen suppressed; ...
   BENCH FAIL: 65 failures in test pacing
   bench on the bypass half fix
   BENCH FAIL at core cycle 2748: escalation, warning within the interval: device 649
     pacing entry 00000003 (severity 0, count 0, time 000003), expected 40000003 ...
   BENCH FAIL: 46 failures in test pacing
   bench on the count8 half fix
   BENCH FAIL at core cycle 3780: escalation, alarm after a warning within the interval:
     device 646 pacing entry c0000001 (severity 3, count 0, time 000001), expected bf000001 ...
   BENCH FAIL: 5 failures in test pacing
   bench on the fixed RTL
   BENCH PASS

Sign-off's mutant runs of the patched RTL (runs 137, 139 and 140) caught 29 of 30 mutants
and 20 of 20 control mutants; the survivor is the lane clock gate's enable
stuck at one, release 1.6's survivor, outside the new logic. Its draw held
one mutant in the new pacing decision, which the bench caught. A further 38
mutants of the new lines, each run on ``+test=pacing`` alone, were caught
but two. Both are equivalent: with no notification severity above 2, a
stored 2 and a stored 3 behave alike, so the rank of a stored 3 (its low
bit forced to 0, or the constant 2 changed to 3) changes no output. A peer
congestion descriptor taken for a congestion descriptor first went through;
the bench then gained its peer congestion step and sixth device.

Sign-off
========

Run 134 judged run 124's layout at 850 MHz, to see every check's verdict on
a routed patch before timing closed. ``equiv``, ``rtl``, ``bench``,
``coverage``, ``mutants``, ``gatesim``, ``drc`` and ``lvs`` passed. It
failed ``slack`` (-257.0 ps at SS into ``pacing_wdata[2][30]``),
``electrical`` (35 pins over the 320 ps slew at SS, the worst 505 ps at a
new cell's input driven by a base cell), ``frozen`` (M5 to M7 and V4 to V6
changed, which the first configurations held while the trimmed nets lost
stubs there), ``levels`` (the working build's deep partition GDS had been
written again since its last sign-off run) and ``record``. Runs 135 and
136 signed off the deep partition again in the working build, with the same
figures as release 1.6's runs 117 and 118.

Run 137 signed off run 131's layout at 850 MHz (SIGNOFF PASS, +196.4 ps);
run 138 on the same layout at 1 GHz had passed ``slack``, ``frozen`` and
``electrical`` when it was stopped for the final layout. Runs 139 and 140,
both with ``--record``, signed off run 133's layout. The following table
gives their main figures against release 1.6's runs 119 and 120.

==============================  =============  =============  =============  =============
Figure                          Base 850 MHz   ECO 2 850 MHz  Base 1 GHz     ECO 2 1 GHz
==============================  =============  =============  =============  =============
run                             119            139            120            140
verdict                         PASS           PASS           PASS           PASS
setup slack, SS                 +226.4 ps      +224.2 ps      +50.4 ps       +48.2 ps
hold slack, FF (3 ps floor)     +7.8 ps        +8.4 ps        +7.8 ps        +8.4 ps
placed cells (14,500)           14,192         14,275         14,192         14,275
cell area (2,540 um^2)          2,431.5        2,440.2        2,431.5        2,440.2
workload power, TT              88.35 mW       88.35 mW       94.73 mW       94.73 mW
IR drop, worst rail             0.90%          0.85%          1.06%          1.00%
cells added, removed, growth                   118, 35, 83                   118, 35, 83
nets rerouted (goal 231)                       231                           231
mutants, all and control        29, 20         29, 20         29, 20         29, 20
run time                                       18 min 40 s                   15 min 56 s
==============================  =============  =============  =============  =============

The worst setup path of both grades is the base's, from ``els_desc_ready``
into the descriptor FIFO's skid gate; the lookup's worst is an age register
(+275.0 ps and +99.0 ps). The worst hold path is a pacing memory's write
data at FF (+8.4 ps).

Own checks, hand-off and masks
==============================

``make OUTLINE=deep checks-eco-escalation`` and ``checks-eco-escalation-1g``
passed all 13 checks at each grade on the ECO'd top with the deep partition
kept. Flat timing across both levels gave +212.8 ps and +36.8 ps setup at
SS, and hold +30.2 ps at SS and +8.7 ps at FF, the base's figures but for
0.6 ps of hold at FF. The clock-path slew at the pacing memories' gate rose
from 68.7 to 68.9 ps of the 70 ps allowed; the tree's cells and wires are
unchanged, and the coupling of the new wiring beside it is the cause. Port
skew across levels is 13.9 to 33.5 ps at SS, IR drop summed 1.205% and
1.415%, SLVT 4.1% of the top's cells, channels 8.0 to 9.1 um. The decap
report keeps every spare cluster's free sites as in the base, 77.5% of the
free rows hold decap (77.7% in the base), and the buffer census counts 57 of
the new cells as buffers and inverters between registers. No spare cell was
used.

``make OUTLINE=deep handoff-eco-escalation`` wrote the ECO'd top's views of
both grades into ``build/handoff_deep_eco2/``. The content checks, the SDC
comparison (0.00 ps in one session) and the 12 timing views (worst 2.94 ps)
passed. The abstract comparison first failed: the ECO's LEF lists the
supply pins first, since the ECO's database was read from its DEF, and the
base's last. The comparison now puts the pin blocks in name order
(``scripts/lef_pins.py``), and a bad input with a pin block moved passes
while one with a rectangle 1 nm wider fails; the abstract then equals the
base's.

``make OUTLINE=deep report-eco-escalation-masks`` found every front-end
layer and M1 to M7 with V0 to V6 changed within x = 166 to 271 um and y =
22 to 143 um, and M8, M9 and V7 to V9 unchanged (``doc/release_1.7.rst``,
section 5).

Continuous integration
======================

``make ci`` now runs the ECO's patched bench with coverage and mutants
(``signoff run signoff/fpin_top_deep_eco2.toml --only
lock,design,bench,coverage,mutants``) and ``make
test-eco-escalation-bench``, and ``.ci/run`` installs ``patch``. On a fresh
clone of commit ``c178a9f``, alone on the machine, ``.ci/run`` passed in 21
min 41 s (1,301 s), over the 20 minutes that CI aims at: the four function
runs took about 16 minutes one after another. With the four side by side at
five jobs each, a fresh clone of commit ``ff33655`` passed in 13 min 1 s
(781 s), alone on the machine. A run beside sign-off and layout runs, on
commit ``48598d1``, had taken 26 min 14 s.

Rebuild from a fresh clone
==========================

``make FLOW_THREADS=8 eco-escalation`` in a fresh clone with an empty build
folder stopped twice on a missing prerequisite, which the working build had
hidden: the ECO's synthesis ran before the row partition's views existed,
and the patch before the deep base's final netlist. Both were fixed
(commits ``3d23a6e`` and ``51e5bbe``) and the same clone's make went on from
where it stopped. It rebuilt the deep base, which passed ``eco/base_deep/``
on all 34 and 48 layers, and wrote the ECO's final DEF, netlist and edit
list byte for byte as the working build's run 133. The build was not made
again from empty after the fixes.

Not run
=======

The clean-clone ``make signoff`` of the ten configurations was not run. The
sign-off runs above were made one at a time in the working build, where
``make`` had rebuilt the deep base that ``eco/base_deep/`` pins and the ECO
stage had written the same DEF as run 133.
