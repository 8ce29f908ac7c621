..
   ---------------------------------------------------------------------------
   release_1.0.rst  Release 1.0 of Bakerite-FPIN
   ---------------------------------------------------------------------------

===========================
Bakerite-FPIN release 1.0
===========================

1 Release
=========

Release 1.0 of Bakerite-FPIN is the design at commit ``1a5f68b``. It is the
fabric performance impact notification engine of a 64-port 64GFC Fibre
Channel switch on ASAP7 at 850 MHz, built as the top ``fpin_top`` with four
copies of the hardened partition ``fpin_part``. One ``make signoff`` from a
fresh clone of that commit, with an empty build folder, built both levels to
GDS and signed both off (runs 40 and 41). Later commits change only
documents and run records.

2 Delivered
===========

The release holds the following.

=======================  ====================================================
Item                     Content
=======================  ====================================================
RTL                      31 SystemVerilog modules, frozen at ``d2b915b``
Specifications           ``doc/interface.rst`` (ports, registers, resets,
                         ordering), ``doc/specification.rst`` (plan,
                         floorplan, clocking, size, timing)
Verification             self-checking testbench of 12 runs with its
                         reference model, and the reset, scan and clock gating
                         benches
Flow                     constraints by level and mode, synthesis, floorplan,
                         power grid, scan, placement, clock trees, routing,
                         post-route repair, GDS and views, all run by ``make``
Hand-off views           merged GDS, LEF abstract, Liberty views of both modes
                         at SS, TT and FF, netlists, SPEF and SDC, built by
                         ``make handoff`` and described in
                         ``doc/integration.rst``
Records                  ``runs/runs.csv`` and the records of every run that
                         decided something, failed runs included
=======================  ====================================================

3 Sign-off status
=================

Both levels gave SIGNOFF PASS in the same ``make signoff``, and every own
check of ``make checks`` passed in it. The main figures are given in the
following table.

===================================  ==============  ==============
Figure                               fpin_part       fpin_top
===================================  ==============  ==============
verdict                              SIGNOFF PASS    SIGNOFF PASS
run                                  40              41
setup slack, SS, both modes          +78.4 ps        +211.7 ps
hold slack, FF, both modes           +13.6 ps        +8.0 ps
IR drop, worst rail                  0.42%           0.80%
workload power, TT                   24.83 mW        128.06 mW
clock slew at registers, TT          38.4 ps         45.7 ps
port skew                            7.5 ps          12.1 ps
DRC and router violations            0               0
logic cells                          28,930          8,770
placed cells                         32,351          17,290
mutants, all and control             29/30, 20/20    29/30, 20/20
===================================  ==============  ==============

The own checks of the same run gave the following figures.

======================================  =====================================
Check                                   Result
======================================  =====================================
flat timing, func, SS setup, FF hold    +78.3 ps, +6.6 ps
IR sum of both levels, worst rail       1.21% (limit 3%)
clock-path slew, worst tree pin         54.7 ps and 62.5 ps (limit 75 ps)
port skew across levels                 6.7 ps SS, 17.7 ps FF (bar 58.8 ps)
SLVT share, all levels                  2.1% of 146,694 cells (limit 35%)
channels between partitions             8.0 to 9.2 um (limit 12 um)
scan shift                              20 chains
four-state reset                        RTL and netlists, no unknown control
clock gating                            1,098 gates still while idle
======================================  =====================================

4 Open items
============

None of the following fails a check. Each is also listed in the README.

* The logic comes to 124,490 cells in all levels against about 116,000
  planned, at the smallest queue depth. Section 6 of the specification
  gives each unit's count.
* Two mutants survive. Top mutant 19 keeps an idle lane's clock running and
  changes no output, and the clock gating check catches it. Partition
  mutant 28 changes only the first arbitration order after a reset, which the
  interface specification leaves free.
* The top's hold slack at FF is +8.0 ps in sign-off and +6.6 ps across both
  levels.
* The partition's global route leaves one track of overflow on M3, which
  detailed routing clears.
* The hand-off SDC sources the sign-off helper for its port budgets, the
  memories are empty cells in the GDS, and the layout holds filler cells
  but no decap cells or metal fill.

5 Not run or not checked
========================

The following was not run or not checked for this release.

* The hand-off Liberty views were not compared with a timing run on the
  netlists and SPEF. They were checked for content only.
* Power and IR drop rest on the memories' typical-only views and on the
  workload run without cell delays, so they are estimates.
* The partitions' views are functional, so the top's sign-off in shift mode
  times no setup into the partitions' scan inputs. The flat timing check
  times those paths.
* No test pattern generation or fault coverage was run beyond the scan shift
  simulation.
* The clock gating check runs on the RTL only, with one stimulus.
