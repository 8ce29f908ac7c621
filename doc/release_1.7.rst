..
   ---------------------------------------------------------------------------
   release_1.7.rst  Release 1.7 of Bakerite-FPIN
   ---------------------------------------------------------------------------

===========================
Bakerite-FPIN release 1.7
===========================

1 Release
=========

Release 1.7 of Bakerite-FPIN at commit ``ff379ab`` is a new layout of both
levels in both outlines. It mends three faults at the ports of
``fpin_top``, times ``scan_en`` in shift mode, requires and signs off a
window of 50 ps between the pin edges of ``clk_axi`` and ``clk_core``,
keeps every scan chain off the first stage of a synchronizer, and builds
the deep chip's pacing rule from the RTL.
The release build was made from a fresh clone with an empty build folder
and signed off all eight configurations with SIGNOFF PASS (runs 143 to
150). Two fixes that the run showed, to the top configurations' reset
crossings in shift and to the hand-off SDC's plain form, were taken in
during the run at commits ``0db9dc7`` and ``08e72c4``. Neither is read by
a layout stage (run record 33).

2 Changes at the ports
======================

The following table gives each change with the test that fails on release
1.6 and passes on release 1.7.

=====================================  ============================================  ==========================================
Change                                 Behaviour in release 1.7                      Test
=====================================  ============================================  ==========================================
congestion or peer notification        a raise for the bit in flight merges into     ``+test=congestion_credit``,
granted at a period end                it, so each period end's state is sent        ``+test=peer_credit`` of the partition's
                                       once (interface specification, 5.5)           port bench, ``+test=congestion_credit``
                                                                                     of the top's
event or register strobe at the edge   ignored, since the partition's capture        ``+test=reset_edge`` of both port benches
before the partition's reset ends      takes its registered reset (section 2.3)
AXI access accepted in the last        SLVERR with read data 0 and no effect, the    ``+test=axi_reset`` of the top's port
``clk_axi`` cycle of a core reset      reset tested at acceptance (section 3.5)      bench
=====================================  ============================================  ==========================================

No register was added or removed. The port benches are extra benches of
every configuration, so sign-off's coverage and mutant runs and CI take
them.

3 Deep chip's pacing rule
=========================

The deep chip's escalation rule of pacing (interface specification,
section 6.3), which ECO 2 added to release 1.6's deep top in all layers, is
now in ``fpin_lookup`` behind the parameter ``PACE_ESCALATION``, which
``fpin_top`` takes from the define ``FPIN_PACE_ESCALATION``. The deep
outline's top is synthesized with the define and the row outline's
without it. The deep top's sign-off reads the deep chip's design lists
(``make deep-design``), whose model and bench carry the same rule. ECO 2's
scripts and configurations stay in ``eco/escalation/`` and ``signoff/``
outside the build and CI; they run at commit ``e15a57a``.

4 Timing of scan_en and of the clock window
===========================================

Shift mode no longer holds ``scan_en``, so its paths to every scan flop and
clock gate are timed against the tester's 3 ns at every corner, in each
level's sign-off and flat across both levels. The top's shift views carry
its setup and hold arcs.

The chip must bring ``clk_axi``'s pin edge within 50 ps of ``clk_core``'s
(integration notes, section 3.1). The layout and the hand-off SDC take the
window as 50 ps of uncertainty on the paths between the two clocks, and
sign-off times each end of it in the modes ``func_axi_early`` and
``func_axi_late``, with ``clk_axi``'s source latency moved by 50 ps.

5 Sign-off status
=================

All eight configurations gave SIGNOFF PASS on the release build (runs 143
to 150, run record 33), each with ``--record``, so that ``runs/signoff.csv``
holds their figures. The main figures are given in the following table.

============================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Figure                        part 850    part 1G     top 850     top 1G      deep part   deep part   deep top    deep top
                                                                              850         1G          850         1G
============================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
run                           143         144         145         146         147         148         149         150
setup slack, SS               +251.0 ps   +75.0 ps    +278.1 ps   +102.1 ps   +218.1 ps   +42.1 ps    +277.9 ps   +101.9 ps
hold slack, FF (3 ps floor)   +6.0 ps     +6.0 ps     +8.9 ps     +8.9 ps     +10.1 ps    +10.1 ps    +8.1 ps     +8.1 ps
placed cells (32,900,         29,951      29,951      14,207      14,207      30,168      30,168      14,249      14,249
14,500)
cell area, um^2 (4,850,       4,633.2     4,633.2     2,492.4     2,492.4     4,649.3     4,649.3     2,463.1     2,463.1
2,540)
workload power, TT            19.22 mW    20.73 mW    87.98 mW    94.30 mW    19.31 mW    20.83 mW    88.28 mW    94.65 mW
IR drop, worst rail           0.40%       0.47%       0.62%       0.67%       0.39%       0.46%       0.60%       0.70%
port skew                     19.8 ps     19.8 ps     17.9 ps     17.9 ps     15.8 ps     15.8 ps     21.6 ps     21.6 ps
============================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

The own checks passed at both grades in both outlines (``make checks`` and
``make checks-1g``) but one, as did the hand-off content check and SDC
comparison (0.00 ps in one session at every corner and mode) and the timing
view check of every Liberty view. The clock slew check fails on the deep
top, where the clock gate of pacing memory 2 sees 71.5 ps at SS against the
70 ps that the check holds every tree pin to, within the constraints' 75 ps.
It stands in ``signoff/pending``, so the deep outline is not fully signed
off. The integration notes give the checks' figures.

6 Costs and margins
===================

The port mends add no register. Sign-off counts 9,113 logic cells in the
synthesized row top and 9,109 in the deep top, with its pacing rule,
against 9,174 in release 1.6, and 26,656 in the partition against 26,909.
With the window taken as uncertainty, the worst hold slack of the paths
between the clocks is +12.2 ps at FF in the row outline (own flat check),
where release 1.6's layout would have missed by 26.3 ps. The row top's
worst clock tree pin is at 68.2 ps of the 70 ps that the own check holds
it to.

7 What was not run
==================

The release was not signed off by one uninterrupted ``make signoff`` (run
record 33). No dynamic drop analysis was made, and the memories have typical
views only, so power, IR drop and the memory paths are estimates.
