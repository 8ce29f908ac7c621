..
   ---------------------------------------------------------------------------
   21_release_1_1_signoff.rst  Clean-clone make signoff of release 1.1
   ---------------------------------------------------------------------------

=====================================================
Runs 45 and 46: make signoff of release 1.1
=====================================================

The run cloned commit ``9274686`` into a new folder, linked ``build/`` to an
empty folder and ran ``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=12``. That
built both levels from the RTL to GDS with the post-route repair stage and
the hand-off views of the layouts, ran the whole sign-off of the partition
and then of the top, then ``make handoff-signoff`` (sign-off's parasitics,
the plain SDC files and their comparison with the project's constraints) and
``make checks``. The whole target took 38 min 39 s and exited 0.

Both levels passed, their ``record`` checks against the figures recorded in
runs 43 and 44 included::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS fpin_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fpin_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure equals that of runs 43 and 44 on the working build, so the
build repeats from a clean checkout at 8 threads.

The hand-off SDC comparison and the own checks printed the following lines,
among others::

   func  SS setup same session worst difference  +0.00 ps, 0 of 1975 over 1 ps
   shift FF hold  same session worst difference  +0.00 ps, 0 of 2013 over 1 ps
   RESET PASS                                    (RTL, then the synthesized netlists)
   SCAN PASS: 20 chains
   GATING PASS 1170 clock gates: none toggled while idle beyond the listed running gates, every one opened under traffic
   PASS SLVT share 1.8% of 146170 cells, at most 35%
   VSS         0.387    0.614    1.000  PASS (at most 3)
   PASS channel  u_part1 | center      9.19 um (0 to 12)
   PASS ports ll     clk_core  u_part1  at pin  102.2 + inside  121.2 =  223.4 ps,  13.2 from the mean  210.2 (at most 58.8)
   setup worst 37.0 ps, total 0.0 ps             (flat, func, SS)
   hold  worst 7.4 ps, total 0.0 ps              (flat, func, FF)
   worst against its limit: 66.4 ps of 75.0 ps at clkbuf_leaf_6__04896_/A

The figures of the release run are given in the following table, with
those of release 1.0 (runs 40 and 41).

===================================  ==============  ==============  ==============  ==============
Figure                               fpin_part 1.0   fpin_part 1.1   fpin_top 1.0    fpin_top 1.1
===================================  ==============  ==============  ==============  ==============
setup slack, SS (ps)                 +78.4           +37.1           +211.7          +142.9
hold slack, FF (ps)                  +13.6           +9.6            +8.0            +4.8
IR drop, worst rail                  0.42%           0.39%           0.80%           0.61%
workload power, TT (mW)              24.83           19.08           128.06          87.27
clock slew at registers, TT (ps)     38.4            39.6            45.7            43.3
port skew (ps)                       7.5             9.9             12.1            10.7
clock latency (ps)                   199             206             354             372
DRC and router violations            0               0               0               0
logic cells                          28,930          28,694          8,770           8,815
placed cells                         32,351          32,365          17,290          16,710
mutants, all and control             29/30, 20/20    29/30, 20/20    29/30, 20/20    29/30, 20/20
===================================  ==============  ==============  ==============  ==============

Not part of this run: ``make test-checks`` (each own check on its bad
inputs). Its new parts were run on the working build: the clock gating
check failed on a record memory's gate stuck open, and the SDC comparison on
a hand-off file with one output delay 5 ps longer.

``.ci/run`` on a fresh clone of ``db32827``, which adds only documents and
records to ``9274686``, passed in 12 min 8 s at 8 threads, with the
partition's placed netlist proved equivalent to the RTL, the top's mutants
at 29 of 30 and 20 of 20, and the early checks of both levels passing.
