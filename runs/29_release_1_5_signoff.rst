..
   ---------------------------------------------------------------------------
   29_release_1_5_signoff.rst  Clean-clone make signoff of release 1.5
   ---------------------------------------------------------------------------

=====================================================
Runs 96 to 99: make signoff of release 1.5
=====================================================

The release commit ``cfa7cc3`` was cloned into a new folder, ``build/``
linked to an empty folder, and ``make signoff FLOW_THREADS=8
SIGNOFF_JOBS=12`` run. That builds both levels once from the RTL to GDS
with the 1 GHz constraints, signs off ``fpin_part``, ``fpin_part_1g``,
``fpin_top`` and ``fpin_top_1g`` in that order, then runs ``make
handoff-signoff`` (both grades' hand-off), ``make checks`` (850 MHz) and
``make checks-1g`` (1 GHz). The first attempt passed.

Release run
===========

The whole target took 70 min 16 s on 15 cores and exited 0 (release 1.4:
60 min 42 s for three configurations).

The final DEF, netlists and synthesized netlists of both levels were
byte for byte those of the working build, whose sign-off runs 90, 91, 94
and 95 recorded the figures. Each configuration passed its ``record``,
``goals`` and, at the top, ``levels`` check::

   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS fpin_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS fpin_part_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS fpin_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS fpin_top_1g: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The hand-off of both grades then gave HANDOFF PASS four times (content and
parasitics of each grade), and its constraints equalled the project's in
one session at every corner and mode of both grades::

   func  SS setup same session worst difference  +0.00 ps, 0 of 1975 over 1 ps
   shift FF hold  same session worst difference  +0.00 ps, 0 of 2013 over 1 ps

The own checks passed at both grades with the figures of the working build,
which the following table gives.

==========================================  ======================  ======================
Check                                       850 MHz                 1 GHz
==========================================  ======================  ======================
flat timing, func, setup at SS              +210.2 ps               +34.2 ps
flat timing, hold at SS and FF              +20.3 ps, +8.9 ps       +20.3 ps, +8.9 ps
``ll_`` registers before the reference      24.7 to 35.6 ps SS,     the same, bar 50 ps
                                            3.2 to 5.8 ps FF,
                                            bar 58.8 ps
IR sum, VDD and VSS                         1.018%, 1.125%          1.137%, 1.263%
clock-path slew, worst tree pin             67.0 ps (bar 70 ps)     67.0 ps
SLVT share of all 134,199 cells             3.4%                    3.4%
scan chains, clock gates                    20 chains, 1,170 gates  the same
decap share of the free rows                65.3%, 77.6%            the same
==========================================  ======================  ======================

::

   1 GHz checks passed: check-reset-rtl check-reset-netlist check-scan-part check-scan-top check-clock-gating check-vt check-ir-sum check-channels check-skew check-flat check-clock-slew check-handoff-sdc report-decap report-spares
   1 GHz checks failed: none


Layer digests and a second checkout
===================================

``make eco-base-digest`` in the release clone wrote the layer digests of
the new base (34 layers and 8,171,223 shapes in the partition, 48 layers
and 80,209,707 shapes at the top) into ``eco/base/``. ``make
check-eco-base`` on the working build's layouts passed against them, on
every layer of both levels.

A second checkout of commit ``8f75506`` (the release commit plus
documents) with its ``build/`` linked to the working build ran ``make
all FLOW_THREADS=8`` in 9.5 s: no content key changed and no synthesis,
layout stage, view, picture or equivalence ran. Only the hand-off content
check ran again at both grades, since its prerequisites are scripts by
date, and passed.

Other runs
==========

``make test-checks`` on the working build at commit ``8f75506`` took 2 min
10 s, and each of its 20 targets failed on its bad inputs as it should.
``.ci/run`` passed on a fresh clone of commit ``befcbff`` (the release
commit plus documents, run records and the layer digests) in 16 min 30 s,
alone on the machine, with an empty ``HOME`` and build folder (mutants
460 s). An earlier run on commit ``d2acd60``, at the lowest priority beside
sign-off runs, took 21 min 40 s.
