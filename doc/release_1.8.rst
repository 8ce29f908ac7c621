..
   ---------------------------------------------------------------------------
   release_1.8.rst  Release 1.8 of Bakerite-FPIN
   ---------------------------------------------------------------------------

===========================
Bakerite-FPIN release 1.8
===========================

1 Release
=========

Release 1.8 of Bakerite-FPIN at commit ``fcaefdf`` is release 1.7 with the
deep outline's top laid out again from its clock tree stage. Each top
memory's clock gate now takes its tap in the register tree only from nets
that keep the gate's clock pin at 61 ps or less at SS on placement's
estimate, where release 1.7 allowed 65 ps (specification, section 9.5).
RTL, constraints, testbench and the other layout stages are those of
release 1.7. Every row outline tap was already within the new bound, so
the row outline's layouts, the deep partition and their hand-off views are
the same as release 1.7's, shape for shape.

One ``make signoff`` on a fresh clone with an empty build folder built both
outlines and gave SIGNOFF PASS in all eight configurations (runs 155 to
162, run record 34), and the hand-offs, the view checks and the own checks
of both outlines at both grades passed.

2 Deep top
==========

The following table gives the deep top's figures that changed, at 850 MHz
and at 1 GHz.

=============================================  ==============  ==============
Figure                                         Release 1.7     Release 1.8
=============================================  ==============  ==============
run, 850 MHz and 1 GHz                         149, 150        161, 162
worst clock tree pin at SS (own check)         71.5 ps         69.6 ps
clock pin of pacing memory 2's gate at SS      71.5 ps         60.3 ps
setup slack at SS, 850 MHz                     +277.9 ps       +264.4 ps
setup slack at SS, 1 GHz                       +101.9 ps       +88.4 ps
hold slack at FF                               +8.1 ps         +10.0 ps
placed cells (goal 14,500)                     14,249          14,240
cell area (goal 2,540 um^2)                    2,463.1 um^2    2,471.7 um^2
workload power at TT, 850 MHz                  88.28 mW        88.27 mW
workload power at TT, 1 GHz                    94.65 mW        94.64 mW
IR drop, worst rail, 850 MHz                   0.60%           0.54%
port skew                                      21.6 ps         16.6 ps
flat hold at FF across both levels             +8.1 ps         +10.1 ps
scan_en settling at SS across both levels      1,006.4 ps      957.7 ps
=============================================  ==============  ==============

The worst tree pin of the deep top is now the clock gate of the core access
requests (``u_core_access.u_request_gate``), at 0.4 ps under the check's
bound. The gates of pacing memories 2 and 3 find no tap within 61 ps on the
estimate and take the net of least slew, as before, and read 60.3 and
66.3 ps routed.

3 What was not run
==================

No dynamic drop analysis was made, and the memories have typical views only,
so power, IR drop and the memory paths are estimates.
