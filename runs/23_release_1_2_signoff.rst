..
   ---------------------------------------------------------------------------
   23_release_1_2_signoff.rst  Clean-clone make signoff of release 1.2
   ---------------------------------------------------------------------------

=====================================================
Runs 60 and 61: make signoff of release 1.2
=====================================================

The run cloned commit ``0ccd7dd`` into a new folder, linked ``build/`` to an
empty folder and ran ``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=12``. That
built both levels from the RTL to GDS with the post-route repair stage and
the hand-off views of the layouts, ran the whole sign-off of the partition
and then of the top, then ``make handoff-signoff`` and ``make checks``. The
whole target took 36 min 17 s and exited 0.

Both levels passed, their ``record`` checks against the figures recorded in
runs 58 and 59 and their ``goals`` checks included::

   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS fpin_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS fpin_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure equals that of runs 58 and 59 on the working build, so the
build repeats from a clean checkout at 8 threads. The goals of this release
read as follows::

   fpin_part  placed_cells 31,042 (at most 31,300), cell_area_um2 4,589.4 (at most 4,630), hold_slack_ns 0.007304 (at least 0.003)
   fpin_top   placed_cells 13,462 (at most 14,500), cell_area_um2 2,379.9 (at most 2,540), hold_slack_ns 0.00552 (at least 0.003)

The own checks printed the following lines, among others::

   func  SS setup same session worst difference  +0.00 ps, 0 of 1975 over 1 ps
   shift FF hold  same session worst difference  +0.00 ps, 0 of 2013 over 1 ps
   RESET PASS                                    (RTL, then the synthesized netlists)
   SCAN PASS: 20 chains
   GATING PASS 1170 clock gates: none toggled while idle beyond the listed running gates, every one opened under traffic
   PASS SLVT share 1.8% of 137630 cells, at most 35%
   VSS         0.385    0.613    0.999  PASS (at most 3)
   PASS channel  u_part1 | center      9.19 um (0 to 12)
   PASS ports ll     clk_core  u_part3  at pin  156.4 + inside  194.5 =  350.8 ps,  46.6 from the mean  397.4 (at most 58.8)
   PASS ports ll     clk_core  u_part3  at pin  100.9 + inside  121.1 =  222.0 ps,   8.8 from the mean  230.7 (at most 58.8)
   setup worst 30.3 ps, total 0.0 ps             (flat, func, SS)
   hold  worst 4.7 ps, total 0.0 ps              (flat, func, FF)
   worst against its limit: 65.5 ps of 75.0 ps at clkbuf_leaf_6__04896_/A

The figures of the release run are given in ``doc/release_1.2.rst``, section
4, with those of release 1.1. ``make report-memory-clocks`` on the release
layouts put the top's memory clock pins 29.6 to 47.4 ps ahead of their
launching registers at FF, with 19.1 ps of input hold or more. The hand-off
views were rebuilt in the same run, and the hand-off SDC compared with the
project's constraints in one session per mode at 0.00 ps.

After the run, ``make test-checks`` passed in the same clone (every own check
failed on each of its bad inputs, the buffer census and the hold drift
report included), and ``.ci/run`` passed on a fresh clone of ``85f1455``,
which adds only documents to ``0ccd7dd``, in 10 min 25 s.
