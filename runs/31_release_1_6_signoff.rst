..
   ---------------------------------------------------------------------------
   31_release_1_6_signoff.rst  Clean-clone make signoff of release 1.6
   ---------------------------------------------------------------------------

=====================================================
Runs 113 to 120: make signoff of release 1.6
=====================================================

The release commit ``502c4be`` was cloned into a new folder, ``build/``
linked to an empty folder, and ``make signoff FLOW_THREADS=8
SIGNOFF_JOBS=12`` run. That builds both outlines once from the RTL to GDS,
the deep outline from the row outline's synthesis, then for the row
outline and then the deep outline signs off the partition and the top at
850 MHz and at 1 GHz, checks the hand-off of both grades (``make
handoff-signoff``), times every hand-off Liberty view against its netlist
and parasitics (``make check-views``) and runs the own checks at both
grades (``make checks`` and ``make checks-1g``), and last checks the row
layouts against release 1.5's layer digests (``make check-eco-base``).

Release run
===========

The whole target took 2 h 30 min 0 s (9,000 s) on 15 cores and exited 0. Both outlines'
layouts were built after 10 min 20 s; the rest was sign-off, hand-off,
view and own checks, which the reports' times place as follows.

==========================================================  ===========
Step, in order                                              Ended at
==========================================================  ===========
start                                                       04:06:51
layouts of both outlines, their hand-off views and checks   04:17:11
run 113, ``fpin_part``                                      04:28:59
run 114, ``fpin_part_1g``                                   04:40:53
run 115, ``fpin_top``                                       04:59:03
run 116, ``fpin_top_1g``                                    05:16:30
row hand-off, view check and own checks, then run 117,      05:39:07
``fpin_part_deep``
run 118, ``fpin_part_deep_1g``                              05:51:20
run 119, ``fpin_top_deep``                                  06:09:22
run 120, ``fpin_top_deep_1g``                               06:26:46
deep hand-off, view check and own checks, row digests       06:36:51
==========================================================  ===========

Each configuration passed its ``record`` check (21 of 21 items for a
partition, 22 of 22 for a top) against the figures of runs 90 to 95 and
109 to 112, and its ``goals`` (7 of 7), and each top its ``levels``::

   SIGNOFF PASS fpin_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fpin_part_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fpin_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fpin_top_1g: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fpin_part_deep: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fpin_part_deep_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fpin_top_deep: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fpin_top_deep_1g: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The final DEF of every level of both outlines was byte for byte that of
the working build (runs 100 to 112), and the row outline's layouts matched
release 1.5's layer digests on all 34 and 48 layers::

   layout digest fpin_part: PASS, all 34 layers and 8171223 shapes as in eco/base/fpin_part.tsv
   layout digest fpin_top: PASS, all 48 layers and 80209707 shapes as in eco/base/fpin_top.tsv

Both outlines' hand-offs gave HANDOFF PASS for the content and the
parasitics of each grade, and their constraints equalled the project's in
one session at every corner and mode of both grades (0.00 ps, 0 of 1,975
setup and 2,013 hold ports over 1 ps in each outline). The timing view
check passed on all 24 views, as its summaries give them in short::

   fpin_part_slow ... fpin_part_fast (row)   549 ports within 5 ps, worst -0.80 ps at ll_cong_level[15] setup
   fpin_top_slow ... fpin_top_shift_fast (row, 9 views)
                                              2011 ports within 5 ps, 2 bound by set_max_delay and listed,
                                              worst -4.38 ps at scan_in[18] setup (shift, typical)
   fpin_part_slow ... fpin_part_fast (deep)  549 ports within 5 ps, worst -0.79 ps at ll_cong_level[25] setup
   fpin_top_slow ... fpin_top_shift_fast (deep, 9 views)
                                              2011 ports within 5 ps, 2 bound by set_max_delay and listed,
                                              worst -2.94 ps at scan_in[19] setup (shift, typical)

The own checks passed at both grades in both outlines; at 850 MHz ``make
checks`` stops at its first failure and ended with none, and at 1 GHz each
outline printed::

   1 GHz checks passed: check-reset-rtl check-reset-netlist check-scan-part check-scan-top check-clock-gating check-vt check-ir-sum check-channels check-skew check-flat check-clock-slew check-handoff-sdc report-decap report-spares report-buffer-census
   1 GHz checks failed: none

The deep outline's figures are in the README and in ``doc/release_1.6.rst``;
the row outline's equal release 1.5's (run record 29).

Layer digests of the deep base
==============================

``make OUTLINE=deep eco-base-digest`` in the release clone wrote the deep
base's layer digests into ``eco/base_deep/``: 34 layers and 8,211,379 shapes in the partition, 48 layers and 79,735,958
shapes at the top. ``make OUTLINE=deep check-eco-base`` on the working
build's deep layouts passed against them on every layer.

Continuous integration
======================

``.ci/run`` passed on a fresh clone of commit ``1945068`` (the release
commit plus the run records of the deep outline; later commits change only
documents, pictures and the deep base's digests) in 13 min 21 s (801 s),
alone on the machine, with an empty ``HOME`` and build folder. That run
holds the function once (the top's bench with coverage and mutants, the
mutants 400 s), the row partition through placement at 1 GHz with its
equivalence and floorplan checks, the deep partition's floorplan and its
check, and the early checks of all eight configurations side by side, each
SIGNOFF PARTIAL as an early check gives it. Two earlier runs beside sign-off
runs took 24 min 41 s (commit ``f7fdf05``, beside three whole sign-off
runs) and 22 min 40 s (the same commit ``1945068``, at the lowest priority
beside the release run).
