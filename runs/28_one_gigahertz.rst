..
   ---------------------------------------------------------------------------
   28_one_gigahertz.rst  Closing both levels at 1 GHz
   ---------------------------------------------------------------------------

====================================================
Runs 79 to 93: closing both levels at 1 GHz
====================================================

Release 1.5 is a new base of both levels, built with the 1 GHz constraints
and signed off at 850 MHz and at 1 GHz on the same layouts. The RTL of
release 1.4's base plus the congestion severity codes of FC-LS-5 was the
starting point. Every layout run below is ``make`` on the working build at
8 threads. Slacks of layout runs are the router's own (placement: ideal
clocks; final: its extraction), sign-off runs give sign-off's.

Before
======

Release 1.4's sign-off at 850 MHz (runs 76 and 77) gave the following worst
setup slack by path class at SS and hold slack at FF
(``scripts/path_classes.py``, func mode). A class is the unit of the
endpoint, with a path from a memory's output or from a port counted apart.

=====================================  ===========  ===========
Class                                  Setup, SS    Hold, FF
=====================================  ===========  ===========
fpin_part ``u_congestion_monitor``     +72.4 ps     +11.1 ps
fpin_part ``u_lane*`` from memory      +105.9 ps
(the bin loop)
fpin_part ``u_event_queues``           +138.4 ps    +13.0 ps
fpin_part ``u_link_counters``          +139.8 ps
fpin_part ``u_lane*`` into memory      +176.7 ps    +9.0 ps
fpin_part ``u_ingress`` from ``ll_``                +10.4 ps
fpin_top ``u_desc_fifo`` from          +42.6 ps
``els_desc_ready``
fpin_top ``u_lookup``                  +186.0 ps    +10.8 ps
fpin_top ``u_core_access``             +200.2 ps    +11.1 ps
fpin_top ``u_axi_slave``               +254.8 ps
=====================================  ===========  ===========

At 1 GHz each of these loses 176 ps, so the partition's congestion monitor
and bin loop and the top's ELS input would fail by 104, 70 and 133 ps.

Trial
=====

Both levels were synthesized and placed with the 1 GHz constraints, scan
flops, clock gates, OCV and uncertainty in (runs 79 and 80). Synthesis at
1 GHz took faster cells where the paths needed them: the placed partition
held 9.4% LVT and 3.6% SLVT cells against 4.4% and 2.5% in release 1.4, and
placement closed under ideal clocks at +43.7 ps in the partition
(``u_congestion_monitor.period_count``) and +101.7 ps at the top. Routed
to the end (run 81), the partition kept +28.7 ps at SS and +6.4 ps of hold
at FF on the router's extraction. No pipeline stage was needed, and none
could be added, since the bench checks a latency of exactly four cycles.

The top's worst path of release 1.4 ran from ``els_desc_ready`` through
the descriptor FIFO's read side into its stored count. The FIFO now has a
skid register beside its output register (commit ``140592b``):
``els_desc_ready`` reaches only those two registers and one flop, and the
stored beats move on by registered state. The bench passed 16 of 16 runs
and coverage 3 of 3 on it. On the next routed top (run 82) the worst path
was the port into the skid register's valid flop at +21.7 ps.

Clock trees
===========

Run 82's top read 70.4 ps at SS at a pacing memory's clock gate, whose tap
sat high on the register tree. A slew aim of 50 ps for the whole tree (run
83) made the register trees faster, so the balance against the partitions
took more steps, overshot and added a 41 ps trunk step, which left 82.9 ps
at a trunk buffer and 14,506 cells at the top. It was taken back. The
memory taps now take only nets that keep the gate's clock pin within
65 ps at SS on the placement's estimate (run 84: 60.9 ps worst at the
top, 63.8 ps in the partition).

The partitions' ``ll_`` registers then stood 19.6 to 33.3 ps before the
top's mean at SS and 3.7 to 5.3 ps before it at FF (release 1.4: 37 to
49 ps at SS). The trees are balanced at FF, where every ps that the
partitions stand late costs hold delay on each ``ll_`` bit. Cells' delays
grow 1.6 to 1.8 times from FF to SS and the trunk's long wires less, so the
partitions stay some 20 to 30 ps early at SS. Within the 50 ps that the
port skew across both levels allows at 1 GHz, that was left.

Area and size
=============

The partition's floorplan check failed on run 81's placement: 70.2% of the
core against 60% +/- 10. Synthesis at 1 GHz had added 50 um^2 over release
1.4. The partition now takes the synthesis's higher effort, which gave
6,111.6 um^2 and 26,922 cells against 6,196.7 um^2 and 29,106 at medium, and
69.2% at placement (run 87). At the top the higher effort kept the medium
build.

On run 87's top the balance stopped one step above its window, the next
step fell below it, and a trunk step and three more tree steps followed:
the top held 14,907 cells against its goal of 14,500. The balance now takes
tree steps until it is within reach of the partitions' leaf drivers, and
then sizes those drivers to the aim (run 88: 4.5 ps late at FF on the
estimate, 11.6 ps early at SS). The top still held 14,499 cells, 418 of
them hold buffers that global route put at the partition pins' ``ll_``
paths. The partition's layout constraints now keep 10 ps more hold at its
``ll_`` inputs, where its port buffers take the delay, and the top's repair
adds none there (run 89: 14,304 cells at the top, 29,987 in the partition).
The scan order also met a scan_out port that placement's buffer removal had
left on a register's net; it now gives the port a buffer of its own.

Static drop at the top
======================

The first whole sign-off of the 1 GHz top (run 92) failed one check::

   FAIL  ir           1 of 2 items passed, 495 s
           fail drop/VSS: 2.1751 % (at most 2), 15.2 mV at clkbuf_0_clk_core (303.75, 109.08)

Every other cell of the top read at most 1.4 mV. The top row from 280 to
320 um read 13.9 to 15.2 mV, and every other part of it under 0.8 mV. The
north pins take the M5 tracks over their field, from 284.6 to 315.6 um,
so the core grid's M5 straps stop at 108.657 um there, short of the top
row, whose rail is then fed from the field's ends alone. On release 1.4's
top that row held only small cells there. On this one the tree builder put
its root buffer (BUFx16f) in it, and the balance's delay steps beside it.
The top's grid script now puts placement blockages over the top row under
the pin field, between its tap cells (run 93). The root buffer moved to
96.93 um, and the top came out at +112.8 ps of setup and +10.9 ps of hold on
the router's extraction, with 14,251 cells.

Runs
====

The following table gives the layout runs.

====  =========  =================================  ==========  =========  ========
Run   Level      Change                             Setup SS    Hold FF    Cells
====  =========  =================================  ==========  =========  ========
79    fpin_part  placed at 1 GHz                    +43.7 ps               31,523
80    fpin_top   placed at 1 GHz                    +101.7 ps              
81    fpin_part  routed at 1 GHz                    +28.7 ps    +6.4 ps    32,180
82    fpin_top   skid register, routed              +21.7 ps    +10.9 ps   14,110
83    fpin_top   tree slew aim 50 ps (taken back)   +103.6 ps   +10.3 ps   14,506
84    fpin_top   memory taps within 65 ps           +64.7 ps    +10.3 ps   14,054
87    both       partition synthesis effort high    +45.8 ps,   +6.6 ps,   29,994,
                                                    +81.2 ps    +10.2 ps   14,907
88    fpin_top   leaf drivers sized                 +97.5 ps    +10.9 ps   14,499
89    both       partition ``ll_`` hold margin      +27.1 ps,   +7.4 ps,   29,987,
                                                    +113.3 ps   +11.2 ps   14,304
93    fpin_top   no cells in the top row under      +112.8 ps   +10.9 ps   14,251
                 the north pins
====  =========  =================================  ==========  =========  ========

Runs 85 and 86 signed off run 81's partition at both grades (SIGNOFF PASS;
1 GHz +39.8 ps setup, +4.3 ps hold, 20.67 mW, 4,700.6 um^2); they were
superseded by the new synthesis.
