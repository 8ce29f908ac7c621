..
   ---------------------------------------------------------------------------
   27_release_1_4_signoff.rst  Clean-clone make signoff of release 1.4
   ---------------------------------------------------------------------------

=====================================================
Runs 76 to 78: make signoff of release 1.4
=====================================================

Commit ``bf8b945`` was cloned into a new folder, ``build/`` was linked to an
empty folder, and ``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=12`` ran once.
It built both levels of release 1.3 from the RTL to GDS, checked the
rebuilt layouts against the committed layer digests, built ECO 1 on the top
with its pictures, signed off the partition, the base top and the ECO'd top,
then ran both hand-offs, ``make checks`` on the base, the own checks of the
ECO, the mask XOR and the slack report of the edited endpoints. The whole
target took 60 min 42 s and exited 0. The first attempt passed.

Release run
===========

The summary lines of the run read as follows::

   layout digest fpin_part: PASS, all 34 layers and 8218279 shapes as in eco/base/fpin_part.tsv
   layout digest fpin_top: PASS, all 48 layers and 80571590 shapes as in eco/base/fpin_top.tsv
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS fpin_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS fpin_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  frozen       17 of 17 items passed, 84 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS fpin_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   ECO 1 checks passed: check-flat check-clock-slew check-skew check-ir-sum check-vt check-channels
      check-scan-top check-clock-gating check-reset-rtl check-reset-netlist report-buffer-census
      report-decap eco-severity-spares
   mask xor PASS: differences on allowed layers only, M2, V1, V2, M3, V3, M4

The partition and the base top repeat runs 71 and 72 of release 1.3 against
their recorded figures, and the ECO'd top repeats run 75 of the working
build. The ECO's goals were all met: no cell added, removed, resized or
moved, and seven nets rerouted against at most seven. The ECO's mutants
caught 29 of 30 (survivor 19, as in release 1.3) and 20 of 20 control
mutants. The bench's runs took 47 s in all, over the 40 s that sign-off
advises, which it notes.

Both hand-off content checks passed (``HANDOFF PASS``), and the hand-off
SDC of the ECO'd top times every port within 0.00 ps of the project's
constraints at every corner and mode.

Figures
=======

The ECO'd top against the base top of the same run is given in the
following table.

===============================  ==============  ==============
Figure                           fpin_top        fpin_top_eco1
===============================  ==============  ==============
setup slack, SS                  +42.6 ps        +42.6 ps
hold slack, FF                   +10.8 ps        +10.8 ps
flat setup, SS                   +72.4 ps        +72.4 ps
flat hold, SS and FF             +27.4, +9.6 ps  +27.4, +9.6 ps
clock-path slew, worst           74.3 ps         74.3 ps
port skew across levels, SS      49.2 ps         49.2 ps
IR sum, worst rail               0.87%           0.87%
workload power, TT               87.99 mW        87.99 mW
placed cells                     13,724          13,724
===============================  ==============  ==============

The slack at the FIFO entries of the severity byte moved by at most 3.0 ps,
but at bits 93 and 94, which lost 18.2 and 17.9 ps at SS and kept more than
549 ps (``doc/release_1.4.rst``, section 6).

Bad inputs
==========

``make test-checks`` is not part of ``make signoff``. It ran afterwards on
the release build, in the same clone moved to commit ``a81bce2`` (which adds
only the two bad-input tests of the ECO stage, so no stage key changed), in
1 min 57 s: each of its 21 targets failed on its bad inputs as it should,
and none redid a stage.

Continuous integration
======================

``.ci/run`` passed on a fresh clone of commit ``a81bce2`` with an empty
``HOME`` and build folder in 18 min 40 s (release 1.3: 11 min 39 s). The
ECO configuration's lock, design, bench, coverage and mutants checks on the
patched copy are the new part, with its mutants taking 422 s (29 of 30,
survivor 19).
