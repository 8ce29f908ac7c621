..
   ---------------------------------------------------------------------------
   08_partition_signoff.rst  Whole sign-off of the routed fpin_part
   ---------------------------------------------------------------------------

=============================================
Runs 11, 12, 19 and 22: sign-off of fpin_part
=============================================

``signoff run signoff/fpin_part.toml -j 8`` ran whole on the routed
partition of run 10 (final DEF and GDS in ``build/fpin_part/final``).

Run 11
======

Every layout, timing and logic check passed. The bench did not build,
because the partition is tested through the top's bench and the
configuration named only the partition's own macro::

   ERROR bench        0 of 1 items passed, 223 s
           error run: the bench does not build: %Error-MODMISSING: rtl/fpin_pace_ram.sv:14:3:
           Cannot find file containing module: 'fakeram7_256x32'
   SIGNOFF FAIL fpin_part (not signed off): 21 passed; failed: bench, coverage, mutants,
   gatesim, power, ir, goals, record

Bench, coverage, mutants, gatesim, power, IR drop and goals all failed on
that build, and record on the missing row of ``runs/signoff.csv``. The
configuration now lists the top's record and pacing memories with their
models.

Run 12
======

Run 12, with ``--record``, built the bench. Gate simulation, power, IR
drop and the goals passed, and the figures went into ``runs/signoff.csv``::

   FAIL  bench        13 of 15 items passed, 749 s
           fail run/test=reset_axi: BENCH FAIL at core cycle 3776: AXI outputs bvalid 0
           rvalid 0 awready 1 wready 1 arready 0 after 4 cycles of AXI reset
   FAIL  mutants      1 of 2 items passed, 1112 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL fpin_part (not signed off): 25 passed; failed: bench, coverage, mutants

The bench's two AXI reset tests failed on the top's RTL, which kept a copy
register after the AXI reset synchronizer; the top's RTL has since taken
that register out. Coverage stops on the same test. The five mutants that
survive lie in the partition's register block, a link counter's enable and
a round-robin pointer, which the bench does not yet tell apart.

The partition's own figures are listed in the following table.

========================  ==============  ===============
Figure                    Sign-off        Specification
========================  ==============  ===============
setup slack, SS           +59.5 ps        0
hold slack, FF            +12.8 ps        0
clock latency, SS         198 ps
clock skew                14.6 ps
clock slew                42.7 ps         60 ps
port skew                 6.6 ps          30 ps
IR drop                   0.38% (2.6 mV)  1%
power                     23.95 mW
utilisation               71.4%
router violations         0               0
DRC violations            0               0
placed cells              32,234
========================  ==============  ===============

The flow's own final figures were +52.0 ps and +13.2 ps, so its hold at
the fast corner read 0.4 ps better than sign-off's.

Run 19
======

Run 19 judged the same layout with the top's new RTL and with the
partition's via cells renamed in its GDS (run 18). The bench, coverage,
gate simulation, power and IR drop passed, and only mutants failed::

   FAIL  mutants      1 of 2 items passed, 790 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL fpin_part (not signed off): 27 passed; failed: mutants

The surviving mutants are listed in ``signoff/pending``. The layout's
figures are those of run 12.

Run 22
======

With the bench's newer tests, run 21 caught 26 of the 30 mutants (86.7%,
at least 85%) and failed only on the pending row that no longer covered a
miss. With that row gone, run 22 passed::

   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS fpin_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout's figures are those of run 12.
