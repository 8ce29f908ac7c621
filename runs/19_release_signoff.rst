..
   ---------------------------------------------------------------------------
   19_release_signoff.rst  Clean-clone make signoff of both levels
   ---------------------------------------------------------------------------

=====================================================
Runs 38 to 41: make signoff from a fresh clone
=====================================================

Each run cloned the commit into a new folder, linked ``build/`` to an empty
folder and ran ``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=12``. That builds
both levels from the RTL to GDS with the post-route repair stage and the
hand-off views, runs the whole sign-off of the partition and then of the
top, and then ``make checks``.

First run, commit 1a7a625 (runs 38 and 39)
==========================================

The partition passed. The top passed every check but ``record``::

   SIGNOFF PASS fpin_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  record       21 of 22 items passed, 0 s
           fail power_mw: 128.06, recorded as 124.6 (within 2.49)
   SIGNOFF FAIL fpin_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The top counts each partition copy with the power of the partition's own
run. Its recorded figure had come from run 37, which ran beside run 36 and
took the partition's power of run 34 (23.97 mW) from before the bench's new
full-load phase, while the partition's own run now gives 24.83 mW. The
top's power was recorded again with ``--only power --record`` on the same
build (128.065 mW) and committed as 1a5f68b. Every own check of ``make
checks`` passed in this run.

Release run, commit 1a5f68b (runs 40 and 41)
============================================

Both levels passed, and ``make checks`` passed after them. The whole target
took 31 min 44 s::

   SIGNOFF PASS fpin_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fpin_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks printed the following lines, among others::

   RESET PASS                                    (RTL, then the synthesized netlists)
   SCAN PASS: 20 chains
   GATING PASS 1098 clock gates: none toggled while idle beyond the listed running gates, every one opened under traffic
   PASS SLVT share 2.1% of 146694 cells, at most 35%
   VSS         0.415    0.798    1.214  PASS (at most 3)
   PASS channel  u_part1 | center      9.19 um (0 to 12)
   PASS ports ll     clk_core  u_part3  at pin  157.8 + inside  187.8 =  345.6 ps,   6.7 from the mean  352.3 (at most 58.8)
   setup worst 78.3 ps, total 0.0 ps             (flat, func, SS)
   hold  worst 6.6 ps, total 0.0 ps              (flat, func, FF)
   worst against its limit: 62.5 ps of 75.0 ps at u_top_regs.desc_count[31]$_DFF_P_/CLK

The figures of the release run are given in the following table.

===================================  ==============  ==============
Figure                               fpin_part       fpin_top
===================================  ==============  ==============
setup slack, SS (ps)                 +78.4           +211.7
hold slack, FF (ps)                  +13.6           +8.0
IR drop, worst rail                  0.42%           0.80%
workload power, TT (mW)              24.83           128.06
clock slew at registers, TT (ps)     38.4            45.7
port skew (ps)                       7.5             12.1
clock latency (ps)                   199             354
DRC and router violations            0               0
logic cells                          28,930          8,770
placed cells                         32,351          17,290
mutants, all and control             29/30, 20/20    29/30, 20/20
===================================  ==============  ==============

Not part of this run: ``make test-checks`` (each own check on its bad
inputs), which passed at 1a7a625 on the same scripts, and CI. ``.ci/run``
on a fresh clone of 2e76b92, which adds only documents and records to
1a5f68b, passed in 10 min 58 s at 8 threads, with the partition's placed
netlist proved equivalent to the RTL and the top's mutants at 29 of 30 and
20 of 20.
