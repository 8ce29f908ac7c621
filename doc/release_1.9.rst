..
   ---------------------------------------------------------------------------
   release_1.9.rst  Release 1.9 of Bakerite-FPIN
   ---------------------------------------------------------------------------

===========================
Bakerite-FPIN release 1.9
===========================

1 Release
=========

Release 1.9 of Bakerite-FPIN at commit ``4789f03`` is release 1.8 with the
top of both outlines laid out again from its clock tree stage. After the
memory taps are chosen, every load of the tops' register trees that lies
more than 80 um from its driver takes a BUFx12f half way (specification,
section 9.5): nine repeaters in the row top and three in the deep top. The
own clock slew check now reads the parasitics that each grade's sign-off
run extracts, and checks the top in the modes at both ends of the
``clk_axi`` window too. RTL, constraints, testbench and the partitions'
layouts are those of release 1.8, and the partitions' hand-off views and
layer digests are the same.

Release 1.8's row top read 80.4 ps at SS and 75.1 ps at TT at the input of
``clkbuf_2_1_0_clk_core`` on sign-off's parasitics, over the constraints'
clock-path limit of 75 ps, and its deep top 70.8 ps at the core access
request gate, over the 70 ps that the own check holds. The own check had
read the layout's own extraction and passed both (run record 35).

One ``make signoff`` on a fresh clone with an empty build folder built both
outlines and gave SIGNOFF PASS in all eight configurations (runs 168 to
175), and the hand-offs, the view checks and the own checks of both
outlines at both grades passed. The clone stood outside the folder that
holds the locked limits, so each run's ``lock`` check had nothing to compare
and was not applicable. ``signoff run --only lock`` of all eight
configurations passed on the same commit in the project's checkout.

2 Tops
======

The following table gives the tops' figures that changed.

==============================================  ==================  ==================
Figure                                          Release 1.8         Release 1.9
==============================================  ==================  ==================
row top runs, 850 MHz and 1 GHz                 157, 158            170, 171
worst tree pin at SS, sign-off's parasitics     80.4 ps             60.6 ps
setup slack at SS, 850 MHz and 1 GHz            +278.1, +102.1 ps   +247.5, +71.5 ps
hold slack at FF                                +8.9 ps             +9.4 ps
placed cells (goal 14,500)                      14,207              14,244
cell area (goal 2,540 um^2)                     2,492.4 um^2        2,491.9 um^2
workload power at TT, 850 MHz and 1 GHz         87.98, 94.30 mW     88.04, 94.36 mW
port skew at SS, ``clk_core`` in func           14.9 ps             14.5 ps
deep top runs, 850 MHz and 1 GHz                161, 162            174, 175
worst tree pin at SS, sign-off's parasitics     70.8 ps             63.6 ps
setup slack at SS, 850 MHz and 1 GHz            +264.4, +88.4 ps    +241.2, +65.2 ps
hold slack at FF                                +10.0 ps            +9.9 ps
placed cells (goal 14,500)                      14,240              14,314
cell area (goal 2,540 um^2)                     2,471.7 um^2        2,460.6 um^2
workload power at TT, 850 MHz and 1 GHz         88.27, 94.64 mW     88.29, 94.66 mW
==============================================  ==================  ==================

The worst setup path of both tops is the pacing age in the lookup. The
flat timing check across both levels reads the same setup slack as before
(+246.0 and +214.5 ps at 850 MHz), which the partitions set. The hand-off
SDC files keep their constraints and take new reference registers
(integration notes, section 2.4).

3 What was not run
==================

No dynamic drop analysis was made, and the memories have typical views only,
so power, IR drop and the memory paths are estimates. The repeaters are
placed by distance and were not compared with a slew estimate that follows
sign-off's extraction.
