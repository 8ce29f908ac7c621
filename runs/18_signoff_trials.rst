..
   ---------------------------------------------------------------------------
   18_signoff_trials.rst  Partial sign-off runs ahead of the release run
   ---------------------------------------------------------------------------

=============================================
Runs 33 to 37: partial sign-off of both levels
=============================================

DEF with a density blockage (run 33)
====================================

The first sign-off of the top with the corridor blockage of run 27 ran the
layout, timing and deck checks only, and every check that reads the DEF
stopped at once::

   error run: openroad exited with 1: [WARNING ODB-0003] ERROR (DEFPARS-6543): The defined
       BLOCKAGES PLACEMENT statement has either COMPONENT, PUSHDOWN, SOFT or PARTIAL defined.

The blockage had to be soft, because the tap cells under it fail the
detailed placer's check against a hard or partial one, and partial, to set
its density. The layout flow writes both, which DEF does not allow. The
blockage serves global placement only, so ``flow/place_checks.tcl`` now
removes every soft density blockage after detailed placement, before any
DEF is written. The layout came out the same (setup +127.9 ps, hold +8.1
ps, 17,019 cells at the final stage).

Layout checks (runs 34 and 35)
==============================

With the slew limit of run 31, both levels ran every check but the bench's
with ``--record`` at commit 5238aae. All passed except ``goals``, whose
bench figures those runs do not measure::

   fpin_part  SIGNOFF FAIL (not signed off): 23 passed; failed: goals; not applicable: antenna, record
   fpin_top   SIGNOFF FAIL (not signed off): 23 passed; failed: goals; not applicable: antenna, record

Function checks (runs 36 and 37)
================================

After the bench phases of record 13, both levels ran lock, design, bench,
coverage (top), mutants, gatesim, power and IR with ``--record`` at
commit d9ed5a2. All passed. Gate-level simulation of the twelve runs took
280 s at the top and 542 s at the partition. The time of the twelve RTL
runs was not read here; record 13 gives 38.3 s under the top's sign-off,
against the 40 s that design.json gives them.

The figures are given in the following table.

===========================  ==========  ==========
Figure                       fpin_part   fpin_top
===========================  ==========  ==========
setup slack, SS (ps)         +78.4       +211.7
hold slack, FF (ps)          +13.6       +8.0
IR drop, worst rail          0.41%       0.77%
power, workload (mW)         24.83       124.60
mutants, all and control     29 of 30,   29 of 30,
                             20 of 20    20 of 20
lines and branches covered               99.5%, 99.4%
===========================  ==========  ==========

The partition's workload power rose from 23.97 to 24.83 mW with the new
bench, whose workload run ends with a full-load phase. These runs wrote
``runs/signoff.csv``, against which the release run's ``record`` check
compares.
