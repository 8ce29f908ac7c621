..
   ---------------------------------------------------------------------------
   release_1.3.rst  Release 1.3 of Bakerite-FPIN
   ---------------------------------------------------------------------------

===========================
Bakerite-FPIN release 1.3
===========================

1 Release
=========

Release 1.3 of Bakerite-FPIN is the design at commit ``c1fc274``. Its base
layers are ready for a fix in metal only: both levels hold clusters of spare
cells within 15 um of every register, and decap in at least half of their
free row area. Everything else is held: function, latency, update rate,
register map, power and every timing, IR, Vt, die, test and hand-off target
of release 1.2 (commit ``0ccd7dd``), with the goals of this release (at most
31,700 placed cells and 4,690 um^2 in the partition, 14,500 and 2,540 um^2
at the top, and at least 3 ps of hold at FF at each level and across both).
No RTL file changed. One ``make signoff`` from a fresh clone of the release
commit, with an empty build folder, built both levels to GDS and signed
both off (runs 71 and 72). Later commits change only documents and run
records.

2 Changes from release 1.2
==========================

The changes are listed in the following table. Run record 24 gives their
causes and the runs that decided them, and the design specification,
section 12, the rules.

==================================  =============================================
Change                              Where
==================================  =============================================
Spare cell clusters, 13 cells       ``flow/spare_cells.tcl``,
each, placed for the registers      ``flow/spare_centers.py``, before the resize
and fixed                           step of placement
Spare flops and clock gates         ``flow/spare_lock.tcl``, at the start of
dont_touch once the tree has        each level's ``post_cts.tcl``
wired them
Decap before detailed routing       ``flow/decap.tcl``
Post-route repair refills filler    ``flow/eco.tcl``
only and keeps the decap
Placement repairs setup only        ``flow/place_repair.tcl``
ELS input hold margin of 60 ps in   ``constraints/fpin_top_flow.sdc``
the top's layout constraints, for
flat timing
A buffer behind every scan_in       ``flow/scan_stitch.tcl``
port
Scan order names a rebuilt          ``flow/scan_order.tcl``
scan_out buffer again
Spare report, decap report, spare   ``make report-spares``,
kind of the buffer census           ``make report-decap``,
                                    ``make report-buffer-census``
Flat timing fails under the 3 ps    ``make check-flat``
hold floor
Clock slew check lists the spare    ``make check-clock-slew``
clock gates' open outputs
Pictures with the spare clusters    ``make all``, ``make spare-map``
marked, spare cluster maps
==================================  =============================================

The testbench and the reference model are those of release 1.2, unchanged.

3 Spare cells and decap
=======================

The spare and decap figures of each level are given in the following table
(``make report-spares``, ``make report-decap``).

====================================================  ==============  ==============
Figure                                                fpin_part       fpin_top
====================================================  ==============  ==============
spare clusters, cells                                 28, 364         29, 377
largest register-to-spare distance, any function      13.82 um        14.67 um
decap cells, area                                     12,880,         40,392,
                                                      1,430.9 um^2    9,706.4 um^2
decap share of the free row area                      64.7%           77.5%
fewest free sites beside a spare cluster              13              20
decap capacitance, estimate                           22.4 pF         181.3 pF
====================================================  ==============  ==============

The following pictures show each level's routed layout with its spare
clusters marked by name. The partition's clusters stand in every copy; the
top's picture shows the top's own.

.. image:: img/fpin_part_spares.png

.. image:: img/fpin_top_spares.png

The integration notes, section 11, give every cluster's place.

4 Sign-off status
=================

Both levels gave SIGNOFF PASS in the same ``make signoff``, with the goals of
this release, and every own check of ``make checks`` passed in it. The main
figures of both releases are given in the following table.

===================================  ==============  ==============  ==============  ==============
Figure                               fpin_part 1.2   fpin_part 1.3   fpin_top 1.2    fpin_top 1.3
===================================  ==============  ==============  ==============  ==============
verdict                              SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
run                                  60              71              61              72
placed cells (goal of 1.3)           31,042          31,587          13,462          13,724
                                                     (31,700)                        (14,500)
cell area, um^2 (goal of 1.3)        4,589.4         4,657.9         2,379.9         2,427.1
                                                     (4,690)                         (2,540)
setup slack, SS, both modes          +30.4 ps        +72.4 ps        +100.1 ps       +42.6 ps
hold slack, FF, both modes           +7.3 ps         +9.0 ps         +5.5 ps         +10.8 ps
(floor: 3 ps)
IR drop, worst rail                  0.39%           0.25%           0.61%           0.62%
workload power, TT                   19.08 mW        19.22 mW        87.23 mW        87.99 mW
clock power, TT                      1.416 mW        1.489 mW        0.617 mW        0.726 mW
clock slew at registers, TT          39.4 ps         37.5 ps         43.1 ps         42.7 ps
register clock skew                  21.0 ps         22.6 ps         39.9 ps         24.7 ps
port skew                            10.3 ps         10.2 ps         16.3 ps         8.0 ps
clock latency                        205 ps          202 ps          398 ps          394 ps
DRC and router violations            0               0               0               0
logic cells                          28,694          28,694          8,815           8,809
mutants, all and control             29/30, 20/20    29/30, 20/20    29/30, 20/20    29/30, 20/20
===================================  ==============  ==============  ==============  ==============

Latency (4 cycles), update rate (4.00 per cycle), the full-load waits (19
and 35 cycles) and the register map are unchanged, by the same bench.

The own checks of the same run gave the following figures.

======================================  ==================  ==================
Check                                   1.2                 1.3
======================================  ==================  ==================
flat timing, func, SS setup             +30.3 ps            +72.4 ps
flat timing, hold at SS and FF          +5.9 ps, +4.7 ps    +27.4 ps, +9.6 ps
                                                            (floor 3 ps)
IR sum of both levels, worst rail       1.00%               0.87% (limit 3%)
clock-path slew, worst tree pin         58.6 and 65.5 ps    53.0 and 74.3 ps
                                                            (limit 75 ps)
port skew across levels, SS and FF      46.6 and 8.8 ps     49.2 and 14.0 ps
                                                            (limit 58.8 ps)
SLVT share, all levels                  1.8% of 137,630     2.5% of 140,072
                                        cells               cells
channels between partitions             8.0 to 9.2 um       8.0 to 9.2 um
scan shift                              20 chains           20 chains
four-state reset                        RTL and netlists    RTL and netlists
clock gating                            1,170 gates         1,170 gates (RTL)
hand-off SDC against constraints        0.00 ps             0.00 ps at every
                                                            corner and mode
spare reach, decap share                not built           see section 3
======================================  ==================  ==================

5 Margins
=========

Setup rose in the partition and fell at the top. The partition's
setup-only repair after placement remapped more logic than the combined
repair of 1.2 (718 cells against 208) and left the partition at +72.4 ps.
The top's worst setup path now runs from ``els_desc_ready`` into the
descriptor FIFO, at +42.6 ps: the hold buffers that the flow's 60 ps margin
on that input brings in for flat timing lengthen it (run record 24). Before
that margin the top stood at +182.4 ps. Hold rose to +9.0 ps in the
partition and +10.8 ps at the top, and flat hold across both levels is
+27.4 ps at SS and +9.6 ps at FF, all over the 3 ps floor.

The top's worst clock-path slew is 74.3 ps of the 75 ps limit at SS, at the
clock gate of a pacing memory (``u_lookup.g_ram[2].u_pace_ram``), against
65.5 ps in 1.2. The memory taps were left as they are.

The partition's IR drop fell from 0.39% to 0.25% of its supply. The drop
analysis does not see decap, and the cause of the change was not traced.

6 Open items
============

None of the following fails a check. Each is also listed in the README.

* The logic comes to 123,585 cells in all levels against about 116,000
  planned, at the smallest queue depth, and the layouts place 140,048, of
  which 1,833 are spare cells.
* Two mutants survive, the same as in 1.0 to 1.2 (top 19 and partition 28),
  each argued in run record 13.
* The top's balance adds delay in steps of about 14 ps and stops within
  8 ps, so its hold buffers on the partitions' ``ll_`` pins can come back
  with a small change of its tree: a layout of this work that stopped 4.0 ps
  late held 272 of them, the release layout none (run record 24). The
  partition's clock tree (about 200 ps at SS) was not made shallower.
* The router's extraction reads the partitions' clock pins about 6 ps early
  at FF against sign-off's, which the top's post-route margin of 10 ps
  covers.
* The top's clock-path slew is 74.3 ps of 75 ps at one pacing memory's
  clock gate.
* The partitions' ``ll_`` capture registers lead the top's own at SS, so
  flat timing counts the top's input budgets from a mean about 60 ps
  earlier than the top's own, which the top's layout constraints cover with
  a margin on ``els_desc_ready`` alone.
* The memories are empty cells in the GDS, and the layout holds no metal
  fill.
* On the same constraints and layout, sign-off's timer reports output port
  slacks up to 46 ps higher than the router's timer, which the hand-off SDC
  comparison uses (integration notes, section 2.3).

7 Not run or not checked
========================

The following was not run or not checked for this release.

* No dynamic drop analysis is available, so the decap's effect on the supply
  was not measured, and its capacitance is an estimate from the kit's cell
  netlist and Liberty.
* No functional change was made on the spares, so a metal-only fix has not
  been tried on these base layers.
* Power and IR drop rest on the memories' typical-only views and on the
  workload run without cell delays, so they are estimates.
* The hand-off Liberty views were checked for content only, and not
  compared with a timing run on the netlists and SPEF.
* The partitions' views are functional, so the top's sign-off in shift mode
  times no setup into the partitions' scan inputs. The flat timing check
  times those paths.
* No test pattern generation or fault coverage was run beyond the scan shift
  simulation.
* The clock gating check runs on the RTL only, with one stimulus, so it
  does not see the spare clock gates, whose enables are tied low.
