..
   ---------------------------------------------------------------------------
   33_release_1_7.rst  Port mends, clock window and release 1.7
   ---------------------------------------------------------------------------

==================================================================
Runs 141 to 151: port mends, the clk_axi window and release 1.7
==================================================================

Release 1.7 is a new layout of every level of both outlines. It mends three
faults at the ports, times ``scan_en`` in shift mode, signs off a window
between the two clock pins, keeps the scan chains off the synchronizers'
first stages, and builds the deep chip's pacing rule from the RTL.

Faults at the ports
===================

The port benches (``tests/fpin_part_ports_tb.sv``,
``tests/fpin_top_ports_tb.sv``) were written from the interface
specification and run first on the release 1.6 RTL, where each of their six
runs failed at its fault and at nothing else::

   congestion, credit sampled at E-2: expected one notification with level 0 value 0, or level 1 value 1
     then level 0 value 0; seen level 0 value 0 at edge 4596, then level 0 value 0 at edge 4600, the same state sent twice
   peer congestion, credit sampled at E-2: ... seen peer count 5 at edge 5205, then peer count 5 at edge 5209
   event at edge 4 of the reset release (rst_n pin high from edge 4, partition runs from edge 5):
     port 3 DROP_COUNT: expected 0x00000000, seen 0x00000001
   read of ID accepted at edge 2 after rst_core_n rises: expected SLVERR, data 0, no effect (core logic in reset),
     seen OKAY data 4650494e
   enable write accepted at E-9: ... seen severity 00 at edge 10390, then severity 00 at edge 10412,
     the same severity sent twice

The causes and mends are the following.

* A congestion or peer raise sets its pending bit one edge after the level
  and ``LAST_PERIOD`` take their new values. A word granted at the period
  end edge already carried the new state, and the raise then set the bit
  again. Raises for the bit in flight are now merged into it, as the link
  error bits were (``fpin_notify.sv``). Taking the state at the grant would
  have cost 18 flops and a 16-way mux after the round robin, and raising at
  the level's edge would have put the 24-bit total compare before the
  pending bits, the partition's slowest class of path.
* The partition's event capture and register strobe were qualified by the
  ``rst_n`` pin, which rises one edge before the registered reset. Both now
  take the registered reset (``fpin_ingress.sv``, ``fpin_part_regs.sv``).
* The AXI slave tested the core reset one ``clk_axi`` edge after the
  handshake. It now tests it at the read's handshake and at the write's
  last handshake, and again at the issue (``fpin_axi_slave.sv``).

No flop was added or removed. On the mended RTL all six runs passed, the
partition's coverage stayed at 100% of lines and branches and the top's at
99.6% and 99.4%, and the partition's mutant run caught 29 of 30 and 20 of
20 control mutants.

Measurements on release 1.6 (runs 141 and 142)
==============================================

The row outline of release 1.6 was rebuilt from its commit's RTL and timed
with the new constraints: ``fpin_top_1g`` with ``--only timing`` (run 141)
and the flat check at 850 MHz on the layouts' own parasitics (run 142).

With the window of 50 ps, six hold endpoints from the AXI hand-off
registers to the core access registers missed at FF, all on one path
class::

   fail hold/func/FF: -0.026539 ns (at least 0), u_axi_slave.handoff_wdata[6]$_DFF_P_/QN
     to u_core_access.access_wdata[6]$_DFF_P_/D; 6 of 10594 endpoints miss, by 0.08172 ns in all
   fail hold/func_axi_early/FF: the same

Without the window those paths kept about 24 ps, so release 1.6 tolerated
about 20 ps between the pins. The mode ``func_axi_late`` passed, and setup
between the clocks kept 338.5 ps (``clk_core`` to ``clk_axi``) and 540.9 ps
(the other way) at SS at 850 MHz with the window. The window was kept at
50 ps, since the layout's hold repair closes the few paths that it touches
for a few cells, and the flow constraints carry it as uncertainty between
the clocks.

With ``scan_en`` free in shift, the flat check found it settling 1,728.2 ps
(SS) and 819.9 ps (FF) after its pin, at ``u_axi_reset.stage``'s scan
enable, against the 7 ns that the tester's 3 ns budget leaves in a 10 ns
cycle. The flow's false path on its setup had left the tree unsized for
time, which the budget allows.

Release 1.6's chain 19 began at ``u_axi_reset.stage`` and did not end on
it, so the guard's gap had no effect on that layout; the chain check with
the top's asynchronous inputs passed on it.

Release build (runs 143 to 150)
===============================

Commit ``ff379ab`` was cloned into a new folder, ``build/`` linked to an
empty folder, and ``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record`` started at 01:32:46. Both outlines' layouts, their
layout hand-offs and checks were built by 01:44. The run then signed off
``fpin_part`` (run 143) and ``fpin_part_1g`` (run 144), each SIGNOFF PASS,
and ``fpin_top`` (run 145, first attempt) failed one check::

   FAIL  crossings    9 of 10 items passed, 209 s
           fail unlisted/shift: 2 crossings with no [[crossing]] entry: rst_axi_n (asynchronous)
           to u_axi_reset.stage (clk_core), rst_core_n (asynchronous) to u_core_reset.u_sync.stage (clk_core).

With ``scan_en`` free in shift, the reset pins now reach their
synchronizers' first stages in that mode too, so the reset crossing entry
of the four top configurations lists shift as well (commit ``0db9dc7``). The
clone was advanced to it before ``fpin_top_1g`` (run 146) started, which
passed. The row hand-off then stopped on the uncertainty between the two
clocks, whose value the plain SDC form wrapped as a clock name::

   [ERROR STA-0571] uncertainty: '' is no number.
   Error: fpin_top_func.sdc.new, 17 STA-0571

The plain form now wraps only a last word that starts as a name (commit
``08e72c4``), and the clone was advanced to it. While the row's own checks
ran, the whole run was stopped by mistake, with its process group. Neither
fix touches a layout stage, so the rest was run by the same make targets on
the same build at ``08e72c4``: ``fpin_top`` again (run 145, SIGNOFF PASS,
24 min 40 s), then side by side the row outline's ``make handoff-signoff
check-views checks checks-1g`` (12 min 52 s, all passed) and ``make
OUTLINE=deep signoff-outline SIGNOFF_ARGS=--record`` (runs 147 to 150 and
the deep hand-off, view check and own checks). Release 1.7 is therefore
signed off from one clean-clone build, in two make invocations after the
stop, and not by one uninterrupted ``make signoff``.

The steps ended at the following times, as the reports' times give them.

==========================================================  ===========
Step                                                        Ended at
==========================================================  ===========
start, at ``ff379ab``                                       01:32:46
layouts of both outlines, their hand-off views and checks   01:44
run 143, ``fpin_part``                                      01:56:55
run 144, ``fpin_part_1g``                                   02:09:02
``fpin_top``, first attempt, crossings failed               02:32
run 146, ``fpin_top_1g``, at ``0db9dc7``                    02:55:19
row hand-off stopped on its SDC, run stopped by mistake     02:59
run 145, ``fpin_top``, at ``08e72c4``                       03:23:56
row hand-off, view check and own checks at both grades      03:39:19
run 147, ``fpin_part_deep``                                 03:41:10
run 148, ``fpin_part_deep_1g``                              03:54:20
run 149, ``fpin_top_deep``                                  04:14:58
run 150, ``fpin_top_deep_1g``                               04:37:45
deep hand-off, view check and own checks at both grades     04:50:13
==========================================================  ===========

Each configuration gave SIGNOFF PASS with its goals (7 of 7) and each top
its ``levels``::

   SIGNOFF PASS fpin_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fpin_part_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fpin_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS fpin_top_1g: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS fpin_part_deep: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fpin_part_deep_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fpin_top_deep: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS fpin_top_deep_1g: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` has nothing to judge in a run with ``--record``, which renews
``runs/signoff.csv``. Against release 1.6's rows the tops' excepted
endpoints rose from 48 to 136 and their exceptions fell from 12 to 11,
since the two window modes repeat the functional exceptions and shift mode
no longer holds ``scan_en``.

Results
=======

The main figures are given in the following table, before (release 1.6,
runs 113 to 120) and after.

=========================  ===================  ===================
Figure                     Release 1.6          Release 1.7
=========================  ===================  ===================
row partition, setup SS    +210.4, +34.4 ps     +251.0, +75.0 ps
at 850 MHz and 1 GHz
row top, setup SS          +295.2, +119.2 ps    +278.1, +102.1 ps
deep partition, setup SS   +218.3, +42.3 ps     +218.1, +42.1 ps
deep top, setup SS         +226.4, +50.4 ps     +277.9, +101.9 ps
hold FF, part, top, row    +7.3, +8.9 ps        +6.0, +8.9 ps
hold FF, part, top, deep   +7.5, +7.8 ps        +10.1, +8.1 ps
placed cells, row          29,987, 14,251       29,951, 14,207
placed cells, deep         30,493, 14,192       30,168, 14,249
power 850 MHz, row top     88.47 mW             87.98 mW
power 850 MHz, deep top    88.35 mW             88.28 mW
=========================  ===================  ===================

The own checks of both outlines at both grades passed on the same build.
In the row outline the flat check gave +246.0 ps (850 MHz) and +70.0 ps
(1 GHz) setup at SS and a hold floor of +6.6 ps at FF; the paths between
the clocks, with the window as uncertainty, kept +12.2 ps of hold at FF
from ``clk_axi`` to ``clk_core`` and +29.4 ps the other way, and +179.4 ps
of setup at SS at 1 GHz. ``scan_en`` settles 809.5 ps (SS), 538.8 ps (TT)
and 390.4 ps (FF) after its pin, at a top flop of the AXI slave. Every
chain shifted, and no chain ends on a synchronizer's first stage (chain 19
starts at ``u_axi_reset.stage``, as in release 1.6).
In the deep outline the flat check gave +214.5 ps and +38.5 ps setup at SS
and +8.1 ps hold at FF; the paths between the clocks kept +8.1 ps of hold
at FF (``clk_axi`` to ``clk_core``) and +256.0 ps of setup at SS at 1 GHz,
and ``scan_en`` settles 1,006.4, 665.5 and 479.7 ps after its pin. Two deep
own checks failed. The clock slew check found one pin over its margin at SS
in both modes and grades::

   clk_core  gate        164      71.5      70.0  u_lookup.g_ram[2].u_pace_ram.u_clock_gate.u_icg/CLK  OVER
   FAIL 1 clock tree pins over the limit less the margin

That pin had 68.7 ps in release 1.6; it stays within the constraints' 75 ps,
and sign-off's electrical check passed. It is listed in ``signoff/pending``.
The buffer census stopped on the deep top::

   Error: buffer_census.tcl, 231 cannot classify the name _14933_: no kind has its prefix

since it read the row top's synthesis, which the deep top no longer shares.
It reads each outline's own top synthesis now (commit ``6142dce``), and on
the release build it passed at both grades, together with the 850 MHz
checks that ``make checks`` had left after the clock slew failure (hand-off
SDC comparison, decap and spare reports).

The release build's layer digests were written into ``eco/base/`` and
``eco/base_deep/`` (``make eco-base-digest``): 34 layers and 8,159,670
shapes in the row partition, 48 layers and 80,149,233 at the row top,
8,197,654 and 79,756,749 in the deep outline.

What was not run
================

The release was not made by one uninterrupted ``make signoff``. The top's
new control mutant survivor (the reset value of a bank's store strobe) was
not given a test, since the bank clear after every reset overwrites what
it writes; that reasoning is not a proof.

Continuous integration
======================

``.ci/run`` passed on a fresh clone of commit ``c9c5648`` (the release
commit with the census fix, documents, digests and records) in 16 min 2 s
(962 s), alone on the machine, with an empty ``HOME`` and build folder. It
now holds the partition's function with coverage, so that its extra
benches run, the top's and the deep chip's function with coverage and
mutants, the deep chip's bench on the row rule, the row partition through
placement with its equivalence and floorplan checks, and the early checks
of all eight configurations on each outline's top synthesis. Earlier runs
beside the release runs passed in 41 min 23 s (``435c904``) and 18 min
28 s (``35eab1a``); one on ``40cd26b`` failed its four top early checks on
the window modes' missing port budgets, which ``ff379ab`` gave.
