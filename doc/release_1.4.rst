..
   ---------------------------------------------------------------------------
   release_1.4.rst  Release 1.4 of Bakerite-FPIN
   ---------------------------------------------------------------------------

===========================
Bakerite-FPIN release 1.4
===========================

1 Release
=========

Release 1.4 of Bakerite-FPIN is the release 1.3 base layers with ECO 1 at
the top, at commit ``bf8b945``. ECO 1 gives the congestion
descriptor's severity byte the codes of FC-LS-5 (Congestion descriptor,
Severity field): 0xF1 for a warning (level 1) and 0xF7 for an error (levels
2 and 3), where release 1.3 sent 0xF7 and 0xF8. The fix is made in metal
only: four pin moves on seven nets of the top, and no cell added, removed,
resized or moved. The partition is release 1.3's, unchanged. One ``make
signoff`` from a fresh clone of the release commit, with an empty build
folder, rebuilt both levels of release 1.3 and the ECO, and signed off the
partition, the base top and the ECO'd top (runs 76, 77 and 78), in 60 min
42 s (run record 27). Later commits add only documents, run records and two
bad-input tests of the ECO stage.

2 Defect
========

The severity case of ``rtl/fpin_desc_build.sv`` gave 0xF7 for level 1 and
0xF8 for levels 2 and 3. A receiver read every warning as an error and could
not decode an alarm. The interface specification, the model's descriptor
builder and the scoreboard carried the same codes, and the scoreboard
decoded the level from the byte that the design sent, so the bench passed.
The fix gives level 0 0x00, level 1 0xF1 and levels 2 and 3 0xF7. Nothing
else changes: the event type, event period, lengths, tags, the other
descriptors, the levels at ``ll_cong_level``, pacing, latency, update rate
and register map.

3 Changes
=========

The changes are listed in the following table. Run record 26 gives the
runs that decided them, and the design specification, section 13, the
rules of the fix.

==================================  =============================================
Change                              Where
==================================  =============================================
RTL fix as a patch, applied to a    ``eco/severity/rtl.patch``,
copy in the build folder and        ``eco/severity/eco.mk``
synthesized with the project's
own script
Model and bench patches: the new    ``eco/severity/model.patch``,
codes, every congestion descriptor  ``eco/severity/tb.patch``
checked against the model's own
level, every level 0 to 3 checked,
a credit-zero sample on every port
Register inputs changed by the      ``eco/severity/cone_compare.py``
patch, by function
Pin moves found by query            ``eco/severity/edit.tcl``
Held wiring, stubs cut, branches    ``flow/eco_wiring.py``,
routed in a scratch layout and      ``flow/eco_route.tcl``,
spliced, rule check                 ``flow/eco_db.tcl``
Sign-off configuration of the       ``signoff/fpin_top_eco1.toml``
ECO'd top with ``[frozen]`` and
metal-only goals
Base layer digests of release 1.3,  ``eco/base/``, ``make check-eco-base``
checked before the edit
Mask XOR against the base           ``make check-eco-masks``
Expected failures of the patched    ``make test-eco-severity-bench``,
bench on the 1.3 RTL and a half     ``tests/cases/severity_half_fix.patch``
fix
Own checks and hand-off views of    ``make checks-eco-severity``,
the ECO'd top                       ``make handoff-eco-severity``
Spare report takes the edit list    ``scripts/spare_report.tcl``
==================================  =============================================

The frozen RTL, model, testbench, constraints and layout scripts are those
of release 1.3, and ``make`` still builds the release 1.3 layouts.

4 Edit list
===========

The edit script writes the edits as ``edits.tsv``, given in the following
table.

=========  ===========  ====  ===========  ===========  ======================================
Cell       Master       Pin   From net     To net       Reason
=========  ===========  ====  ===========  ===========  ======================================
_13670_    OAI21x1      B     net3706      net3707      bit 88 set for levels 1 to 3
_13669_    OR3x1        B     _08847_      _03331_      bits 89 and 90 set for levels 2 and 3,
                                                        the inverse of ``ntf_type[1]``
_13669_    OR3x1        C     _03330_      _08846_      bits 89 and 90 no longer read
                                                        ``ntf_type[0]``
_13673_    OAI22x1      B1    _03331_      _05533_      bit 91 clear in congestion
                                                        descriptors
=========  ===========  ====  ===========  ===========  ======================================

No spare cell is used, so every cluster keeps its 13 cells. The inverter
``_13668_`` lost its only load and stays with its output open. The pictures
below show the two places of the edits, with the edited cells and the seven
nets marked and other wiring hidden.

.. image:: img/eco1_edit_1.png

.. image:: img/eco1_edit_2.png

5 Masks
=======

The XOR of the base and the ECO GDS (``make check-eco-masks``) gives the
layers in the following table. Every other layer of the 48 in the GDS is
unchanged, the base layers among them.

=======  ========  ============  =========================================
Layer    Shapes    Area, um^2    Place
=======  ========  ============  =========================================
M2       8         0.0207        x = 300.6 to 303.1 um, y = 39.3 to 89.5 um
V1       11        0.0036        in both places of the edits
V2       6         0.0019
M3       5         0.0794
V3       2         0.0009        y = 89.5 um
M4       1         0.0122        y = 89.5 um, one branch of ``_05533_``
=======  ========  ============  =========================================

Nothing above M4 and V3 changed, and the top's supply layers are
unchanged. Sign-off's ``frozen`` check held M5 to M9 and V4 to V9, the base
layers, pins, pin order, outline and clock tree against the rebuilt base,
and counted seven nets rerouted, the seven of the edit list.

6 Sign-off status
=================

All three configurations gave SIGNOFF PASS in the same ``make signoff``,
the partition as in release 1.3. The main figures of the ECO'd top against
the rebuilt base top are given in the following table.

===================================  ==============  ==============
Figure                               fpin_top        fpin_top_eco1
===================================  ==============  ==============
verdict                              SIGNOFF PASS    SIGNOFF PASS
run                                  77              78
cells added, removed, resized,       (not judged)    0, 0, 0, 0
moved
nets rerouted (goal: at most 7)      (not judged)    7
placed cells, cell area              13,724,         13,724,
                                     2,427.1 um^2    2,427.1 um^2
setup slack, SS, both modes          +42.6 ps        +42.6 ps
hold slack, FF, both modes           +10.8 ps        +10.8 ps
IR drop, worst rail                  0.62%           0.62%
workload power, TT                   87.99 mW        87.99 mW
DRC and router violations            0               0
mutants, all and control             29/30, 20/20    29/30, 20/20
coverage of lines and branches       99.5%, 99.4%    99.5%, 99.4%
logic cells of the synthesis         8,809           8,805
===================================  ==============  ==============

Latency (4 cycles), update rate (4.00 per cycle), the full-load waits (19
and 35 cycles) and the register map are unchanged, by the patched bench on
the patched copy. Sign-off counts the logic cells of ``files.synth``, which
for the ECO is the patched copy's synthesis; the layout holds release 1.3's
cells. The one surviving mutant is release 1.3's (top 19, run
record 13).

The slack at the FIFO entries of the severity byte, whose data inputs the
edits feed, is given in the following table, as the worst of the eleven
entries of each bit (``make report-eco-severity-slacks``).

========  ===============  ===============  ===============  ===============
Bit       setup SS, 1.3    setup SS, ECO    hold FF, 1.3     hold FF, ECO
========  ===============  ===============  ===============  ===============
88        +547.4 ps        +547.0 ps        +21.9 ps         +21.9 ps
89        +546.2 ps        +545.8 ps        +23.9 ps         +23.9 ps
90        +525.8 ps        +525.4 ps        +18.3 ps         +18.3 ps
91        +584.3 ps        +587.2 ps        +20.6 ps         +20.6 ps
92        +556.2 ps        +555.8 ps        +22.5 ps         +22.5 ps
93        +571.8 ps        +553.6 ps        +22.1 ps         +22.1 ps
94        +567.6 ps        +549.6 ps        +22.2 ps         +22.2 ps
95        +546.5 ps        +546.2 ps        +22.6 ps         +22.6 ps
========  ===============  ===============  ===============  ===============

Bits 93 and 94 lost about 18 ps, since the level-nonzero net that feeds
them took bit 88's pin and its branch. The worst paths of the top are
elsewhere and did not move.

The own checks of the same run on the ECO'd top gave the following
figures, the same as the base top's.

======================================  ==========================================
Check                                   ECO 1
======================================  ==========================================
flat timing, func, SS setup             +72.4 ps
flat timing, hold at SS and FF          +27.4 ps, +9.6 ps (floor 3 ps)
IR sum of both levels, worst rail       0.87% (limit 3%)
clock-path slew, worst tree pin         74.3 ps (limit 75 ps)
port skew across levels, SS and FF      49.2 and 14.0 ps (limit 58.8 ps)
SLVT share, all levels                  2.5% of 140,072 cells
channels between partitions             8.0 to 9.2 um
scan shift                              20 chains, on the ECO's netlist
four-state reset                        patched RTL and its synthesis
clock gating                            1,170 gates, patched RTL
buffer census, decap                    as release 1.3
spare report with the edit list         no spare used, every cluster as listed
base layer digests                      both levels as release 1.3
mask XOR                                M2 to M4 and V1 to V3 only
hand-off SDC against constraints        0.00 ps at every corner and mode
======================================  ==========================================

7 Open items
============

None of the following fails a check. Each is also listed in the README.

* The open items of release 1.3 stand, as its layouts do.
* The inverter ``_13668_`` is left with its output open. It is a cell of
  the release 1.3 base layers that no longer serves the function.
* The patched bench's runs take 45 s in all on a loaded machine, over the
  40 s that sign-off advises for gate simulation and mutants.
* The base's layout keys hold the checkout's absolute path, so a build
  copied to another checkout redoes the layout stages from the clock tree;
  the layer digests showed the result equal.

8 Not run or not checked
========================

The following was not run or not checked for this release.

* The hand-off Liberty views were checked for content only, and not
  compared with a timing run on the netlists and SPEF.
* No spare cell was used, so the spares' own wiring has not been tried.
* The scratch layout's router reported violations at the pins that it had
  taken off the routed nets; the spliced layout was checked instead, by the
  router's rule check and by sign-off's DRC and routing checks.
* Power and IR drop rest on the memories' typical-only views and on the
  workload run without cell delays, so they are estimates.
