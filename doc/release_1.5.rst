..
   ---------------------------------------------------------------------------
   release_1.5.rst  Release 1.5 of Bakerite-FPIN
   ---------------------------------------------------------------------------

===========================
Bakerite-FPIN release 1.5
===========================

1 Release
=========

Release 1.5 of Bakerite-FPIN is a new base spin of both levels at commit
``cfa7cc3``, closed at 1 GHz and signed off at two grades on the same
layouts and masks: the 850 MHz grade (``fpin_part``, ``fpin_top``) and the
1 GHz grade (``fpin_part_1g``, ``fpin_top_1g``). The base carries the
congestion severity codes of FC-LS-5, which release 1.4 made in metal
only, and a skid register at the descriptor FIFO's ELS port. Latency,
update rate, the full-load waits, the register map, the outline, pins, pin
order and macro map are those of release 1.4. One ``make signoff`` from a
fresh clone of the release commit, with an empty build folder, built both
levels once and signed off all four configurations (runs 96 to 99), then
both grades' hand-offs and own checks, in 70 min 16 s (run record 29).
Later commits change only documents, run records and the release build's
layer digests in ``eco/base/``.

2 Grades
========

The grades are given in the following table. Every mask is new, so the
chip owner replaces the whole block against release 1.4.

=======  =================================  ============  ===========  ====================
Grade    Configurations                     ``clk_core``  ``clk_axi``  Workload power goals
=======  =================================  ============  ===========  ====================
850 MHz  ``fpin_part``, ``fpin_top``        1.176 ns      2.352 ns     19.8 and 96.0 mW
1 GHz    ``fpin_part_1g``, ``fpin_top_1g``  1.000 ns      2.000 ns     21.8 and 105.6 mW
=======  =================================  ============  ===========  ====================

The outside delays are 470 ps (``ll_``), 530 ps (``els_``) and 1,100 ps
(``axi_``) at both grades. Scan shift runs at 10 ns at both.

3 Changes from release 1.4
==========================

The changes are listed in the following table. Run record 28 gives the
runs that decided them.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Change
     - Where
   * - Severity codes 00h, F1h, F7h in the RTL, with the patched bench and model
     - ``rtl/fpin_desc_build.sv``, ``tb/``, ``model/``
   * - Skid register at the ELS port, ten stored beats of twelve
     - ``rtl/fpin_desc_fifo.sv``
   * - Constraints and sign-off configurations of the 1 GHz grade, synthesis and layout at 1 GHz
     - ``constraints/*_1g.sdc``, ``signoff/*_1g.toml``, ``designs/*_1g.json``
   * - Partition synthesized at the higher effort
     - ``flow/flow.mk``, ``tools/synth.tcl``
   * - Top balance by tree steps and the partitions' leaf driver sizes
     - ``flow/fpin_top/post_cts.tcl``
   * - Memory gate taps within 65 ps of slew
     - ``flow/fpin_top/post_cts.tcl``
   * - No cells in the top row under the north pins
     - ``flow/fpin_top/pdn.tcl``
   * - No ELS hold margin in the top's layout constraints, and 10 ps more hold at the partition's ``ll_`` inputs in its layout
     - ``constraints/fpin_top_flow.sdc``, ``constraints/fpin_part_flow.sdc``
   * - Scan order gives a port left on a logic net its own buffer
     - ``flow/scan_order.tcl``
   * - Hand-off, SDC comparison and own checks at both grades, functional reference registers, clock-path slew 5 ps under the limit
     - ``flow/handoff.mk``, ``tools/checks.mk`` (``make checks-1g``)
   * - Layout stage, view and picture keys without the checkout's path
     - ``flow/flow.mk``, ``flow/backend.mk``
   * - ECO 1's stage and configuration off main
     - release 1.4 builds from ``bf8b945``

4 Worst paths
=============

The worst setup slack by path class at SS before and after is given in
the following table (``scripts/path_classes.py``, func mode). Before is
release 1.4's sign-off at 850 MHz, after is this release's at 1 GHz, with
176 ps less period.

=======================================  =================  =================  =====================================
Class                                    1.4 at 850 MHz     1.5 at 1 GHz       What fixed it
=======================================  =================  =================  =====================================
fpin_part ``u_congestion_monitor``       +72.4 ps           +34.4 ps           faster cells from synthesis at 1 GHz
fpin_part bin loop, from memory          +105.9 ps          +49.8 ps           the same, no stage added
fpin_part ``u_event_queues``             +138.4 ps          +66.3 ps           the same
fpin_top ELS input to the FIFO           +42.6 ps           +133.4 ps          skid register
fpin_top ``u_lookup``                    +186.0 ps          +119.2 ps          faster cells from synthesis at 1 GHz
=======================================  =================  =================  =====================================

The shares of the threshold flavours are given in the following table
(``make check-vt``). Release 1.4 held 93% RVT cells.

==========  =======  ======  ======  ======
Level       Cells    LVT     RVT     SLVT
==========  =======  ======  ======  ======
fpin_part   29,987   7.8%    89.0%   3.2%
fpin_top    14,251   5.5%    89.9%   4.6%
all levels  134,199  7.6%    89.1%   3.4%
==========  =======  ======  ======  ======

5 Sign-off status
=================

All four configurations gave SIGNOFF PASS in the same ``make signoff``. The
main figures are given in the following table, with release 1.4's at
850 MHz for comparison.

===================================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                               part 1.4    part 850    part 1 GHz  top 1.4     top 850     top 1 GHz
===================================  ==========  ==========  ==========  ==========  ==========  ==========
run                                  76          96          97          77          98          99
setup slack, SS, both modes          +72.4 ps    +210.4 ps   +34.4 ps    +42.6 ps    +295.2 ps   +119.2 ps
hold slack, FF (floor 3 ps)          +9.0 ps     +7.3 ps     +7.3 ps     +10.8 ps    +8.9 ps     +8.9 ps
placed cells (goal)                  31,587      29,987      29,987      13,724      14,251      14,251
                                                 (32,900)                            (14,500)
cell area, um^2 (goal)               4,657.9     4,628.8     4,628.8     2,427.1     2,476.8     2,476.8
                                                 (4,850)                             (2,540)
workload power, TT                   19.22 mW    19.33 mW    20.86 mW    87.99 mW    88.47 mW    94.88 mW
IR drop, worst rail                  0.25%       0.50%       0.59%       0.62%       0.62%       0.67%
logic cells of the synthesis         28,694      26,909      26,909      8,809       9,174       9,174
===================================  ==========  ==========  ==========  ==========  ==========  ==========

The grade cost no area against the 850 MHz layouts of release 1.4 in the
partition (29.1 um^2 less, since the higher synthesis effort took what the
faster cells added) and 49.7 um^2 at the top, mostly the skid register.
Power at 850 MHz rose by 0.11 mW in the partition and 0.48 mW at the top,
and the 1 GHz grade adds 1.53 and 6.41 mW over it.

The own checks of the same run gave the following figures at each grade.

=============================================  ==========================  ==========================
Check                                          850 MHz                     1 GHz
=============================================  ==========================  ==========================
flat timing, func, setup at SS                 +210.2 ps                   +34.2 ps
flat timing, hold at SS and FF (floor 3 ps)    +20.3 ps, +8.9 ps           +20.3 ps, +8.9 ps
port skew across levels, SS and FF             24.7 to 35.6 ps, 3.2 to     the same, of 50 ps
                                               5.8 ps, of 58.8 ps
IR sum of both levels, worst rail (3%)         1.13%                       1.26%
clock-path slew, worst tree pin (70 ps)        67.0 ps                     67.0 ps
hand-off SDC against the constraints           0.00 ps                     0.00 ps
=============================================  ==========================  ==========================

Scan shift through all 20 chains, four-state reset on RTL and netlists,
the 1,170 clock gates, the channels (8.0 to 9.2 um), the buffer census,
decap (65.3% and 77.6% of the free rows) and the spares (30 and 29
clusters, within 13.57 and 14.82 um of every register) passed at both
grades.

6 Open items
============

None of the following fails a check. Each is also listed in the README.

* The partitions' ``ll_`` registers stand 24.7 to 35.6 ps before the top's
  reference at SS and 3.2 to 5.8 ps before it at FF. The trees are balanced
  at FF, and cells' delays grow more from FF to SS than the trunk's wires.
* A new surviving control mutant of the partition (bit 4 of a port's
  peer-congestion hit count) needs a better test.
* The metal-only ECO scripts have no test of their own.

7 Not run or not checked
========================

The following was not run or not checked for this release.

* No grade faster than 1 GHz was tried.
* Power and IR drop rest on the memories' typical-only views and on the
  workload run without cell delays, so they are estimates.
* The hand-off Liberty views of both grades were checked for content, and
  not compared with a timing run on the netlists and SPEF.
