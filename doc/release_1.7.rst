..
   ---------------------------------------------------------------------------
   release_1.7.rst  Release 1.7 of Bakerite-FPIN, ECO 2
   ---------------------------------------------------------------------------

===========================
Bakerite-FPIN release 1.7
===========================

1 Release
=========

Release 1.7 is ECO 2, a change of the pacing rule made in all layers on the
deep top of release 1.6 for the deep chip, which has not gone to masks. The
row outline, the deep partitions and every other part of the design stay as
in release 1.6 (commit ``502c4be``), whose RTL, bench, model, constraints
and layout scripts main keeps, so that ``make`` rebuilds both outlines'
release 1.6 layouts. The change is carried in ``eco/escalation/`` and built
by ``make eco-escalation``. Both ECO configurations, ``fpin_top_deep_eco2``
and ``fpin_top_deep_eco2_1g``, gave SIGNOFF PASS on the ECO'd layout in the
working build (runs 139 and 140), with its hand-off and the own checks of
both grades. The clean-clone ``make signoff`` that makes a release was not
run, so release 1.7 has no release commit yet and release 1.6 stays the
deep chip's signed-off layout until that run passes.

2 The defect
============

Release 1.6 paces every descriptor to a device alike. A congestion alarm
(level 2 or 3, severity F7h) that follows a warning (level 1, F1h) to the
same device within ``PACE_INTERVAL`` is suppressed. The partition raises a
congestion notification at every period end while the level is not clear,
so a lasting alarm reaches the host only once the interval has passed, and
an alarm that ends within the interval never reaches it: the host sees a
warning and then a clear. A descriptor of another class sent within the
interval suppresses a first warning or alarm in the same way. Both chips
have the defect. The row chip's fix will be a metal-only change on its
release 1.5 masks and is not part of this release.

3 The fix
=========

Each device's pacing state keeps the severity of the last congestion
descriptor sent to it in bits 31 and 30 and its suppressed count in bits 29
to 24, saturating at 63. A congestion descriptor whose severity is above the
stored one is never suppressed, like a clear. The interface specification
(section 6.3) gives the rule of each chip and its consequence: an escalation
that is sent restarts the device's interval. Only ``rtl/fpin_lookup.sv``
changes, in the pacing decision and the write data of the four pacing
memories. No register is added, and the latency, update rate, descriptor
layouts and register map are unchanged.

4 Edit list in short
====================

The logic patch was found by comparing the base deep top's final netlist
with the patched RTL's synthesis on 65,536 random patterns
(``flow/eco_patch.py``). The two differ at 134 register inputs of
``u_lookup``: the 128 pacing write data bits, which the send decision
selects, three ``build_mask`` bits and three ``suppress_add`` bits. The
following table summarizes the edit list (``build/eco/escalation/final/
edits.tsv``, with a reason on every line).

=====================================  ======  ==========================================
Edit                                   Cells   Purpose
=====================================  ======  ==========================================
send nets of the four memories         16      each re-driven by its old function ORed or
re-driven                                      ANDed with the escalation term
count saturation                       4       at 63 on bits 29 to 24, one net of each
                                               memory
severity bits 31 and 30                54      one cone for each of the eight bits
tap buffers                            44      by the driver of each base net whose new
                                               loads lie 15 um or more away
cells removed                          35      read only the old decision
=====================================  ======  ==========================================

The patch's 74 cells keep the synthesis's functions at the sizes that the
repair chose (33 of them SLVT); no base cell is moved, resized or renamed.
Sign-off's equivalence check proves the ECO's netlist equal to the patched
synthesis, and its RTL check equal to the patched RTL.

5 Changed masks
===============

The following table gives each GDS layer that changed, with the area of the
XOR against the base and the area of the box that holds the change
(``make report-eco-escalation-masks``). M8, M9 and the cuts V7 to V9 are
unchanged, as the sign-off configurations require. Every change lies in the
center, between x = 166 and 271 um and y = 22 and 143 um.

==========  ===========  ============  ==========
Layer       Polygons     XOR (um^2)    Box (um^2)
==========  ===========  ============  ==========
Active      416          6.94          12,635
Gate, GCut  6, 183       0.00, 2.54    0, 12,537
LIG, LISD   509, 2,013   1.27, 4.01    12,600, 12,642
V0          2,228        0.75          12,639
M1          508          4.18          12,655
V1, M2      571, 641     0.18, 5.29    12,573, 12,575
V2, M3      740, 579     0.24, 13.25   12,554, 12,555
V3, M4      471, 380     0.20, 13.74   12,045, 12,048
V4, M5      310, 283     0.18, 36.97   11,988, 11,990
V5, M6      263, 183     0.20, 28.85   10,423, 10,430
V6, M7      107, 53      0.11, 10.41   7,400, 7,402
SDT         1,745        3.28          12,636
SLVT, LVT   25, 33       4.64, 7.99    8,246, 10,526
==========  ===========  ============  ==========

All front-end layers change, since the new cells stand where filler and
decap stood. M5 to M7 change because trimmed nets lost their stubs there
and the new branches use them.

6 Margins before and after
==========================

The following table gives the worst slack at the registers that the patch
feeds, before (release 1.6's deep top) and after (ECO 2), from one timing
session of each layout with the router's extraction (``make
report-eco-escalation-slacks``). Hold did not change by more than 5 ps at
any of them.

==================  ==============  ==============  ==============  ==============
Registers           850 MHz, SS     1 GHz, SS       850 MHz, FF     1 GHz, FF
==================  ==============  ==============  ==============  ==============
pacing write data   +313.4, +287.7  +137.4, +111.7  +665.6, +652.6  +489.6, +476.6
(128)
``build_mask`` (4)  +349.2, +295.6  +173.2, +119.6  +702.1, +687.8  +526.1, +511.8
``suppress_add``    +311.1, +286.6  +135.1, +110.6  +679.9, +667.7  +503.9, +491.7
(3)
==================  ==============  ==============  ==============  ==============

The worst setup path of the ECO'd top at both grades stays the base's own,
from ``els_desc_ready`` into the descriptor FIFO's skid gate, and the
lookup's worst is an age register (+275.0 ps at 850 MHz in sign-off). The
worst hold path at FF is a pacing memory's write data (+8.4 ps), as in the
base.

7 Sign-off
==========

The following table gives the main figures of the two sign-off runs
against release 1.6's deep top (runs 119 and 120), and of the own checks.

====================================  ==============  ==============  ==============  ==============
Figure                                Base 850 MHz    ECO 2 850 MHz   Base 1 GHz      ECO 2 1 GHz
====================================  ==============  ==============  ==============  ==============
run                                   119             139             120             140
verdict                               PASS            PASS            PASS            PASS
setup slack, SS                       +226.4 ps       +224.2 ps       +50.4 ps        +48.2 ps
hold slack, FF (3 ps floor)           +7.8 ps         +8.4 ps         +7.8 ps         +8.4 ps
placed cells (14,500)                 14,192          14,275          14,192          14,275
workload power, TT                    88.35 mW        88.35 mW        94.73 mW        94.73 mW
IR drop, top; with the partition's    0.90%; 1.26%    0.85%; 1.205%   1.06%; 1.47%    1.00%; 1.415%
flat timing, setup at SS (own check)  +212.8 ps       +212.8 ps       +36.8 ps        +36.8 ps
clock-path slew (own check, 70 ps)    68.7 ps         68.9 ps         68.7 ps         68.9 ps
====================================  ==============  ==============  ==============  ==============

The ``frozen`` check found the ports, pins, pin order, outline, clock tree
and the place of every base cell unchanged, but the 35 removed cells that
``frozen.except`` names, and M8, M9 and V7 to V9 unchanged. The goals gave
118 cells added, 35 removed, none resized or moved, a growth of 83 and 231
nets rerouted. The rerouted-net check lists the same 231 (106 new, 23 gone,
102 changed), all named by the edit list, none a clock net.

The hand-off of the ECO'd top (``build/handoff_deep_eco2/``) passed its
content check at both grades, its SDC comparison within 0.00 ps in one
session at every corner and mode, and the timing view check (12 views, the
worst 2.94 ps at the top and 0.79 ps in the partition). Its LEF abstract
equals release 1.6's but for the order of its pin blocks.

8 Open items
============

None of the following fails a check. Each is also listed in the README.

* The clean-clone release run was not made (section 9).
* The ECO's hand-off has its own folder, so that the base's checks keep
  release 1.6's views.
* The clock-path slew at a pacing memory's gate rose by 0.2 ps, to 68.9 ps
  of 70 ps, with the tree unchanged.
* The ECO's scripts have no test of their own beyond the checks that judge
  their result.
* Two mutants of the new severity rank are equivalent, since no
  notification severity is above 2.

9 Not run or not checked
========================

The following was not run or not checked for this release.

* ``make signoff`` from a fresh clone, which builds both outlines and the
  ECO and signs off the ten configurations. The ECO's sign-off runs were
  made in the working build on the layout that ``make eco-escalation``
  rebuilt there, byte for byte the layout of the run that closed it.
* The row chip's metal-only fix, a later job.
* No timed run shows the old interval expiring while the restarted one
  still suppresses; the case of another class after an escalation is shown
  by the suppressed link integrity descriptor and the stored time.
* Power and IR drop rest on the memories' typical-only views and on the
  workload run without cell delays, so they are estimates.
