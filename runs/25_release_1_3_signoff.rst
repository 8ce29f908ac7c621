..
   ---------------------------------------------------------------------------
   25_release_1_3_signoff.rst  Clean-clone make signoff of release 1.3
   ---------------------------------------------------------------------------

=====================================================
Runs 66 to 72: make signoff of release 1.3
=====================================================

Each attempt cloned the commit into a new folder, linked ``build/`` to an
empty folder and ran ``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=12``. That
builds both levels from the RTL to GDS with the spare, decap and post-route
repair stages and the hand-off views, runs the whole sign-off of the
partition and then of the top, then ``make handoff-signoff`` and ``make
checks``. Three attempts were needed.

Attempts
========

===========  ========  ===========================  ==========================================
Commit       Runs      Sign-off                     Own checks
===========  ========  ===========================  ==========================================
``eb95472``  66, 67    SIGNOFF PASS at both levels  flat timing: hold -3.3 ps at SS from
                                                    ``els_desc_ready`` (run record 24)
``bae8d5b``  69, 70    SIGNOFF PASS at both levels  clock slew: the 29 spare clock gates'
                                                    open outputs read as tree drivers
                                                    without parasitics
``c1fc274``  71, 72    SIGNOFF PASS at both levels  all pass
===========  ========  ===========================  ==========================================

The second attempt's clock slew check stopped on::

   FAIL 29 tree drivers have no parasitics: spare_c00_clock_gate/GCLK spare_c01_clock_gate/GCLK ...

A spare clock gate's output is open by design, so no tree hangs there. The
check now lists those outputs by name, still measures the gates' clock
pins, and still fails on an open output of any other tree cell; its bad
inputs fail as before. The make target stops at its first failing check, so
the checks after the clock slew (hand-off SDC, decap and spare reports) ran
only in the third attempt. They had passed on the working build of the same
layouts before it.

Release run
===========

The third attempt ran on commit ``c1fc274``. The whole target took 35 min
15 s and exited 0. Both levels passed, their ``record`` checks against the
figures recorded in runs 64 and 68 and their ``goals`` checks included::

   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS fpin_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS fpin_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure equals that of runs 64 and 68 on the working build, so the
build repeats from a clean checkout at 8 threads. The goals of this release
read as follows::

   fpin_part  placed_cells 31,587 (at most 31,700), cell_area_um2 4,657.9 (at most 4,690), hold_slack_ns 0.009049 (at least 0.003)
   fpin_top   placed_cells 13,724 (at most 14,500), cell_area_um2 2,427.1 (at most 2,540), hold_slack_ns 0.010761 (at least 0.003)

The own checks printed the following lines, among others::

   func  SS setup same session worst difference  +0.00 ps, 0 of 1975 over 1 ps
   shift FF hold  same session worst difference  +0.00 ps, 0 of 2013 over 1 ps
   RESET PASS                                    (RTL, then the synthesized netlists)
   SCAN PASS: 20 chains
   GATING PASS 1170 clock gates: none toggled while idle beyond the listed running gates, every one opened under traffic
   PASS SLVT share 2.5% of 140072 cells, at most 35%
   VDD         0.253    0.617    0.870  PASS (at most 3)
   PASS channel  u_part1 | center      9.19 um (0 to 12)
   PASS ports ll     clk_core  u_part3  at pin  155.4 + inside  191.4 =  346.8 ps,  49.2 from the mean  396.1 (at most 58.8)
   PASS ports ll     clk_core  u_part1  at pin  100.6 + inside  118.4 =  218.9 ps,  14.0 from the mean  232.9 (at most 58.8)
   setup worst 72.4 ps, total 0.0 ps             (flat, func, SS)
   hold  worst 27.4 ps, total 0.0 ps, floor 3.0 ps   (flat, func, SS)
   hold  worst 9.6 ps, total 0.0 ps, floor 3.0 ps    (flat, func, FF)
   worst against its limit: 74.3 ps of 75.0 ps at u_lookup.g_ram[2].u_pace_ram.u_clock_gate.u_icg/CLK
   PASS decap fpin_part                          (64.7% of the free row area)
   PASS decap fpin_top                           (77.5%)
   pins: 899 inputs tied, 87 clock pins on clock nets, 348 outputs open, 29 tie nets
   PASS                                          (spare report of the top, largest reach 14.67 um)

The release layouts' spare and decap figures are given in the design
specification, section 12.3, and the other figures in ``doc/release_1.3.rst``,
section 4, with those of release 1.2. The hand-off views were rebuilt in the
same run, and the hand-off SDC compared with the project's constraints in
one session per mode at 0.00 ps. The README's pictures and the spare
cluster maps of ``doc/`` come from these layouts.

After the run, ``make test-checks`` passed in the same clone: every own
check failed on each of its bad inputs, the spare report, the decap report,
the spare map and the flat timing's hold floor included. ``make
report-hold-drift`` and ``make report-memory-clocks`` ran on the same build
(design specification, section 9.6, and integration notes, section 7).
``.ci/run`` passed on a fresh clone of ``f1ddffa`` (documents only on top of
``c1fc274``) in 11 min 39 s.
