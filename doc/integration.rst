..
   ---------------------------------------------------------------------------
   integration.rst  Notes for the switch top owner
   ---------------------------------------------------------------------------

=================
Integration notes
=================

1 Design
========

``fpin_top`` is handed over as a hardened block of 600.21 x 109.35 um on
ASAP7. It holds four copies of the hardened partition ``fpin_part``
(``u_part0`` to ``u_part3``), eight record and pacing memories and its own
logic. Its ports and registers are those of the interface specification.

Release 1.9 holds one layout of each level of both outlines. One layout
and one set of masks of each outline are signed off at the two grades given
in the following table. The chip takes the functional constraints and
Liberty views of the grade at which it runs the block, and every other view
serves both grades (section 2.1).

=======  ===================  ===================  ===================  ===================
Grade    ``clk_core``         ``clk_axi``          Row runs, partition  Deep runs, partition
                                                   and top              and top
=======  ===================  ===================  ===================  ===================
850 MHz  850 MHz, 1.176 ns    425 MHz, 2.352 ns    168 and 170          172 and 174
1 GHz    1 GHz, 1.000 ns      500 MHz, 2.000 ns    169 and 171          173 and 175
=======  ===================  ===================  ===================  ===================

Both grades are signed off. A grade that a release does not sign off is
named here as such, and its hand-off constraints then give the period that
closed rather than the grade's.

Every figure below names its source. Release 1.9 was built from a fresh
clone of commit ``4789f03`` with an empty build folder by one ``make
signoff``, which built both outlines and made the runs of the table. The
sign-off figures come from those eight runs, whose reports are
``build/signoff/<configuration>/report.json``. The hand-off views come from
the same build, written by ``make handoff`` ahead of the runs and by ``make
handoff-signoff`` after them, and so do the figures of the project's checks
(``make checks`` at 850 MHz and ``make checks-1g`` at 1 GHz). Figures that
do not depend on the clock period are given once. The memories have typical
views only, derated by 10% at the slow and fast corners, so figures that
rest on them are estimates and are marked so.

2 Deliverables
==============

2.1 Files
---------

``make handoff`` builds the views of the layouts from a clean checkout into
``build/handoff/``, redoing only the views whose inputs changed. The
parasitics and constraints rest on the sign-off runs, so ``make
handoff-signoff`` adds them once the runs of both grades are done, compares
each grade's constraints with the project's and writes the manifest. ``make
signoff`` runs it after the four sign-off runs. The layout views are one set.
The functional constraints and Liberty views of the 1 GHz grade stand in
``1g/``, and those of the 850 MHz grade beside the layout views. The
following table lists the files, where each came from and what the
integrator does with it.

================================  ==================================  =========================================
File                              Made by                             Use
================================  ==================================  =========================================
``fpin_top.gds``                  top's final stage                   stream into the chip, with the
                                                                      partitions' GDS merged in and the
                                                                      memories to be added (section 2.3)
``fpin_top.lef``                  ``make handoff``                    place and route the chip around the
                                                                      block
``fpin_top_slow.lib``,            ``make handoff``, one session for   time the chip at 850 MHz in functional
``fpin_top_typical.lib``,         each corner, from the 850 MHz       mode at SS, TT and FF
``fpin_top_fast.lib``             constraints
``1g/fpin_top_slow.lib``,         ``make handoff``, one session for   time the chip at 1 GHz in functional
``1g/fpin_top_typical.lib``,      each corner, from the 1 GHz         mode at SS, TT and FF
``1g/fpin_top_fast.lib``          constraints
``fpin_top_shift_slow.lib``,      ``make handoff``, one session for   time scan shift at the chip, at both
``fpin_top_shift_typical.lib``,   each corner                         grades
``fpin_top_shift_fast.lib``
``fpin_top.v``,                   final stages of both levels         chip netlist, LVS, gate simulation and
``fpin_part.v``                                                       scan pattern generation
``fpin_top_slow.spef``,           sign-off's extraction in the        flat timing of the chip with the block's
``fpin_top_typical.spef``,        850 MHz top run, one file for each  netlists at each corner
``fpin_top_fast.spef``            corner                              (``read_spef -path`` for each partition
                                                                      copy)
``fpin_part_slow.spef``,          sign-off's extraction in the
``fpin_part_typical.spef``,       850 MHz partition run, one file
``fpin_part_fast.spef``           for each corner
``fpin_top_func.sdc``,            ``make handoff-signoff``, written   port budgets and exceptions at 850 MHz
``fpin_top_shift.sdc``            from ``constraints/`` with every    and in shift, as plain SDC (section 2.3)
                                  corner loaded
``1g/fpin_top_func.sdc``          ``make handoff-signoff``, on the    port budgets and exceptions at 1 GHz
                                  1 GHz top run's parasitics
``check.txt``,                    ``make handoff``                    what the content check found in the
``1g/check.txt``                                                      views of each grade
``check_signoff.txt``,            ``make handoff-signoff``            what the content check found in the
``1g/check_signoff.txt``                                              parasitics and constraints
``MANIFEST.txt``                  ``make handoff-signoff``            size and sha256 of each file above, by
                                                                      grade, and the commit that wrote it
================================  ==================================  =========================================

The Liberty views are written with the partitions timed by their own view of
the same corner and the memories by their typical views with the 10% derate.
Each corner is written in a session of its own, because with several corners
loaded every view takes the slow clock-to-output. The views leave out the
ports' driving cell (``BUFx2_ASAP7_75t_L`` in sign-off), which the chip's own
drivers replace.

The SPEF files hold the parasitics that sign-off timed. The Liberty views are
written from the router's own extraction of the same layout. The kit has one
set of extraction rules, so the three corners' files of each level are the
same.

2.2 Content check
-----------------

``make handoff`` and ``make handoff-signoff`` fail unless
``flow/handoff_check.py`` passes on their views. It checks the following:

* The LEF's signal pins equal the netlist's ports, and each lies on its edge
  and layer as section 4 gives them. ``VDD`` (USE POWER) and ``VSS`` (USE
  GROUND) have shapes on M9 only, and there are obstructions on M1 to M9.
* Each Liberty view has one cell, both clock pins with their tree's latency,
  a clock-to-output arc on each output and setup and hold arcs on each input,
  except where the mode's constraints remove them (section 4.4). Its clock-to-
  output falls from the slow to the fast corner on every output.
* The top cell of the GDS holds four ``fpin_part``, and every cell of the
  partition's own GDS is in it with the same shapes on every layer.
* The netlists hold four partitions, eight top memories and eight memories in
  the partition, and the SPEF of each level and corner names its design and
  carries parasitics.
* Each SDC file is plain SDC. It sources no file and holds no Tcl control
  flow, no variable and no substitution of one.
* No view, check report or manifest names a path of the build machine, such
  as one under ``/opt``, ``/work``, ``/var``, ``/home`` or ``/tmp``.

``make checks`` and ``make checks-1g`` compare each grade's SDC files with
the project's constraints of that grade (``check-handoff-sdc``). For each
mode, one session loads sign-off's layout, the partition's views and the
grade's sign-off parasitics at SS, TT and FF, sources ``constraints/`` as
sign-off reads it and then reads the hand-off file. The check fails unless
every port's setup and hold slack agrees within 1 ps at each corner
(section 2.3).

``make check-views`` times each Liberty view against the netlist and
parasitics that it models, and ``make signoff`` runs it after the hand-off
(``flow/view_check.mk``). For each view one session of the layout program's
timer reads the netlist with the router's extraction that the view was
written from, and a second reads a wrapper that holds one instance of the
view, each pin on a port of the same name. Both read the same constraints
before the clocks are propagated, as the views are written: the partition's
views ``fpin_part_view.sdc``, and the top's views the hand-off SDC of their
mode and grade. The top's netlist keeps the partitions as their own views of
the corner, since the top's views were written so, and no partition netlist
is flattened in. A port delay that counts from a reference register counts
from the clock's edge in the wrapper, with the register's clock arrival from
the netlist session added as the timer takes it (an input's late arrival for
setup and early one for hold, an output's the other way round), and neither
session takes common-path credit, which a Liberty cell cannot carry. The
check fails a port whose worst setup or hold slack differs by more than 5 ps
between the two sessions, or that one session times and the other does not.
A side of a port whose worst path in the netlist is a ``set_max_delay``
bound from the port is listed with both figures and not judged, since the
view's arc counts from its clock pin with the latency inside it: these are
the setup sides of ``rst_core_n`` and ``rst_axi_n`` at the top, whose bound
of one period into their synchronizers the views carry as setup arcs
(section 2.3). Each view's report in ``build/checks/views/``
(``build/checks_deep/views/`` for the deep outline) gives every port's
figures and verdict, and ``summary.txt`` a line for each view (section 2.3).

LVS and DRC of the GDS are not run by ``make handoff``. Sign-off ran both
on the same GDS in the top run of each grade. Its DRC deck ran on 135 of
the die's 671 windows and found no violation.

2.3 Open points of the views
----------------------------

The kit has no layout for its memories, so ``fakeram_256x128``,
``fakeram7_256x32`` and ``fakeregfile_128x64`` are empty cells in the GDS,
and the chip's GDS must take them from the memory release.

The SDC files are written by the timer from ``constraints/``, in one session
for each mode and grade with the slow, typical and fast libraries, the
partition's views and the grade's sign-off parasitics of each corner loaded.
Their port delays count from the clock's arrival at one reference register
(``-reference_pin``), which a timer reads on each corner's own tree. The
project's constraints take the register nearest the mean arrival of the one
corner that is loaded, a different one at each corner. The hand-off files
take the register nearest the mean at every corner, and always a functional
register. A spare flop is never taken, because a metal-only fix that puts it
to use may move its clock pin to another leaf. The following table gives the
register of each clock and grade and how far it lies from the register that
each corner alone takes, as ``make handoff-signoff`` measured them. A
negative figure means that the hand-off register sees the clock earlier.

=======  ========  ============================================  ===================
Grade    Clock     Reference register                            SS, TT and FF (ps)
=======  ========  ============================================  ===================
850 MHz  clk_core  ``u_desc_fifo.g_entry[2].held[48]$_DFF_P_``  -0.27, +0.18, +0.28
850 MHz  clk_axi   ``u_axi_slave.handoff_wdata[5]$_DFF_P_/CLK``  -0.52, +0.00, +0.62
1 GHz    clk_core  ``u_desc_fifo.g_entry[2].held[48]$_DFF_P_``  -0.27, +0.18, +0.28
1 GHz    clk_axi   ``u_axi_slave.handoff_wdata[5]$_DFF_P_/CLK``  -0.52, +0.00, +0.62
=======  ========  ============================================  ===================

The top's own registers set this mean, and sign-off, the hand-off files
and the flat timing check all count the port budgets from it, so the chip
gets the budgets that the project's checks time. The timer also credits the
clock path that the reference register shares with each port's register, so
a port's slack depends on which register is the reference.
``check-handoff-sdc`` found every port's setup and hold slack the same to
0.00 ps at both grades, in every mode at all three corners.

Sign-off times one corner in each session and takes the register of that
corner, and which register that is also depends on the timer. The check
therefore also times the constraints that sign-off wrote at each corner
against the hand-off files, one corner in each session, and reports the
difference without judging it. The following table gives the largest
difference at each corner in functional mode at 850 MHz and how many of its
1,975 setup and 2,013 hold checks moved by more than 1 ps, as ``make
check-handoff-sdc`` measured them.

======  ===========================================================  =====================
Corner  Largest setup and hold difference (ps), port                 Setup and hold checks
                                                                     over 1 ps
======  ===========================================================  =====================
SS      -9.61 and -8.57 (``axi_rdata[2]``)                           32 and 33
TT      -7.15 (``axi_rdata[0]``), -14.17 (``scan_out[17]``)          162 and 165
FF      -5.56 and -6.79 (``axi_rdata[5]``)                           291 and 1,654
======  ===========================================================  =====================

Sign-off takes ``u_axi_slave.axi_rdata[2]``, ``[0]`` and ``[5]`` as the
reference of ``clk_axi`` at SS, TT and FF, and for ``clk_core``
``u_desc_fifo.g_entry[2].held[45]``, ``u_desc_fifo.g_entry[0].held[35]`` and
``u_ntf_merge.g_buffer[1].u_buffer.g_entry[0].held[1]``. Shift mode moves
by the same largest figures, and the 1 GHz check found the same figures and
counts as at 850 MHz.

Sign-off's own timer reports higher output slacks than the router's timer
does on the same constraints, by up to 53.3 ps at SS, 36.6 ps at TT and
31.6 ps at FF in functional mode, at both grades. The check reports this gap
too.

The partitions' own views are written in functional mode, where their scan
inputs carry hold arcs only. The shift views, and the top's sign-off in
shift, therefore time no setup from ``scan_in[0]`` to ``scan_in[15]`` into the
partitions. Those paths have the 10 ns shift period less the 3.0 ns outside
delay. The flat timing check (``make check-flat``) times the shift mode with
both levels' netlists and parasitics, so they are timed there.

The LEF's supply pins are cut down to the M9 stripes in the hand-off session.
The power grid also leaves supply pins where its M1, M2, M6 and M8 shapes meet
the die edge, which stay in the database and the DEF.

The views time ``rst_core_n`` and ``rst_axi_n`` as setup arcs at their
synchronizers' first flops, counted from the clock pin with the tree's
latency inside. The project's constraints bound the same paths by
``set_max_delay -ignore_clock_latency`` of one period from the port, which
no Liberty arc carries, and the hand-off SDC carries that bound. ``make
check-views`` lists both ports with their figures: on the row outline's
850 MHz slow view their setup slack through the view is 337.2 and 338.4 ps
above the netlist's. The chip must meet the hand-off SDC's bound on these
two inputs, which the views alone do not check.

2.4 Changes against release 1.8
-------------------------------

Release 1.9 lays out the top of both outlines again from its clock tree
stage, with a repeater half way on every long wire of the register trees
(specification, section 9.5). The RTL, the constraints and the partitions'
layouts are those of release 1.8. The following table says which files
change.

==========================================  ==================================================
Item                                        Against release 1.8
==========================================  ==================================================
partitions of both outlines: GDS, netlist,  the same, but the SPEF header's date
SPEF, Liberty views
tops of both outlines: LEF                  the same
tops of both outlines: GDS, masks of        new
every layer, netlist, SPEF, Liberty views
row top: hand-off SDC                       the same constraints, with the reference
                                            registers moved to
                                            ``u_desc_fifo.g_entry[2].held[48]``
                                            (``clk_core``) and
                                            ``u_axi_slave.handoff_wdata[5]`` (``clk_axi``)
deep top: hand-off SDC                      the same constraints, with the reference
                                            registers moved to
                                            ``u_desc_fifo.g_entry[5].held[4]``
                                            (``clk_core``) and ``u_axi_slave.axi_rvalid``
                                            (``clk_axi``)
==========================================  ==================================================

The partitions' layer digests of both outlines are those of release 1.8,
and the tops' digests are new (``eco/base/``, ``eco/base_deep/``).

2.5 Changes from release 1.7 to release 1.8
-------------------------------------------

Release 1.8 lays out the deep outline's top again from its clock tree
stage, with each memory gate's tap chosen for a lower clock slew
(specification, section 9.5). The RTL, the constraints and the other
layouts are those of release 1.7. The following table says which files
change.

==========================================  ==================================================
Item                                        Against release 1.7
==========================================  ==================================================
row outline, every file                     the same, but the SPEF header's date and the
                                            manifest's commit
deep partition: GDS, netlist, SPEF          the same, but the SPEF header's date
deep top: LEF                               the same
deep top: GDS, masks of every layer,        new
netlist, SPEF, Liberty views
deep top: hand-off SDC                      the same constraints, with ``clk_core``'s
                                            reference register moved from
                                            ``u_desc_fifo.skid_beat[11]`` to
                                            ``u_desc_fifo.skid_beat[103]``
==========================================  ==================================================

The row outline's layer digests and the deep partition's are those of
release 1.7 (``eco/base/``, ``eco/base_deep/``), and the row outline's
Liberty views and hand-off SDC are the same files.

2.6 Changes from release 1.6 to release 1.7
-------------------------------------------

Release 1.7 was a new layout of every level of both outlines, so the chip
owner of either outline replaced every mask and every view. The RTL changes
in three places at the ports (design review, cases 52 to 54), and the deep
chip's top takes the pacing rule of ECO 2 from the RTL (section 13). Shift
mode times ``scan_en``, and the paths between the two clocks are signed
off across the pin window of ``clk_axi`` (section 3.1). The following table
says what holds and what changes.

==========================================  ==================================================
Item                                        Against release 1.6
==========================================  ==================================================
outline, pins, pin order                    the same (note below)
macro map, register map                     the same, but for the deep chip's pacing state
                                            (section 13)
notification raised at a period end         merged into the word in flight, so a device gets
                                            one descriptor (case 52)
event or register strobe at the             taken only once the partition's registered reset
partition's reset release                   has ended (case 53)
AXI access accepted in the last             answered SLVERR without effect (case 54)
``clk_axi`` cycle of a core reset
deep chip's pacing rule                     from the RTL, with ``FPIN_PACE_ESCALATION``
``scan_en`` in shift                        timed against the tester's 3 ns, with setup and
                                            hold arcs in the top's shift views (section 4.4)
``clk_axi`` pin window                      50 ps either way, signed off at both ends
                                            (section 3.1)
scan chains                                 stitched again in the new layouts, and none ends
                                            on a synchronizer's first stage (section 5)
masks, base layers included                 all new in both outlines
GDS, LEF, netlists, SPEF, SDC and Liberty   written from the new layouts
views
==========================================  ==================================================

The outline and pins were checked on the GDS of both levels. Their die area
and their pin shapes and labels on M3 and M4 give the same layer digests as
release 1.6's layouts in both outlines, as do M8 and M9 of the top
(``eco/base_deep/``, and ``eco/base/`` from the row layouts of release 1.5,
which release 1.6 kept). The hand-off netlists of both outlines hold the
memory instances of section 7. No LEF of release 1.6 was at hand, so the LEF
files were not compared.

3 Clocks and resets
===================

3.1 Hookup
----------

``clk_axi`` must be divided by two from ``clk_core`` so that each of its
rising edges coincides with a rising edge of ``clk_core``. Paths between the
two clocks are timed as synchronous paths, and the block has no synchronizer
between them. Both clock pins sit at the center of the north edge. In scan
shift both clocks run at 100 MHz with their edges together.

The chip must bring the edge of ``clk_axi`` to its pin at most 50 ps before
or after that of ``clk_core``, at every corner. The window holds the
clock-to-output of the chip's divider and the skew of the chip's tree
between the two pins. Sign-off times the paths between the two clocks in
modes ``func_axi_early`` and ``func_axi_late``, in which the source latency
of ``clk_axi`` is moved 50 ps early and 50 ps late. The hand-off SDC of
each grade (``fpin_top_func.sdc`` and ``1g/fpin_top_func.sdc``) carries the
window as 50 ps of uncertainty on the paths between the clocks beyond each
clock's own. It holds 16 such lines, one for each direction, pair of edges
and check, with 85 ps of setup and 58 ps of hold against the 35 ps and 8 ps
of each clock alone, for example::

    set_clock_uncertainty -rise_from [get_clocks {clk_axi}] -rise_to [get_clocks {clk_core}] -setup 85.000
    set_clock_uncertainty -rise_from [get_clocks {clk_axi}] -rise_to [get_clocks {clk_core}] -hold 58.000

The shift SDC carries no window, since the tester drives both clocks. The
following table gives the worst setup and hold slack of the paths between
the clocks in each direction, from the flat timing check of each outline
and grade (``make check-flat``, ``build/checks*/flat/func/``). These slacks
include the window as uncertainty.

=======  =======  ======  =========================  =========================
Outline  Grade    Corner  clk_core to clk_axi,       clk_axi to clk_core,
                          setup and hold (ps)        setup and hold (ps)
=======  =======  ======  =========================  =========================
row      850 MHz  SS      +383.1, +122.3             +421.6, +72.5
row      850 MHz  TT      +613.6, +59.2              +647.2, +41.3
row      850 MHz  FF      +740.9, +21.6              +762.5, +13.9
row      1 GHz    SS      +207.1, +122.3             +245.6, +72.5
row      1 GHz    TT      +437.6, +59.2              +471.2, +41.3
row      1 GHz    FF      +564.9, +21.6              +586.5, +13.9
deep     850 MHz  SS      +442.5, +118.4             +592.8, +101.4
deep     850 MHz  TT      +652.7, +53.0              +761.8, +46.3
deep     850 MHz  FF      +763.9, +19.4              +850.4, +12.1
deep     1 GHz    SS      +266.5, +118.4             +416.8, +101.4
deep     1 GHz    TT      +476.7, +53.0              +585.8, +46.3
deep     1 GHz    FF      +587.9, +19.4              +674.4, +12.1
=======  =======  ======  =========================  =========================

Sign-off's reports give the worst slack of each mode over all its paths
(``report.json``). In both window modes it equals that of ``func`` at every
corner in all four top runs, where the worst paths lie within one clock. In
runs 174 and 175 the worst hold at FF is +9.9 ps in every functional mode,
at pacing memory 3's write data input (from
``u_lookup.pacing_wdata[3][8]``).

The path reports of sign-off (``timing/<mode>/SS/setup.rpt``) give the
worst setup path into ``clk_axi`` at SS, which comes from ``clk_core`` in
every run and mode. The following table gives its slack.

===  =======  =======  ===========  ==================  =================
Run  Outline  Grade    ``func``     ``func_axi_early``  ``func_axi_late``
===  =======  =======  ===========  ==================  =================
170  row      850 MHz  +388.7 ps    +388.7 ps           +488.7 ps
171  row      1 GHz    +212.7 ps    +212.7 ps           +312.7 ps
174  deep     850 MHz  +446.5 ps    +446.5 ps           +546.5 ps
175  deep     1 GHz    +270.5 ps    +270.5 ps           +370.5 ps
===  =======  =======  ===========  ==================  =================

The path reports list no setup path from ``clk_axi`` to ``clk_core``, and
no hold path between the clocks.

Both resets are asynchronous and active low at the pins, and each passes a
two-flop synchronizer on its own clock. The Liberty views bound each reset
pin to its first stage by one period of its clock and give it no hold
check. That is 1,176 ps for ``rst_core_n`` and 2,352 ps for ``rst_axi_n`` in
the 850 MHz views, and 1,000 ps and 2,000 ps in those of 1 GHz. ``rst_core_n``
must be held low for at least 8 cycles of ``clk_core`` and ``rst_axi_n`` for
at least 4 cycles of ``clk_axi`` (interface specification, section 2.2).

The ELS transmit path must share ``rst_core_n``. A descriptor cut between its
beats by a core reset is dropped by the block, and the receiver must drop its
part too, or it would join a first beat to the next descriptor.

3.2 Clock latency
-----------------

The Liberty views carry the latency from each clock pin to the registers,
the partitions' included, as their minimum and maximum clock tree paths.
Both grades' views are written from the same layout and parasitics, so they
carry the same latencies. The following table gives them at 0 ps input
slew, rising edge, with the mean arrival at the port registers that sign-off
measured in the 850 MHz top run. The Liberty figures are those that the
content check of ``make handoff`` read from the views, while sign-off's
means are timed with the constraints' BUFx2 driver on the clock pin.

======  ========  ================  ================  ===========================
Corner  Clock     Liberty min (ps)  Liberty max (ps)  Mean at port registers (ps)
======  ========  ================  ================  ===========================
SS      clk_core  276.8             428.3             382.0
SS      clk_axi   342.1             371.7             365.2
TT      clk_core  203.3             316.4             280.6
TT      clk_axi   256.8             279.6             275.0
FF      clk_core  160.9             253.1             223.0
FF      clk_axi   207.9             226.3             222.9
======  ========  ================  ================  ===========================

The chip's tree must balance its own sinks against these latencies at the
block's pins. Sign-off measured a port skew of 14.5 ps on ``clk_core`` and
6.3 ps on ``clk_axi`` at SS in functional mode, against 50 ps and 100 ps at
1 GHz (58.8 ps and 117.6 ps at 850 MHz), and a clock skew of 71.4 ps over
the top's registers.

The top's trees are balanced at FF against the partitions' timing views.
The partitions' ``ll_`` registers see the clock 3.1 to 5.7 ps before the
mean arrival of the top's ``clk_core`` tree at FF and 29.4 to 39.5 ps before
it at SS, within the 50 ps port skew of the 1 GHz grade, as ``make
check-skew`` measured them. This mean is the reference of the hand-off files
(section 2.3). The partition's ``ll_`` inputs carry no minimum input delay.

4 Pins and port budgets
=======================

4.1 Edges
---------

Every signal pin lies on the die edge. The following table gives the ports
by edge, with their layer and clock.

=====  ========================================================  =====  ===========
Edge   Ports                                                     Layer  Clock
=====  ========================================================  =====  ===========
south  ``ll_ev_valid``, ``ll_ev_data``, ``ll_cong_level``        M3     clk_core
north  ``els_desc_*``                                            M3     clk_core
north  ``clk_core``, ``clk_axi``, ``rst_core_n``, ``rst_axi_n``  M3
west   ``axi_*``                                                 M4     clk_axi
west   ``scan_en``, ``scan_in``, ``scan_out``                    M4     chain's
=====  ========================================================  =====  ===========

On the north edge the pins run from west to east as ``els_desc_data[0]`` to
``[63]``, ``els_desc_valid``, ``els_desc_ready``, ``els_desc_last``,
``clk_core``, ``rst_core_n``, ``clk_axi``, ``rst_axi_n`` and
``els_desc_data[64]`` to ``[127]``, between x = 285.6 and 314.6 um. On the
west edge the AXI4-Lite pins run down from y = 108.3 um to 75.8 um, then
``scan_en``, ``scan_in[0]`` to ``[19]`` and ``scan_out[0]`` to ``[19]``
down to y = 64.0 um. The LEF gives every pin's shape.

4.2 Budgets
-----------

Port budgets count from the mean clock arrival at the top's own registers
(section 2.3), with 35 ps of setup and 8 ps of hold uncertainty. The
outside delay is the chip's share of the period, and the block keeps the
rest. The outside delays are the same at both grades, so the block's share
shrinks with the period at 1 GHz (design specification, section 9.1). The
following table gives the functional budgets, which the
``fpin_top_func.sdc`` of each grade sets.

=======================  ========  ============  ============  ===========
Ports                    Clock     Outside max   Outside min   Load
=======================  ========  ============  ============  ===========
``ll_*``                 clk_core  470 ps        0             5 fF
``els_*``                clk_core  530 ps        0             5 fF
``axi_*``                clk_axi   1,100 ps      0             10 fF
``scan_*``               chain's   530 ps        0             5 fF
=======================  ========  ============  ============  ===========

In functional mode the scan ports carry hold checks only. In shift every port
has an outside delay of 3.0 ns against a 10 ns period at both grades
(``fpin_top_shift.sdc``). In functional mode the worst output setup slack
is +169.5 ps at 1 GHz and +345.5 ps at 850 MHz, both at SS on
``ll_cong_level[2]``, and the worst output hold slack is +53.5 ps at FF on
``els_desc_data[14]`` at both grades.

The layout flow keeps these budgets as they are, with no hold margin of its
own on any input, so the layout, sign-off, the hand-off files and the flat
timing check all time the same budgets.

4.3 Link layer pin order
------------------------

Each port's 27 pins form one group on the south edge, at a pitch of
0.216 um, in the order ``ll_ev_valid[p]``, ``ll_ev_data[24p]`` to
``ll_ev_data[24p+23]``, ``ll_cong_level[2p]`` and ``ll_cong_level[2p+1]``
from west to east. Groups follow in ascending port order, 6.732 or 6.768 um
apart, each under its partition's own pins. The following table gives each
partition's span.

=========  ======  ====================================
Partition  Ports   x of first and last pin (um)
=========  ======  ====================================
u_part0    0-15    5.625 to 112.509
u_part1    16-31   121.653 to 228.537
u_part2    32-47   371.673 to 478.557
u_part3    48-63   487.737 to 594.621
=========  ======  ====================================

4.4 Arcs in the views
---------------------

The functional views give ``scan_en`` no arc (it is held low), the scan
inputs hold arcs only, the resets setup arcs only, and ``axi_bresp[0]`` and
``axi_rresp[0]`` no arc, since both bits are always 0. The shift views give
``scan_en`` setup and hold arcs on ``clk_core`` to the top's own scan flops
and clock gates, and ``scan_in[0]`` to ``[15]`` hold arcs only (section
2.3), and treat the resets and both response bits as the functional views
do. The partitions' views are functional, so the shift views' ``scan_en``
arcs leave out the partitions' scan flops, whose settling time section 5
gives. Every other input has setup and hold arcs and every other output a
clock-to-output arc on its clock.

5 Scan
======

Scan is mux-D with ``scan_en`` high in shift, 20 chains in all. Chain
``4p+c`` is chain ``c`` of partition ``p`` and runs from ``scan_in[4p+c]``
to ``scan_out[4p+c]``. Chains 16 to 18 are the top's ``clk_core`` chains and
chain 19 its ``clk_axi`` chain. The following table gives the chains as they
run through the final netlists of the release, which are the hand-off
netlists. Both outlines have the same chains. ``make check-scan-top`` traced
them and shifted data through them (``make checks``,
``build/checks/scan_top/chains.rpt`` and
``build/checks_deep/scan_top/chains.rpt``).

=================================  ========  ==========  =========
Chains                             Clock     Flops each  Inverting
=================================  ========  ==========  =========
0, 4, 8, 12                        clk_core  1,344       no
1 to 3, 5 to 7, 9 to 11, 13 to 15  clk_core  1,345       yes
16, 17                             clk_core  1,301       yes
18                                 clk_core  1,302       no
19                                 clk_axi   95          yes
=================================  ========  ==========  =========

The chains hold 25,515 flops, and the longest holds 1,345.
No chain ends on the first stage of a synchronizer, whose D is an
asynchronous reset pin, and the chain check fails on a chain that does.

Shift mode times ``scan_en`` against the tester's budget of the shift
constraints, which let it change ``scan_en`` up to 3.0 ns after a clock
edge of the 10 ns period. The following table gives the time that
``scan_en`` takes from its pin to the scan flop or clock gate of least
setup slack, through both levels, from the flat timing check in shift mode
(``build/checks*/flat/shift/``), which serves both grades. The chip must
leave at least this time between a change of ``scan_en`` at the pin and the
next active clock edge.

=======  ======  ============  =================================  ===========
Outline  Corner  Settles (ps)  At the SE pin of                   Setup slack
                                                                  (ps)
=======  ======  ============  =================================  ===========
row      SS      805.6         ``u_axi_slave.axi_rdata[27]``      +6,031.4
row      TT      527.4         ``u_axi_slave.axi_rdata[27]``      +6,343.8
row      FF      393.3         ``u_axi_slave.axi_rdata[27]``      +6,505.4
deep     SS      1,000.3       ``u_axi_slave.handoff_addr[9]``    +5,811.1
deep     TT      664.5         ``u_axi_slave.handoff_addr[3]``    +6,196.7
deep     FF      481.9         ``u_axi_slave.handoff_addr[9]``    +6,401.8
=======  ======  ============  =================================  ===========

The longest figure, 1,000.3 ps at SS in the deep outline, is about a seventh
of the 7.0 ns that the tester's 3 ns leave of the shift period.

6 Power
=======

The static IR limit of 3% per rail is shared as 1% inside each partition and
2% from the top's M9 feed points. Each partition copy loads the top's grid
with the power of its own sign-off workload at the same grade. The following
table gives each level's drop per rail from its workload run (TT, functional
mode, 0.70 V) and their sum from ``make check-ir-sum`` (``make checks`` and
``make checks-1g``). All figures are estimates, because the memories' power
rests on their typical views and the specification's per-macro figures.

====  =======  =====  =========  ======  ======
Rail  Grade    Limit  Partition  Top     Sum
====  =======  =====  =========  ======  ======
VDD   850 MHz  3%     0.381%     0.617%  0.999%
VSS   850 MHz  3%     0.399%     0.618%  1.017%
VDD   1 GHz    3%     0.448%     0.665%  1.114%
VSS   1 GHz    3%     0.469%     0.666%  1.136%
====  =======  =====  =========  ======  ======

The block draws 88.04 mW in all at 850 MHz and 94.36 mW at 1 GHz, against
goals of 96.0 mW and 105.6 mW, of which each partition copy draws 19.22 mW
and 20.73 mW. The top's worst drop at 1 GHz is 4.66 mV on VDD and 4.67 mV on
VSS, both within a partition copy's outline. The chip's grid must hold
its own drop to the block's M9 within the rest of the chip's budget.

Every memory clock pin is gated by its port's enable (section 7), so a
memory is clocked only in the cycles in which that port reads or writes. The
memories' views charge energy at every clock edge, and with the gates what
remains in the memories is mostly their fixed figures of the specification,
9.6 mW in each partition and 8.4 mW at the top.

7 Memories
==========

The block uses only macros of the installed memory release. The histogram
banks, sized on the withdrawn 256x64 two-port macro, are now two
``fakeregfile_128x64`` each, split by depth. Latency, update rate and the
histogram register map are those of the 256x64 release.

Each partition has four lanes, and lane ``L`` has its own bank ``L``: lane 0
takes frame transit samples of even ports, lane 1 of odd ports, lane 2
exchange completion and lane 3 credit-zero samples. Half A holds bank rows 0
to 127 (``port[3]`` = 0) and half B rows 128 to 255. The following table
gives every partition macro with its global ports. Instance paths are those
of the final netlists, where each partition's memory is one flat name below
its partition instance.

==========================================  ==========  ==================  ==============
Instance                                    Lane, bank  Half                Global ports
==========================================  ==========  ==================  ==============
``u_part0/u_lane0.u_bank.u_ram_a.u_macro``  0           A, rows 0 to 127    0, 2, 4, 6
``u_part0/u_lane0.u_bank.u_ram_b.u_macro``  0           B, rows 128 to 255  8, 10, 12, 14
``u_part0/u_lane1.u_bank.u_ram_a.u_macro``  1           A, rows 0 to 127    1, 3, 5, 7
``u_part0/u_lane1.u_bank.u_ram_b.u_macro``  1           B, rows 128 to 255  9, 11, 13, 15
``u_part0/u_lane2.u_bank.u_ram_a.u_macro``  2           A, rows 0 to 127    0 to 7
``u_part0/u_lane2.u_bank.u_ram_b.u_macro``  2           B, rows 128 to 255  8 to 15
``u_part0/u_lane3.u_bank.u_ram_a.u_macro``  3           A, rows 0 to 127    0 to 7
``u_part0/u_lane3.u_bank.u_ram_b.u_macro``  3           B, rows 128 to 255  8 to 15
``u_part1/u_lane0.u_bank.u_ram_a.u_macro``  0           A, rows 0 to 127    16, 18, 20, 22
``u_part1/u_lane0.u_bank.u_ram_b.u_macro``  0           B, rows 128 to 255  24, 26, 28, 30
``u_part1/u_lane1.u_bank.u_ram_a.u_macro``  1           A, rows 0 to 127    17, 19, 21, 23
``u_part1/u_lane1.u_bank.u_ram_b.u_macro``  1           B, rows 128 to 255  25, 27, 29, 31
``u_part1/u_lane2.u_bank.u_ram_a.u_macro``  2           A, rows 0 to 127    16 to 23
``u_part1/u_lane2.u_bank.u_ram_b.u_macro``  2           B, rows 128 to 255  24 to 31
``u_part1/u_lane3.u_bank.u_ram_a.u_macro``  3           A, rows 0 to 127    16 to 23
``u_part1/u_lane3.u_bank.u_ram_b.u_macro``  3           B, rows 128 to 255  24 to 31
``u_part2/u_lane0.u_bank.u_ram_a.u_macro``  0           A, rows 0 to 127    32, 34, 36, 38
``u_part2/u_lane0.u_bank.u_ram_b.u_macro``  0           B, rows 128 to 255  40, 42, 44, 46
``u_part2/u_lane1.u_bank.u_ram_a.u_macro``  1           A, rows 0 to 127    33, 35, 37, 39
``u_part2/u_lane1.u_bank.u_ram_b.u_macro``  1           B, rows 128 to 255  41, 43, 45, 47
``u_part2/u_lane2.u_bank.u_ram_a.u_macro``  2           A, rows 0 to 127    32 to 39
``u_part2/u_lane2.u_bank.u_ram_b.u_macro``  2           B, rows 128 to 255  40 to 47
``u_part2/u_lane3.u_bank.u_ram_a.u_macro``  3           A, rows 0 to 127    32 to 39
``u_part2/u_lane3.u_bank.u_ram_b.u_macro``  3           B, rows 128 to 255  40 to 47
``u_part3/u_lane0.u_bank.u_ram_a.u_macro``  0           A, rows 0 to 127    48, 50, 52, 54
``u_part3/u_lane0.u_bank.u_ram_b.u_macro``  0           B, rows 128 to 255  56, 58, 60, 62
``u_part3/u_lane1.u_bank.u_ram_a.u_macro``  1           A, rows 0 to 127    49, 51, 53, 55
``u_part3/u_lane1.u_bank.u_ram_b.u_macro``  1           B, rows 128 to 255  57, 59, 61, 63
``u_part3/u_lane2.u_bank.u_ram_a.u_macro``  2           A, rows 0 to 127    48 to 55
``u_part3/u_lane2.u_bank.u_ram_b.u_macro``  2           B, rows 128 to 255  56 to 63
``u_part3/u_lane3.u_bank.u_ram_a.u_macro``  3           A, rows 0 to 127    48 to 55
``u_part3/u_lane3.u_bank.u_ram_b.u_macro``  3           B, rows 128 to 255  56 to 63
==========================================  ==========  ==================  ==============

The top's record and pacing memories are given in the following table.
Device ``d`` is login ``d[3:0]`` of global port ``d[9:4]``, and its row in
both memories is ``d[9:2]``.

========================================  ===================  ======================================
Instance                                  Macro                Content (row ``d[9:2]``)
========================================  ===================  ======================================
``u_lookup.g_ram[0].u_rec_ram.u_macro``   ``fakeram_256x128``  records of devices with ``d[1:0]`` = 0
``u_lookup.g_ram[0].u_pace_ram.u_macro``  ``fakeram7_256x32``  pacing state of the same devices
``u_lookup.g_ram[1].u_rec_ram.u_macro``   ``fakeram_256x128``  records of devices with ``d[1:0]`` = 1
``u_lookup.g_ram[1].u_pace_ram.u_macro``  ``fakeram7_256x32``  pacing state of the same devices
``u_lookup.g_ram[2].u_rec_ram.u_macro``   ``fakeram_256x128``  records of devices with ``d[1:0]`` = 2
``u_lookup.g_ram[2].u_pace_ram.u_macro``  ``fakeram7_256x32``  pacing state of the same devices
``u_lookup.g_ram[3].u_rec_ram.u_macro``   ``fakeram_256x128``  records of devices with ``d[1:0]`` = 3
``u_lookup.g_ram[3].u_pace_ram.u_macro``  ``fakeram7_256x32``  pacing state of the same devices
========================================  ===================  ======================================

Every memory clock pin has a clock gate of its own, enabled by the enable of
its port. A histogram macro's ``rclk`` is gated by its read enable and its
``wclk`` by its write enable, both behind the lane's gate, and a record or
pacing memory's ``clk`` by its chip enable. A gate passes an edge in exactly
the cycles in which its enable is high, so the memories see the same accesses
as with a free clock. A BUFx8 stands between each gate and its pin, because
the gate alone would drive the pin's 25 fF too slowly. The clock slew check
(``make check-clock-slew``) on the release layouts and sign-off's parasitics
found at most 23.3 ps at the partition's memory clock pins and 36.0 ps at
the top's, at SS, against a limit of 75 ps, which the check holds 5 ps under
at every tree pin.

A histogram macro's clock pin sees its edge just after the registers that
launch into it, while each top memory's gate takes the edge from the top's
register tree a few levels above its nearest leaf, on a net chosen for the
gate's clock slew (specification, section 9.5). Its clock pin then sees the edge ahead of its launching registers, and its inputs meet the
memory's 50 ps of hold with few buffers. ``make report-memory-clocks`` on
the release layouts found the partition's memory clock pins 15.0 to 29.1 ps
behind the mean of their launching registers at SS and 7.3 to 18.5 ps behind
it at FF, and the top's 50.0 to 92.7 ps ahead of it at SS and 30.4 to 57.3
ps ahead at FF. On the router's extraction the top memories' inputs keep at
least +17.3 ps of hold at FF and +309.6 ps of setup at SS at 1 GHz, and
their outputs at least +487.0 ps of setup at SS at 1 GHz.

8 Abstract and layers
=====================

The block's signals are routed on M2 to M7, and M8 and M9 carry the power
mesh. The LEF obstructs M1 to M9 over the whole block, so the chip routes no
wire across it. ``VDD`` and ``VSS`` pins are the 56 M9 stripes of each net,
1.6 um wide at a 10.8 um pitch across the full height, which the chip's grid
joins from above.

9 Post-route repair stage
=========================

After detailed routing and before the final stage, make runs the post-route
repair stage (``flow/eco.tcl``) on the routed database of each level. It
extracts the routed layout and compares setup at SS and hold at FF, under
the 1 GHz constraints with which the layouts are built, with its margins,
0 ps for setup and 6 ps (partition) or 10 ps (top) for hold
(``flow/backend.mk``). Where a level misses them, it repairs the paths with
sized cells and new buffers, routes again only the nets that it touched and
extracts again, so that the final stage and the views start from the
repaired layout. A layout that meets both margins passes unchanged. The
stage's figures on the router's extraction (``5_4_eco.rpt``) of the release
layouts are given in the following table.

====================================  =========  =========
Figure                                fpin_part  fpin_top
====================================  =========  =========
setup slack at SS before repair       +61.0 ps   +67.5 ps
hold slack at FF before repair        +4.2 ps    -3.3 ps
cells new, resized, moved or removed  3          6
nets routed again                     6          12
setup slack at SS after repair        +61.0 ps   +67.5 ps
hold slack at FF after repair         +6.7 ps    +10.3 ps
====================================  =========  =========

The partition met setup but held 4.2 ps of hold at FF, under its 6 ps
margin, and the stage changed three cells and routed six nets again. At the
top three endpoints had negative hold slack at FF, and the stage changed six
cells and routed 12 nets again. Setup did not move at either level. In the
deep outline the partition met both margins and passed unchanged, and the
top went from +1.9 to +11.4 ps of hold with three cells and six nets. A
trial at a hold margin of 20 ps on the partition (run 29) inserted 1,008
hold buffers and routed 2,192 nets again with no violation. That layout was
not kept.

10 Functional ECO 1
===================

Since release 1.5 this fix is in the RTL of the base, so the layouts send
the codes of FC-LS-5 without an ECO. This section records release 1.4,
which builds from commit ``bf8b945``.

10.1 Change at the descriptor stream
------------------------------------

Release 1.4 is the release 1.3 base layers with ECO 1 at the top, which
fixes the severity byte of the congestion descriptor (interface
specification, section 3.4). The byte is 0x00 for level 0, 0xF1 (warning)
for level 1 and 0xF7 (error) for levels 2 and 3, as FC-LS-5 defines them.
The release 1.3 layout sent 0xF7 for level 1 and 0xF8 for levels 2 and 3.
Nothing else changes: the other fields and descriptors, the congestion
levels at ``ll_cong_level``, pacing, latency, update rate, register map,
ports, pins, the abstract's outline and the clocks.

The fix is made in metal only. The severity byte is bits 95 to 88 of the
second beat, formed in front of the descriptor FIFO. Four input pins of
existing cells move to other existing nets, and no cell is added, removed,
resized or moved. The edits are given in the following table, which
``eco/severity/edit.tcl`` writes as ``edits.tsv``.

=========  ==============  ====  ===========  ===========  ======================================
Cell       Master          Pin   From net     To net       Effect
=========  ==============  ====  ===========  ===========  ======================================
_13670_    OAI21x1 (R)     B     net3706      net3707      bit 88 set for levels 1 to 3
_13669_    OR3x1 (R)       B     _08847_      _03331_      bits 89 and 90 set for levels 2 and 3:
                                                           the inverse of ``ntf_type[1]``
_13669_    OR3x1 (R)       C     _03330_      _08846_      bits 89 and 90 no longer read
                                                           ``ntf_type[0]``
_13673_    OAI22x1 (L)     B1    _03331_      _05533_      bit 91 clear in congestion
                                                           descriptors
=========  ==============  ====  ===========  ===========  ======================================

The inverter ``_13668_`` lost its only load with the second edit and stays
in place with its output open.

10.2 Masks
----------

Every net keeps its wiring. The seven nets of the table lose only the stubs
to the pins that left them, and four new branches, 4 um of wire in all,
join the moved pins to their new nets on M2 to M4. The masks that changed
and those that did not are listed in the following table, from the XOR of
the two GDS files (``make check-eco-masks``).

==========================================  ==================================
Layers                                      ECO 1
==========================================  ==================================
M2, M3, M4, V1, V2, V3                      changed, around the edited cells
                                            at x = 300 to 303 um, y = 39 to
                                            41 um and 88 to 90 um
M1, M5 to M9, V0, V4 to V9, Pad             unchanged
every base layer (wells, implants, Vt,      unchanged
active, gate)
==========================================  ==================================

The partitions, the memories and their places are unchanged, so the macro
map of section 7 holds as it is. No spare cell is used: every one of the 29
clusters of the top and the 28 of each partition copy keeps its 13 cells.

10.3 What the chip owner replaces
---------------------------------

The release 1.4 views come from ``make handoff-eco-severity`` at commit
``bf8b945`` into ``build/handoff_eco1/``, with the same files and checks as
the release 1.3 hand-off, from the ECO's layout and sign-off run 78 and the
partition's run 76. The content check passed, and the hand-off SDC times every port within 0.00 ps of the
project's constraints at every corner and mode. The following table says
which files differ from release 1.3.

======================================  =====================================================
File                                    Against release 1.3
======================================  =====================================================
``fpin_top.gds``                        M2 to M4 and V1 to V3 changed as above
``fpin_top.v``                          four pin connections moved; the wires are declared
                                        in another order
``fpin_top_*.lib``                      written again from the new layout, with the same
                                        pins and arcs
``fpin_top.lef``                        the same pins, shapes and obstructions, with the
                                        supply pins in another order
``fpin_top_*.spef``                     sign-off's extraction of the new layout
``fpin_top_func.sdc``,                  the same files
``fpin_top_shift.sdc``,
``fpin_part.v``
``fpin_part_*.spef``                    the same parasitics (sign-off's extraction of the
                                        same partition layout)
======================================  =====================================================

The chip owner replaces the top's GDS, netlist, SPEF and Liberty views. A
chip whose base masks were made from release 1.3 keeps them and takes the
new M2 to M4 and V1 to V3 masks.

10.4 How a functional ECO runs
------------------------------

The signed-off RTL (design specification, section 11), the testbench, the
model and the layout scripts stay as they are, so that ``make`` still
rebuilds the routed database that was signed off. An ECO is a set of
patches in ``eco/NAME/``, which make applies to a copy of the RTL, model
and testbench in the build folder. The copy is synthesized with the project's own script, and the two
syntheses are compared by function to find the register inputs that the
patch changes. The ECO's edit script then finds the cells and nets of that
logic in the routed database by query and changes them.

Before anything is edited, the rebuilt base is checked against the
committed geometry digests of the release's layouts (``eco/base/``), so
that no metal is drawn for a base that differs from the masks by one cell
or filler. For a fix in metal only, every net keeps its wiring, since
routing a net again moves its upper segments and the router also moves
neighbours and clock trunks. The nets whose pins move keep their wiring
less the stubs to the pins that left. The new branches are routed in a
scratch layout in which every other net is held as special wiring, and
spliced into the ECO's DEF (``flow/eco_wiring.py``, ``flow/eco_route.tcl``).
No filler or decap step runs, and the final stage writes the reports,
parasitics and GDS.

Each ECO has its own sign-off configuration beside the frozen one, which
includes the same limits file and names the ECO's synthesis, copy and
layout. Its ``[frozen]`` table compares the ECO's layout with the rebuilt
start, as the following table shows for ECO 1.

=========  ===================================================================
Key        Content
=========  ===================================================================
start      ``build/fpin_top/final/fpin_top.def``, the rebuilt release 1.3 top
keep       ``ports``, ``pins``, ``pin_order``, ``outline``, ``base_layers``
           and ``clock_tree``
layers     M5 to M9 and V4 to V9
except     none
=========  ===================================================================

Its goals hold the cells added, removed, resized and moved at 0 and the nets
rerouted at the seven of the edit list.

Main keeps the parts that a later ECO of this kind reuses: the held wiring
and splice, the branch routing and the rule check (``flow/eco_wiring.py``,
``flow/eco_route.tcl``, ``flow/eco_db.tcl``), the layer digests and mask
XOR of ``flow/eco_checks.mk``, and the spare report's edit list
(``scripts/spare_report.tcl`` with ``SPARES_USED``).

11 Spare cells and decap
========================

Both levels hold clusters of spare cells in their base layers, so that a
functional fix found after the base masks are made can be made in metal
only (design specification, section 12). Each cluster holds 13 cells: two
scan flops, two inverters, a buffer, a NAND2, a NOR2, an XOR2, an AO32, an
OA332, a hold buffer, a clock gate and the tie cell that holds every other
spare input low. The spare flops' and the clock gate's clock pins are on the
clock tree of the registers around them, every output is open, and no spare
flop is on a scan chain. Every register lies within 15 um of a spare of each
function. The partition holds 30 clusters, in each of its four copies, and the
top 30 of its own, 1,950 spare cells in the block. Every spare is named
``spare_<cluster>_<function>`` and is fixed in place. The cluster maps
below are generated from each level's insertion list and routed DEF
(``make spare-map``).

The decap cells fill 65.2% of the partition's free row area and 77.7% of
the top's. They have no Liberty view, so the timing views and the netlists
leave them out, as they leave out filler.

The macro map of section 7 is unchanged.

.. include:: spare_map_fpin_part.rst

.. include:: spare_map_fpin_top.rst

12 Deep outline
===============

The deep outline hardens the same partition netlist, constraints and
memories, with the deep chip's own top (section 13), in a die of
443.016 x 147.96 um for a chip whose strip between its link layer
and its switching core is about 148 um deep (design specification, section
7.5). Its four sign-off configurations are ``fpin_part_deep``,
``fpin_part_deep_1g``, ``fpin_top_deep`` and ``fpin_top_deep_1g``. What this
section does not name is as for the row outline.

12.1 Files and cell names
-------------------------

``make OUTLINE=deep handoff`` and ``make OUTLINE=deep handoff-signoff``
write the deep outline's hand-off into ``build/handoff_deep/``, with the
files, grades and folders of section 2.1, and ``make signoff`` writes both
outlines' hand-offs. The cells keep their names in both outlines: the top is
``fpin_top`` in the LEF, the Liberty views, the GDS and ``fpin_top.v``, and
its four copies ``u_part0`` to ``u_part3`` of the partition are cells
``fpin_part`` in ``fpin_part.v`` and the GDS. The second chip takes the deep
outline's files alone; a library that held both outlines' views would hold
two different cells of each name. The manifest names the outline's files
and the commit that wrote them.

The content check of ``make OUTLINE=deep handoff`` read the following clock
latencies from the deep views, rising edge at 0 ps input slew. The shift
views carry the same figures.

======  ==================  ==================
Corner  clk_core (ps)       clk_axi (ps)
======  ==================  ==================
SS      274.7 to 408.7      318.6 to 334.8
TT      202.2 to 302.9      237.8 to 252.1
FF      160.4 to 242.8      190.9 to 204.7
======  ==================  ==================

The clock slew check (``make check-clock-slew``) passes on both deep levels
in every mode, at every corner and at both grades, on sign-off's parasitics.
The worst tree pin sees 63.6 ps at SS at the top, at the clock gate of the
time base (``u_top_regs.u_time_gate.u_icg/CLK``), and 57.6 ps in the
partition, against the 70 ps to which the check holds every tree pin within
the constraints' limit of 75 ps. The memory clock pins see at most 36.4 ps
at the top and 23.3 ps in the partition.

12.2 Pins
---------

The deep outline has the same 2,018 signal pins on the same edges and
layers as the row outline (section 4.1), with the port budgets of section
4.2. The following table gives where they stand.

=====  ========================================  =====  ========================
Edge   Ports                                     Layer  Span (um)
=====  ========================================  =====  ========================
south  ``ll_*``, 1,728 pins                      M3     x = 5.589 to 437.481
north  ``els_desc_*``, clocks and resets,        M3     x = 207.045 to 235.989
       135 pins
west   ``axi_*``                                 M4     y = 146.940 to 114.4
west   ``scan_en``, ``scan_in``, ``scan_out``    M4     y = 114.1 to 102.588
=====  ========================================  =====  ========================

The north pins run from west to east in the order of section 4.1, over the
center between P1 and P2. The link layer's pins keep the group order of
section 4.3 at a pitch of 0.144 um, each port's 27 pins one group and the
groups 1.044 or 1.080 um apart, each under its partition's own pins, which
stand at four M3 tracks on the deep partition's south edge. The following
table gives each partition's span.

=========  ======  ====================================
Partition  Ports   x of first and last pin (um)
=========  ======  ====================================
u_part0    0-15    5.589 to 81.513
u_part1    16-31   90.585 to 166.509
u_part2    32-47   276.561 to 352.485
u_part3    48-63   361.557 to 437.481
=========  ======  ====================================

The chip's link layer buses reach the block from the south as in the row
outline, over 432 um instead of 589 um, and its ELS path from the north at
the center.

13 Pacing rule of the deep chip
===============================

The deep chip keeps the pacing rule that ECO 2 gave it (interface
specification, section 6.3), now built from the RTL. Its top is synthesized
with the define ``FPIN_PACE_ESCALATION`` and laid out in the deep outline.
The row chip's top is synthesized without it and keeps the first rule.

13.1 What differs at the registers
----------------------------------

Each device's pacing state, at byte addresses 0xC000 to 0xCFFF, keeps the
severity of the last congestion descriptor sent to the device in bits 31
and 30 and its suppressed count in bits 29 to 24, which saturates at 63.
Software that reads the count of the row chip as bits 31 to 24 must mask
bits 31 and 30 on the deep chip. A write of severity 3 is taken as error.
``SUPPRESS_COUNT`` and every other register are the same in both chips.

13.2 Sign-off configurations
----------------------------

``fpin_top_deep`` and ``fpin_top_deep_1g`` read the deep chip's design
lists, which ``make deep-design`` writes under ``build/deep/``. They name the
project's RTL with the define, and copies of the reference model and the
testbench with the deep chip's changes (``designs/deep/``), whose pacing
test covers the escalation cases. ``make test-deep-bench`` shows that this
bench fails on the RTL without the define. The deep partition's
configurations are those of the row outline's partition, since the
partition's RTL is the same in both chips.
