..
   ---------------------------------------------------------------------------
   release_1.1.rst  Release 1.1 of Bakerite-FPIN
   ---------------------------------------------------------------------------

===========================
Bakerite-FPIN release 1.1
===========================

1 Release
=========

Release 1.1 of Bakerite-FPIN is the design at commit ``9274686``. It
recovers workload power at its cause, the memories' clock pins, and hands off
constraints that a timer can read as delivered. Function, the register map
and every timing, IR, Vt, die and test target of release 1.0 (commit
``1a5f68b``) are held. One ``make signoff`` from a fresh clone of the release
commit, with an empty build folder, built both levels to GDS and signed both
off (runs 45 and 46). Later commits change only documents and run records.

2 Changes from release 1.0
==========================

The changes are listed in the following table.

==============================  =============================================
Change                          Where
==============================  =============================================
A clock gate on every memory    ``rtl/fpin_hist_ram.sv``,
clock pin, enabled by the       ``rtl/fpin_rec_ram.sv``,
port's enable                   ``rtl/fpin_pace_ram.sv``, specification
                                sections 2 and 11
Each gate beside its memory     ``flow/fpin_part/cts.tcl``,
with a BUFx8 driver, on the     ``flow/fpin_top/cts.tcl``
tree's leaves
Pacing memory gates under the   ``tb/gating/fpin_gating_tb.sv``, with a
ageing sweep's running rule     failing case on a record memory's gate
Plain hand-off SDC, resolved    ``flow/handoff_sdc.tcl``,
with the three corners loaded   ``make handoff-signoff``
Sign-off's parasitics in the    ``flow/handoff.mk``, one SPEF per corner
hand-off
One-session SDC comparison      ``make check-handoff-sdc``, in ``make
                                checks``
Hand-off check on SDC Tcl and   ``flow/handoff_check.py``, with 1.0's SDC as
build-machine paths             its failing case
==============================  =============================================

The testbench and the reference model are those of release 1.0, unchanged.

3 Sign-off status
=================

Both levels gave SIGNOFF PASS in the same ``make signoff``, and every own
check of ``make checks`` passed in it. The main figures of both releases are
given in the following table.

===================================  ==============  ==============  ==============  ==============
Figure                               fpin_part 1.0   fpin_part 1.1   fpin_top 1.0    fpin_top 1.1
===================================  ==============  ==============  ==============  ==============
verdict                              SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
run                                  40              45              41              46
setup slack, SS, both modes          +78.4 ps        +37.1 ps        +211.7 ps       +142.9 ps
hold slack, FF, both modes           +13.6 ps        +9.6 ps         +8.0 ps         +4.8 ps
IR drop, worst rail                  0.42%           0.39%           0.80%           0.61%
workload power, TT                   24.83 mW        19.08 mW        128.06 mW       87.27 mW
power goal of 1.1                    \-              19.8 mW         \-              96.0 mW
clock slew at registers, TT          38.4 ps         39.6 ps         45.7 ps         43.3 ps
port skew                            7.5 ps          9.9 ps          12.1 ps         10.7 ps
DRC and router violations            0               0               0               0
logic cells                          28,930          28,694          8,770           8,815
placed cells                         32,351          32,365          17,290          16,710
mutants, all and control             29/30, 20/20    29/30, 20/20    29/30, 20/20    29/30, 20/20
===================================  ==============  ==============  ==============  ==============

Latency (4 cycles), update rate (4.00 per cycle), the full-load waits (19
and 35 cycles) and the register map are unchanged, by the same bench.

The own checks of the same run gave the following figures.

======================================  ==================  ==================
Check                                   1.0                 1.1
======================================  ==================  ==================
flat timing, func, SS setup, FF hold    +78.3 ps, +6.6 ps   +37.0 ps, +7.4 ps
IR sum of both levels, worst rail       1.21%               1.00% (limit 3%)
clock-path slew, worst tree pin         54.7 and 62.5 ps    59.2 and 66.4 ps
                                                            (limit 75 ps)
port skew across levels, SS and FF      6.7 and 17.7 ps     10.5 and 13.2 ps
SLVT share, all levels                  2.1%                1.8% of 146,170
                                                            cells
channels between partitions             8.0 to 9.2 um       8.0 to 9.2 um
scan shift                              20 chains           20 chains
four-state reset                        RTL and netlists    RTL and netlists
clock gating                            1,098 gates         1,170 gates
hand-off SDC against constraints        not compared        0.00 ps at every
                                                            corner and mode
======================================  ==================  ==================

4 Power
=======

The saving was made in the memories. The following table splits sign-off's
workload power at TT by group (``scripts/power_groups.py``, record 20).

==========================  ========  ========
Group                       1.0 (mW)  1.1 (mW)
==========================  ========  ========
histogram macros, x8        21.92     16.24
partition clock network     1.48      1.42
partition other logic       1.43      1.43
**partition total**         24.83     19.08
record memories, x4         15.67     6.83
pacing memories, x4         12.07     3.24
partitions, x4              99.33     76.33
top clock network           0.73      0.61
top other logic             0.28      0.27
**top total**               128.06    87.27
==========================  ========  ========

The partition saved 23.2% and the top 31.9%, against 20% and 25% asked.
Activity was annotated on all of the partition's 141,000 and the top's
62,273 cell pins. What remains in the memories is mostly their fixed
figures of the specification (9.6 mW in each partition, 8.4 mW at the
top).

5 Open items
============

None of the following fails a check. Each is also listed in the README.

* The logic comes to 123,591 cells in all levels against about 116,000
  planned, at the smallest queue depth. Section 6 of the specification
  gives each unit's count.
* Two mutants survive, the same as in 1.0. Top mutant 19 keeps an idle
  lane's clock running and changes no output, and the clock gating check
  catches it. Partition mutant 28 changes only the first arbitration order
  after a reset, which the interface specification leaves free.
* Margins fell with the new placement: the partition's setup slack at SS is
  +37.1 ps (the measurement period counter's compare), the top's hold slack
  at FF +4.8 ps in sign-off and +7.4 ps across both levels.
* Both global routes end with one track of overflow at one gcell, which
  detailed routing clears: the partition's on M3 near the bank row, and the
  top's where the corridor meets partition 1's north edge (none in 1.0).
* The memories are empty cells in the GDS, and the layout holds filler
  cells but no decap cells or metal fill.
* On the same constraints and layout, sign-off's timer reports output port
  slacks up to 46 ps higher than the router's timer, which the hand-off SDC
  comparison uses (integration notes, section 2.3).

6 Not run or not checked
========================

The following was not run or not checked for this release.

* Power and IR drop rest on the memories' typical-only views and on the
  workload run without cell delays, so they are estimates.
* The hand-off Liberty views were checked for content only, and not
  compared with a timing run on the netlists and SPEF. The hand-off SDC was
  compared with the project's constraints on sign-off's layout, parasitics
  and partition views.
* The partitions' views are functional, so the top's sign-off in shift mode
  times no setup into the partitions' scan inputs. The flat timing check
  times those paths.
* No test pattern generation or fault coverage was run beyond the scan shift
  simulation.
* The clock gating check runs on the RTL only, with one stimulus.
