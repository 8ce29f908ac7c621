..
   ---------------------------------------------------------------------------
   release_1.2.rst  Release 1.2 of Bakerite-FPIN
   ---------------------------------------------------------------------------

===========================
Bakerite-FPIN release 1.2
===========================

1 Release
=========

Release 1.2 of Bakerite-FPIN is the design at commit ``0ccd7dd``. It
recovers area at its cause, the hold repair, and meets the goals of this
release: at most 31,300 placed cells and 4,630 um^2 of cell area in the
partition, at most 14,500 placed cells and 2,540 um^2 at the top, and at
least 3 ps of hold slack at FF at each level and across both. Function,
latency, update rate, register map, power and every timing, IR, Vt, die,
test and hand-off target of release 1.1 (commit ``9274686``) are held. No
RTL file changed. One ``make signoff`` from a fresh clone of the release
commit, with an empty build folder, built both levels to GDS and signed both
off (runs 60 and 61). Later commits change only documents and run records.

2 Changes from release 1.1
==========================

The changes are listed in the following table. Run record 22 gives their
causes and the runs that decided them.

==============================  =============================================
Change                          Where
==============================  =============================================
Setup repair, then hold repair  ``flow/hold_repair.tcl``, at the tree, global
with the library's hold         route and post-route stages
buffers, which only it may use
No slack kept in hand past the  ``tools/layout_stages.mk``
hold margin
Hold margins from the drift of  ``flow/backend.mk``, ``make
the same endpoints to sign-off  report-hold-drift``
Top trees balanced at FF        ``flow/fpin_top/post_cts.tcl``
Top memory clocks tapped 40 ps  ``flow/fpin_top/post_cts.tcl``
before their launching
registers at FF
Scan chains ordered along the   ``flow/scan_order.tcl``, scan check reads the
clock tree after it is built    tree stage's chain lengths
Census of the layout's buffers  ``make report-buffer-census``
by stage, repair and path class
``ll_`` budget of the           ``constraints/fpin_part_func.sdc``, kept at 0
partition judged by flat        with its reason
timing
==============================  =============================================

The testbench and the reference model are those of release 1.1, unchanged.

3 Cells before and after
========================

The hold buffers of each level by the class of path that they serve
(``make report-buffer-census``) are given in the following table.

=====================  ============  ============  ============  ============
Class of the loads     part 1.1      part 1.2      top 1.1       top 1.2
=====================  ============  ============  ============  ============
``ll_`` capture        1,012         341           \-            \-
partition ``ll_`` pin  \-            \-            1,796         0
scan hop (SI)          484           5             761           2
memory input           20            6             768           105
register to register   225           66            77            43
total                  1,741         418           3,402         150
area (um2)             149.0         38.4          281.1         11.7
=====================  ============  ============  ============  ============

Margins were set from measurement and counted apart. Built with the margins
of 1.1 (15 and 2 ps in the partition, 5 and 2 ps at the top), the layouts of
run 56, one fix short of the release, placed 88 cells more in the partition
and 6 fewer at the top. The causes, not the margins, removed the cells: of
the 1,323 cells that the partition lost against 1.1, 88 came from its lower
margin, and the top lost 3,248 although its higher margins put 6 back (the
layout's own count).

4 Sign-off status
=================

Both levels gave SIGNOFF PASS in the same ``make signoff``, with the goals of
this release, and every own check of ``make checks`` passed in it. The main
figures of both releases are given in the following table.

===================================  ==============  ==============  ==============  ==============
Figure                               fpin_part 1.1   fpin_part 1.2   fpin_top 1.1    fpin_top 1.2
===================================  ==============  ==============  ==============  ==============
verdict                              SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
run                                  45              60              46              61
placed cells (goal of 1.2)           32,365          31,042          16,710          13,462
                                                     (31,300)                        (14,500)
cell area, um^2 (goal of 1.2)        4,700.7         4,589.4         2,683.0         2,379.9
                                                     (4,630)                         (2,540)
setup slack, SS, both modes          +37.1 ps        +30.4 ps        +142.9 ps       +100.1 ps
hold slack, FF, both modes           +9.6 ps         +7.3 ps         +4.8 ps         +5.5 ps
(floor of 1.2: 3 ps)
IR drop, worst rail                  0.39%           0.39%           0.61%           0.61%
workload power, TT                   19.08 mW        19.08 mW        87.27 mW        87.23 mW
clock slew at registers, TT          39.6 ps         39.4 ps         43.3 ps         43.1 ps
port skew                            9.9 ps          10.3 ps         10.7 ps         16.3 ps
clock latency                        206 ps          205 ps          372 ps          398 ps
DRC and router violations            0               0               0               0
logic cells                          28,694          28,694          8,815           8,815
mutants, all and control             29/30, 20/20    29/30, 20/20    29/30, 20/20    29/30, 20/20
===================================  ==============  ==============  ==============  ==============

Latency (4 cycles), update rate (4.00 per cycle), the full-load waits (19
and 35 cycles) and the register map are unchanged, by the same bench.

The own checks of the same run gave the following figures.

======================================  ==================  ==================
Check                                   1.1                 1.2
======================================  ==================  ==================
flat timing, func, SS setup, FF hold    +37.0 ps, +7.4 ps   +30.3 ps, +4.7 ps
flat timing, func, SS hold              not given           +5.9 ps
IR sum of both levels, worst rail       1.00%               1.00% (limit 3%)
clock-path slew, worst tree pin         59.2 and 66.4 ps    58.6 and 65.5 ps
                                                            (limit 75 ps)
port skew across levels, SS and FF      10.5 and 13.2 ps    46.6 and 8.8 ps
SLVT share, all levels                  1.8% of 146,170     1.8% of 137,630
                                        cells               cells
channels between partitions             8.0 to 9.2 um       8.0 to 9.2 um
scan shift                              20 chains           20 chains
four-state reset                        RTL and netlists    RTL and netlists
clock gating                            1,170 gates         1,170 gates
hand-off SDC against constraints        0.00 ps             0.00 ps at every
                                                            corner and mode
======================================  ==================  ==================

5 Margins
=========

Setup fell at both levels and stays positive. The partition's worst path
is the measurement period counter's compare, as in 1.1, at +30.4 ps. Its
clock arrivals are those of 1.1 to 0.1 ps, no hold buffer sits on it, and
its data path came out 6.7 ps longer from the tree stage's repairs. The
top's worst setup path, at +100.1 ps, runs from the time base's lowest bit
to the pacing ages. A hold buffer (``HB1xp67``, 57 ps at SS) behind that
bit serves its short paths and lengthens this one, which hold repair may do
while setup stays met.

Hold at the top rose from +4.8 to +5.5 ps and fell in the partition from
+9.6 to +7.3 ps, since its margin fell from 15 to 11 ps and the repair now
keeps nothing in hand past it. Flat hold at FF fell from +7.4 to +4.7 ps, at
the top's memory inputs and ports, and stays above the 3 ps floor.

The trees are balanced at FF, so the partitions' registers lead the top's
mean by 8.8 ps at most at FF and by up to 46.6 ps at SS, against 58.8 ps
allowed (1.1: 13.2 ps late at FF, 10.5 ps at SS). The top's clock latency
rose from 372 to 398 ps at SS with the delay chain that holds its registers
behind the partitions.

6 Open items
============

None of the following fails a check. Each is also listed in the README.

* The logic comes to 123,591 cells in all levels against about 116,000
  planned, at the smallest queue depth, and the layouts place 137,630.
* Two mutants survive, the same as in 1.0 and 1.1 (top 19 and partition
  28), each argued in run record 13.
* The placement's repair sees ideal clocks and puts 105 hold buffers on the
  top's memory inputs, which the memory taps would not need. The partition's
  clock tree (205 ps at SS) was not made shallower.
* The router's extraction reads the partitions' clock pins about 6 ps early
  at FF against sign-off's, which the top's post-route margin of 10 ps
  covers.
* The top's global route ends with one track of overflow at one gcell, which
  detailed routing clears. The partition's now ends with none.
* The memories are empty cells in the GDS, and the layout holds filler
  cells but no decap cells or metal fill.
* On the same constraints and layout, sign-off's timer reports output port
  slacks up to 46 ps higher than the router's timer, which the hand-off SDC
  comparison uses (integration notes, section 2.3).

7 Not run or not checked
========================

The following was not run or not checked for this release.

* Power and IR drop rest on the memories' typical-only views and on the
  workload run without cell delays, so they are estimates.
* The hand-off Liberty views were checked for content only, and not
  compared with a timing run on the netlists and SPEF.
* The partitions' views are functional, so the top's sign-off in shift mode
  times no setup into the partitions' scan inputs. The flat timing check
  times those paths.
* No test pattern generation or fault coverage was run beyond the scan shift
  simulation.
* The clock gating check runs on the RTL only, with one stimulus.
* The margins' own share of the cells was measured on the working build
  (runs 52 and 56), not in the release run.
