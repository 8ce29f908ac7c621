..
   ---------------------------------------------------------------------------
   20_memory_clock_gating.rst  Memory clock gates for workload power
   ---------------------------------------------------------------------------

=================================================
Runs 42 to 44: memory clock gates for power
=================================================

Cause
=====

Release 1.0 gave 24.83 mW for the partition and 128.06 mW for the top, at TT
over the gate-level simulation of the bench's workload. The power step's
instance table (``build/signoff/NAME/power/instances.tsv``) puts most of it
in the memories. Each histogram macro counted its fixed 1.2 mW, 0.13 mW of
leakage and 1.40 mW of internal power, nearly all of it the energy that its
view charges at every edge of ``rclk`` and ``wclk``. Both pins took the
lane's gated clock, which runs in 31% of the workload's cycles, while a
macro's read enable is high in 14% and its write enable in 15%. The record
and pacing memories ran on the free core clock, with their enables high in
about 3% of cycles.

Fix
===

Every memory clock pin now has a clock gate of its own (commit
``9a38de2``), in the wrappers: ``fpin_hist_ram`` gates ``rclk`` with the
read enable and ``wclk`` with the write enable, behind the lane's gate, and
``fpin_rec_ram`` and ``fpin_pace_ram`` gate ``clk`` with the chip enable.
Each gate passes an edge exactly in the cycles in which its enable is high,
so the memories see the accesses of before. The bench, the equivalence of
the partition's placed netlist and the clock gating check passed unchanged,
the last with the pacing memories' gates under the ageing sweep's running
rule (64 edges in each idle window against 72 allowed).

In the layout each gate stands next to a BUFx8 beside its memory's clock pin
(commit ``b4043c7``), because the gate alone would drive the pin's 25 fF at
over 250 ps of slew at SS. The partition's tree builder takes the sixteen
macro gates as leaves of the lane trees, and the top's eight memory gates
take the memory taps, one level above the register tree's nearest leaf.

Timing
======

``make report-memory-clocks`` read every memory clock pin on the final
layouts of 1.0 and of this build, in functional mode. The following table
gives the worst figure over each level's memories. For 1.0 the enable is the
lane gate's in the partition, and the top had no memory gates.

==========================================  ============  ============  ============  ============
Figure (ps)                                 part 1.0      part 1.1      top 1.0       top 1.1
==========================================  ============  ============  ============  ============
clock pin after launching registers, SS     -1.9 to 6.1   2.2 to 13.5   8.6 to 24.6   17.9 to 24.5
clock pin after launching registers, FF     -0.2 to 4.4   2.6 to 8.9    1.6 to 10.9   5.4 to 12.8
gate enable setup, SS                       403.1         393.5         \-            396.4
gate enable hold, FF                        121.5         112.6         \-            112.3
memory input setup, SS                      88.1          45.6          616.1         667.6
memory input hold, FF                       18.7          19.9          14.7          14.4
memory output setup, SS                     74.5          36.5          532.0         573.7
==========================================  ============  ============  ============  ============

The gates' enables have most of a cycle. The memories see their edge a few
ps after the registers that launch into them, so hold at their inputs at FF
held its margin. The partition's bin loop, from the read clock through the
read data, the increment and the write data to the write clock, lost about
40 ps at SS against 1.0 and keeps 36.5 ps. The worst path of the partition
is not a memory path: it is the measurement period counter's compare (27
cells, 1,064 ps from clock to data) at 37.1 ps, against the congestion
total's 78.4 ps of 1.0, with its launch leaf 8 ps later than its capture
leaf in the new tree.

Sign-off
========

Run 42 was a whole sign-off of the partition on this build. Every check
passed but ``record``, which compares with the figures of 1.0::

   FAIL  record       19 of 21 items passed, 0 s
           fail power_mw: 19.083, recorded as 24.831 (within 0.497)
           fail setup_slack_ns: 0.037064, recorded as 0.07835 (within 0.0235)

The partition's new figures were then recorded with ``--only power,slack
--record``. Run 43, the top on the same build with ``--record``, passed
every check but ``levels``, which failed only because the partition's report
of run 42 said FAIL::

   FAIL  levels       0 of 1 items passed, 0 s
           fail fpin_part: build/signoff/fpin_part/report.json says FAIL
   N/A   record       20 figures were written to runs/signoff.csv, not compared

Its setup slack at SS is +142.9 ps (1.0: +211.7 ps) and its hold slack at
FF +4.8 ps (1.0: +8.0 ps), from ``ll_ev_data[5]`` into partition 0's input
pin. The worst IR drop is 0.61% (1.0: 0.80%), since the partitions load the
grid with less power.

Run 44, a whole run of the partition with ``--record`` on the same build,
gave ``SIGNOFF PASS fpin_part: 28 passed`` and wrote all 19 of its figures to
``runs/signoff.csv``. Both global routes end with one track of overflow at
one gcell, which detailed routing clears with no violation: the partition's
on M3 near the bank row as in 1.0, and the top's at (159.6, 96.9) um, where
the corridor meets partition 1's north edge (1.0: none).

Power by group
==============

``scripts/power_groups.py`` splits sign-off's power of each run into the
memories with their fixed figure, the partitions at their own run's power,
sign-off's clock network figure and the rest. The following tables give
1.0 (runs 40 and 41) and this build (runs 43 and 44), in mW.

==========================  =======  =======
Partition group             1.0      1.1
==========================  =======  =======
``fakeregfile_128x64`` x8   21.92    16.24
clock network               1.48     1.42
other logic                 1.43     1.43
total                       24.83    19.08
==========================  =======  =======

==========================  =======  =======
Top group                   1.0      1.1
==========================  =======  =======
``fakeram7_256x32`` x4      12.07    3.24
``fakeram_256x128`` x4      15.67    6.83
``fpin_part`` x4            99.33    76.33
clock network               0.73     0.61
other logic                 0.28     0.27
total                       128.06   87.27
==========================  =======  =======

The partition saved 5.75 mW (23.2%) and the top 40.79 mW (31.9%). Of the
top's saving, 17.67 mW are its own memories and 23.00 mW the partitions'.
What is left in the memories is mostly their fixed figures (9.6 mW in each
partition, 8.4 mW at the top).

Activity was annotated on 100% of the partition's 140,947 pins in 1.0 and of
its 141,000 pins here, and of the top's 63,367 pins in 1.0 and 62,273 pins here.

Mutants were drawn as in 1.0 and gave 29 of 30 and 20 of 20 at both
levels. The survivors are those of 1.0 (partition 28 and top 19, record 13),
and partition mutant 10, a clock gate's reset term, was again proved
equivalent. No mutant fell on the new gates.

``make handoff-signoff`` and ``make checks`` then ran on the same build and
passed. Among their lines::

   GATING PASS 1170 clock gates: none toggled while idle beyond the listed running gates, every one opened under traffic
   setup worst 37.0 ps, total 0.0 ps             (flat, func, SS)
   hold  worst 7.4 ps, total 0.0 ps              (flat, func, FF)
   VSS         0.387    0.614    1.000  PASS (at most 3)
   worst against its limit: 66.4 ps of 75.0 ps at clkbuf_leaf_6__04896_/A
   PASS SLVT share 1.8% of 146170 cells, at most 35%
