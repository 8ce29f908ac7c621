..
   ---------------------------------------------------------------------------
   specification.rst  Architecture, floorplan, clocking and budgets
   ---------------------------------------------------------------------------

===================================
Bakerite-FPIN design specification
===================================

1 Design
========

Bakerite-FPIN is the fabric performance impact notification engine of a
64-port 64GFC Fibre Channel switch. It bins frame transit, exchange
completion and credit-zero samples into per-port histograms, counts link
errors and credit stalls, and sends link integrity, congestion and peer
congestion descriptors to the ELS transmit path, paced per destination
device.

The block is built in two levels on ASAP7. The partition ``fpin_part`` is
hardened once and placed four times (``u_part0`` to ``u_part3``), each copy
serving 16 ports. The top ``fpin_top`` holds the four partitions, the
notification merge, the device and pacing tables, the descriptor path and the
AXI4-Lite slave. The top is the block handed to chip integration. One
layout of each level is signed off at two grades, 850 MHz and 1 GHz
(section 2).

Ports, registers and behaviour are specified in the interface specification
(``doc/interface.rst``). This document gives the structure behind them, the
memory map of the new release, the floorplan, clocking and the budgets.

2 Clocks, modes and resets
==========================

``clk_core`` is the switch core's clock. ``clk_axi`` runs at half its
frequency. It is divided from ``clk_core`` outside the block, and its rising
edges coincide with every other rising edge of ``clk_core``, so paths between
the two are timed as synchronous paths. The chip must hold the pin edge of
``clk_axi`` within 50 ps of that of ``clk_core``, early or late, and the
paths between the two clocks are signed off at both ends of that window
(integration notes, section 3.1). The partitions run on ``clk_core`` alone.

The design is laid out in two outlines, each with one layout of each level
and one set of masks, and each layout is signed off at the two grades given
in the following table. The row outline (5.5:1) serves the first switch and
the deep outline (about 3:1) a second switch with a wider switching core
(section 7). Both outlines share the RTL and the partition's synthesized
netlist. The deep chip's top is synthesized with the define
``FPIN_PACE_ESCALATION``, which selects its pacing rule (interface
specification, section 6.3). Synthesis and the layouts of both levels are
built with the 1 GHz constraints. Each grade's sign-off reads its own
functional constraints, and the shift constraints of each level serve both
grades.

=======  ============================================  ============  ===========  ========================
Grade    Sign-off configurations, row and deep         ``clk_core``  ``clk_axi``  Functional constraints
=======  ============================================  ============  ===========  ========================
850 MHz  ``fpin_part``, ``fpin_top``,                  1.176 ns      2.352 ns     ``fpin_*_func.sdc``
         ``fpin_part_deep``, ``fpin_top_deep``
1 GHz    ``fpin_part_1g``, ``fpin_top_1g``,            1.000 ns      2.000 ns     ``fpin_*_func_1g.sdc``
         ``fpin_part_deep_1g``, ``fpin_top_deep_1g``
=======  ============================================  ============  ===========  ========================

The 1 GHz file sets the period and reads the 850 MHz file, so the two
grades' constraints differ in their periods alone. The budgets and skew
bars of each grade are given in section 9.1.

The modes are listed in the following table. In shift mode ``scan_en`` is
not held by the constraints, so that its paths to every scan flop and clock
gate are timed against the tester's budget of 3 ns.

==================  ============================================  ====================
Mode                Clocks                                        ``scan_en``
==================  ============================================  ====================
``func``            ``clk_core`` and ``clk_axi`` at the grade's   0
                    periods, the window of ``clk_axi`` as
                    uncertainty between the clocks
``func_axi_early``  as ``func``, with ``clk_axi`` 50 ps early      0
``func_axi_late``   as ``func``, with ``clk_axi`` 50 ps late       0
``shift``           both 10 ns from the tester, at both grades    1 in shift, timed
==================  ============================================  ====================

Resets are synchronous inside the design, because the kit's scan flops have no
asynchronous reset. ``rst_core_n`` passes a two-flop synchronizer in the top,
whose output is registered again for each partition's ``rst_n`` and once more
inside the partition. ``rst_axi_n`` has its own synchronizer on ``clk_axi``.
Every clock gate's enable is the OR of its functional enable, the synchronized
reset of its domain and ``scan_en``, so a synchronous reset reaches every flop
behind a gate. The minimum reset lengths of the interface specification
(section 2.2) cover the synchronizer, the partition's two register stages and
one cycle for the gate to open, with margin.

The design holds 1,170 clock gates (``fpin_clock_gate``), 275 in each
partition and 70 in the top. In the partition they gate the update lanes, the
read and write clocks of every histogram macro, the queue entries, the drop,
link error, credit-zero and peer counters, the level and last period flops,
the notification output and the register block's request and settings. In
the top they gate the clock of every record and pacing memory, the AXI
slave's address and data registers, the register hand-off, the partition
access, the top registers and counters, the time base, the notification
buffers, the lookup's capture and write data registers, the descriptor
builder and the output FIFO. While the block is idle, with no link event, no
register access and nothing pending, only the time base and the ageing sweep
open their gates, once per step of 1,024 cycles, and where ``PERIOD`` is set
the period, credit-zero and peer count gates open once per measurement
period. The sweep's gates include the four pacing memories' clocks, since it
reads one row of each per step. ``make checks`` holds this with a simulation
of the RTL that counts the edges at every gate output over idle windows of
8,192 cycles and requires every gate to open at least once under traffic.

Every memory clock pin runs only in the cycles in which its port is used.
Each histogram macro's ``rclk`` and ``wclk`` have a gate of their own, behind
the lane's gate, enabled by the macro's read enable and write enable. Each
record and pacing memory's ``clk`` has a gate enabled by its chip enable.
Because a gate passes the edge exactly in the cycles in which the enable is
high, the memories see the same accesses as with a free clock, and the
read-increment-write loop and its forwarding are unchanged.

3 Partition
===========

3.1 Data flow
-------------

Each port's event is captured in a flop at the south edge, binned and written
to the queue of its kind. Four lanes take samples from the queues by round
robin and update the histogram banks, one update per lane per cycle. Link
error, credit-zero and latency counters sit in flops beside the queues. The
pending notification bits are scanned onto ``ntf_*`` against credits, and the
register block answers ``csr_*`` requests.

3.2 Update pipeline
-------------------

The sample-to-write latency follows from the pipeline in the following table.
Edge 0 is the rising edge that captures a valid sample at the port.

====  =========  ===========================================================
Edge  Stage      Work
====  =========  ===========================================================
0     capture    port flop
1     bin        octave and sub-bin, write to the kind's queue
2     arbitrate  round robin over the lane's queues, row, half and macro
                 select registered
3     read       both macros' read address sampled, read enable on the
                 selected macro only
4     write      read data, A/B select, half select, forward, increment,
                 write with mask
====  =========  ===========================================================

That is four cycles against a limit of seven. The testbench checks a
latency of exactly four cycles and full-load waits of 19 and 35 cycles
(interface specification, section 5.2), so no stage can be added at either
grade, since both share the RTL. A stage inside the read-to-write loop would
also lose counts, so the loop closes in one cycle.

3.3 Banks and the new macro map
-------------------------------

The histograms were sized on the previous release's 256x64 two-port macro,
which the new release withdraws. Each lane's bank is now two
``fakeregfile_128x64`` macros split by depth, with the same latency, update
rate and register map. A bank holds 256 rows of two 32-bit bins.

The bin index within a bank is ``{port-in-lane, bin}``, nine bits. Its upper
eight bits are the row and its lowest bit the half. Row bit 7 selects macro A
(rows 0 to 127) or macro B (rows 128 to 255). The following table gives the
macro map.

======  =====================  ===============  ==========  =================
Lane    Bins                   Port in lane     Bin bits    Macros
======  =====================  ===============  ==========  =================
0       frame transit, even    ``port[3:1]``    6           ``bank0_a/b``
1       frame transit, odd     ``port[3:1]``    6           ``bank1_a/b``
2       exchange completion    ``port[3:0]``    5           ``bank2_a/b``
3       credit-zero            ``port[3:0]``    5           ``bank3_a/b``
======  =====================  ===============  ==========  =================

Row bit 7 is ``port[3]`` in every lane, so ports 0 to 7 live in macro A and
ports 8 to 15 in macro B. Writes use the 64-bit write mask on the selected half, so no
read of the other half is needed.

3.4 Read-increment-write loop
-----------------------------

The write stage takes the selected macro's read data, picks the half, and adds
one with saturation at 2^32-1. A forward register holds the bin and value
written at the last edge. When the bin in the write stage equals it, the
forwarded value replaces the read data, because the macro's read in the same
edge as that write returns the old value. A read one edge later sees the
written value. Back-to-back updates of one bin, and the A, B, A pattern,
therefore count every sample.

A register access to a bin takes one lane slot ahead of waiting samples and
passes through the same forwarding. A bin write replaces the value in the
write stage and loads the forward register.

3.5 Counters and notifications
------------------------------

Each port has six 16-bit link error counters, a 24-bit credit-zero sum for the
current period, a 16-bit latency count and a 16-bit drop counter, all in
flops. A link error counter restarts only when its notification leaves the
partition, and the notification carries its count, so repeated threshold
crossings while the top is busy lose no errors. Eight pending bits per port
are scanned by round robin onto ``ntf_*``. The partition starts with four
credits, one for each entry of the top's buffer.

3.6 Bank clear
--------------

After ``rst_n`` ends, each bank writes zero to its 256 rows in 128 cycles,
both macros at once.

4 Top
=====

4.1 Notification path
---------------------

The top takes notifications from four four-entry buffers by round robin. A
notification for global port ``g`` concerns the 16 devices that can log in on
that port. The device index is ``{g, login}``, so record macro ``login[1:0]``
at row ``{g, login[3:2]}`` holds device ``login``, and one notification is
fanned out in four reads of all four record macros and all four pacing
macros. Each read gives four devices, which are decided in parallel and
emitted one descriptor at a time into the output FIFO.

4.2 Pacing
----------

Pacing state is 32 bits per device, the time of the last descriptor sent
(24 bits in units of 1,024 cycles) and a suppressed count. Time 0 is reserved
for never sent or expired, and the time base skips it, so the first
descriptor after a core reset is never suppressed. An ageing sweep visits one
row per step of the time base and clears times older than half a wrap.

4.3 Descriptors
---------------

Descriptor lengths follow from the FC-LS FPIN descriptors (FC-LS-5, Fabric
Performance Impact Notification descriptors) plus a word holding the
destination N_Port ID. Link integrity needs 44 bytes and peer congestion 40,
so both take three 128-bit beats. Congestion needs 24 bytes and takes two.
The output FIFO holds 12 beats, four of the longest descriptor, so one
lookup read of four devices always fits once the FIFO has drained to room
for four.

Ten of the beats are stored in entries. The other two are the output
register, which drives ``els_desc_*``, and a skid register beside it
(``rtl/fpin_desc_fifo.sv``). The entries move on by registered state only,
and the head leaves its entry whenever beats are stored and the skid
register is empty. The output register takes the skid beat first, then the
head. A head beat that finds the output register held goes to the skid
register, which stops the entries until it has moved on, so beats keep their
order and the beats of a descriptor stay together. ``els_desc_ready`` thus
reaches only the output and skid registers and one flop, which returns a
beat's place to the builder's free count one cycle after the beat has left.
The valid/ready behaviour at the port is unchanged.

4.4 Register access
-------------------

The AXI4-Lite slave runs on ``clk_axi`` and hands one transaction at a time to
``clk_core`` with a one-bit sequence tag. A response whose tag does not match
the outstanding request is discarded. Partition registers and bins are reached
over one request bus shared by the four partitions, with one strobe per
partition, and one request outstanding in the whole block.

5 Memories
==========

Every SRAM, clock gate and synchronizer sits behind a wrapper
(``fpin_hist_ram``, ``fpin_rec_ram``, ``fpin_pace_ram``, ``fpin_clock_gate``,
``fpin_sync``). The project's own model of ``fakeregfile_128x64`` is used,
because the kit's model has the wrong ports. The macros are listed in the
following table.

======================  ============  =====  ================  ==============
Macro                   Size (um)     Count  Use               Power for IR
======================  ============  =====  ================  ==============
``fakeregfile_128x64``  8.36 x 33.6   32     histogram banks   1.2 mW each
``fakeram_256x128``     16.72 x 84    4      device records    1.5 mW each
``fakeram7_256x32``     8.36 x 42     4      pacing state      0.6 mW each
======================  ============  =====  ================  ==============

The macros' clock-to-output is 218 ps at the slow corner, 240 ps with the 10%
derate of a view that exists at one corner only. Figures that rest on these
views are estimates.

6 Size
======

The planned size is 25,000 cells per partition and 16,000 for the top's own
logic, about 116,000 in all. The plan's estimate by unit is given below with
the measured counts at synthesis and after routing, both at
``EVENT_QUEUE_DEPTH`` 2, from ``scripts/unit_cells.py``. A register belongs
to its unit by name, and a logic cell to the unit of the first register in
its fan-out, so the binning logic counts with the queues that it feeds.
The figures come from the layouts of release 1.3 (runs 71 and 72), whose
spare cells are counted apart.

=====================================  ======  ==========  ======
Partition unit                         Plan    Synthesis   Routed
=====================================  ======  ==========  ======
ingress, binning and event queues      5,900   5,072       4,992
lane arbiters and histogram banks      4,000   2,227       2,029
link error counters                    6,500   7,155       7,140
credit-stall and peer monitors         5,000   6,987       6,811
notifications, registers, clear        3,600   7,115       6,886
logic that reaches only ports                  142         146
port buffers                           550                 546
hold buffers                           1,000               442
timing repair buffers and remapped                         2,025
logic
clock tree                                                 206
spare cells (28 clusters)                                  364
total                                  26,550  28,698      31,587
=====================================  ======  ==========  ======

=====================================  ======  ==========  ======
Top unit                               Plan    Synthesis   Routed
=====================================  ======  ==========  ======
AXI slave, hand-off and resets         1,500   801         843
registers and time base                1,500   739         701
notification merge                     800     1,117       1,117
device lookup and pacing               4,500   2,448       2,466
descriptor build and FIFO              4,000   2,999       2,998
partition access                       1,200   244         255
logic that reaches only ports                  469         463
port buffers                           2,000               1,945
repair buffers and corridor repeaters  1,000               2,317
hold buffers                           1,200               52
clock tree                                                 190
spare cells (29 clusters)                                  377
total                                  17,700  8,817       13,724
=====================================  ======  ==========  ======

The top's synthesis reads the partition's timing views, so it came out 6
cells smaller on the 1.3 partition than on 1.2's (8,823). Hold buffers are
those of the buffer census (``make report-buffer-census``), and the timing
repair rows hold the rest of the cells that the layout added, remapped
logic included.

The estimate was low for the units that hold state for every port and read
or scan it. The notification scan and the register block have 673
registers and over 7,000 cells, because the round robins over 16 ports of
eight pending bits and the read multiplexers over every port's counters are
logic, not flops. The link error counters and the credit-stall monitor came
to about five cells per register with the scan flop, enable, saturation and
threshold compare. The plan also left out the repair buffers of the layout.
The top's own logic came in under its estimate. Its hold buffers, 3,873 in
release 1.0 and 3,402 in 1.1, fell to 150 in 1.2, when the ``ll_`` path was
repaired once in the partition, the trees were balanced at FF, the memory
clocks were tapped ahead of their launching registers, the chains were
ordered along the clock tree and hold repair took the library's hold
buffers without keeping slack in hand past its margin (section 9.6). The
partition's fell from 1,741 to 418. In release 1.3 the top's fell to 52,
with none left on its memory inputs, and the partition's rose to 442 (run
record 24). The partition's setup-only repair after placement also remapped
more logic than the combined repair of 1.2 (718 cells against 208). Sign-off
counts 123,585 logic cells at all levels (four partitions of 28,694 and a
top of 8,809), and the layouts place 31,587 cells in each partition and
13,724 at the top, 140,072 in all, of which 1,833 are spare cells.

``EVENT_QUEUE_DEPTH`` (2 to 6, planned 4) moves size most and is set to 2,
the end of its range nearest the planned size. The update rate does not
depend on it. The burst that a port absorbs while its lane serves other ports
does. No logic was added or removed to move the count.

One layout serves both grades, so each level has one placed-cell goal and
one cell-area goal. The partition's are 32,900 cells and 4,850 um^2, release
1.3's 31,587 cells and 4,657.9 um^2 plus about 4% for the repairs of the
faster layout. The top's stay at 14,500 cells and 2,540 um^2.

7 Floorplan
===========

7.1 Outline
-----------

The link layer to the south and the switching core to the north fix a shallow
strip about 109 um tall. The plan started from about 32,400 um^2 of cells and
macros at 52% utilization, a die of 576 x 109 um with partitions of 102 x 95
um. The first synthesis of the partition (28,943 cells, 6,146 um^2 with its
macros) placed at 73% in 102 um, against a start near 60%, so the partition
was widened to 108 um, where it places at 70%. The die becomes 600 x 109.35 um
(5.5:1), and the top's own logic places at 39% of the area outside the
partitions.

The outline is frozen with the RTL. The plan's 32,400 um^2 at the starting
utilization of 52% gives 62,300 um^2, which the 576 x 109 um die held. The
wider partitions add 24 um, and the row height of 0.27 um rounds the strip to
109.35 um. The frozen figures are given in the following table, with the
limits on die area that they set.

==========  =====================  ===========  =============
Level       Die (um)               Area (um^2)  Limit (um^2)
==========  =====================  ===========  =============
fpin_top    600.21 x 109.35        65,633       65,700
fpin_part   108.054 x 95.04        10,269       10,300
==========  =====================  ===========  =============

The regions from west to east are given in the following table.

==================  ==========  ==============================================
Region              Width (um)  Content
==================  ==========  ==============================================
west margin         5           AXI and scan pins, routes north to the corridor
P0, P1              108 each    partitions, 95 um tall, 2 um above the south
                                edge, 8 um apart
gap                 8           top routing
center              126         record and pacing macros, top logic, ELS pins
gap, P2, P3         as west     mirror of the west side
east margin         5
==================  ==========  ==============================================

A 2 um strip under the partitions holds the top's south port buffers, each
under its partition pin. A 12 um corridor above the partitions carries the
AXI bus, the register and notification buses, scan, reset and the clock trunk,
with repeaters. Channels between partitions are 8 um, within the 12 um limit.

7.2 Partition
-------------

The eight macros stand in a row 4 um below the north edge, in four facing
pairs, one pair per lane. Macro A is flipped (MY), so its pins face macro B's
across a 7 um channel that holds the bank's select, forward, increment and
write registers and room for the macros' hold buffers. The ingress flops sit
along the south edge under their pins, with binning and queues above them and
the arbiters and counters between them and the banks. The south pins (about
430) are grouped by port in the link layer's port order, port 0 at the west
end. The north pins for ``csr_*``, ``ntf_*``, scan, clock and reset sit at the
east end of the north edge. All four copies are placed unflipped so that the
south port order holds.

7.3 Corridor capacity
---------------------

The partitions use M1 to M6, and the top's only extra signal layer, M7, runs
north-south, so buses cannot cross a partition horizontally over it. The plan
counted about 265 wires across P1 (P0's buses, the AXI bus and scan) and 240
across P2, against about 260 tracks from about 27 usable tracks per um on M4
and M6 over 80% of 12 um. The top's first global route counted 139 nets
across P0, 239 across P1, 193 across P2 and 122 across P3, with corridor
usage of 37% on M4 and 23% on M6 and one track of overflow on M2 at the east
end of P1's north pins.

The placer had spread the notification buffers from the center into the
corridor between P1's north pins and the center, where their pins took the
M2 tracks of the turning buses. The corridor there is held to 20% placement
density by a partial blockage, which leaves room for the bus registers and
repeaters, and the global route ends with no overflow. It counts 143 nets
across P0, 254 across P1, 194 across P2 and 123 across P3, and corridor
usage of 26% on M2, 37% on M4 and 26% on M6 (run 27).

7.4 Center
----------

The four record macros stand in two facing pairs with a pin channel each, and
the four pacing macros in two stacked pairs facing the lookup logic between
the groups. The output FIFO sits at the north edge under the ``els_`` pins.
Every macro's pin edge faces a logic channel.

7.5 Deep outline
----------------

A second switch of the family leaves the block a strip about 148 um deep and
at most 445 um wide between its link layer and its switching core. The deep
outline hardens the same netlists there. Its levels are given in the
following table, beside the row outline's.

=========  ========  ====================  ===========  ===========  =============
Level      Outline   Die (um)              Area (um^2)  Core (um^2)  Limit (um^2)
=========  ========  ====================  ===========  ===========  =============
fpin_top   row       600.21 x 109.35       65,633                    65,700
fpin_top   deep      443.016 x 147.96      65,548                    65,700
fpin_part  row       108.054 x 95.04       10,269       9,835        10,300
fpin_part  deep      77.004 x 133.65       10,292       9,841        10,300
=========  ========  ====================  ===========  ===========  =============

The placed 1 GHz netlist fills 69.2% of the row partition's core, against
the floorplan band of 60 +/- 10%, so the deep partition keeps at least the
row's core area. A partition 76 um wide would have started at 70.1%. The
deep partition places at 69.3% of its core.

The top's regions from west to east are a west margin of 5 um with the AXI
and scan pins, P0 and P1, the center of 93 um, P2 and P3, and an east margin
of 5 um, with channels of 8 um between them. The partitions stand 2.16 um
above the south edge over the strip of the south port buffers, and the
corridor above them is 12.15 um tall, as in the row outline. Each
partition's north pins stay at the east end of its north edge, and all four
copies are unflipped.

The deep partition is too narrow for the row of four facing pairs (about
95 um). Its pairs stand in two rows of two at the north, lanes 0 and 1 in
the north row 4.2 um below the edge and lanes 2 and 3 in the south row
5.5 um under it. Each row is 47.5 um of the 74.8 um core wide and both rows
take 77 um of the height. Macro A is mirrored and B unturned, and each
bank's select, forward, increment and write registers stay in the 7 um
channel between their pin edges, as in the row outline. The pairs are not
turned. Every signal pin of the macro is an M4 square on its west edge
under an M3 obstruction over the whole macro, so a turned pair would put
its pin edge under the M5 straps and its M4 supply bars parallel to them.
The ingress flops stay under the south pins, and the queues, arbiters and
counters fill the 55 um between them and the banks.

The south edge carries the same 432 pins in the link layer's port order on
M3 at four tracks (0.144 um), 62 um of the 77 um edge. M4, the only other
layer of M1 to M6 without supply, runs along the edge, and five tracks
would need 77.6 um. The 119 north pins at eight tracks span 34 um of the
north edge's east half.

In the deep center the pacing macros stand in two facing pairs at the south,
each pair's pin channel in line with the pin channel of the record pair
above it, so that the pins of the four macros of a lookup half face one
channel of logic that opens to the corridor at the north. The two facing
record pairs stand next to the output FIFO under the ``els_`` pins and the
corridor. With the record pairs at the south and the pacing pairs above
them the record and FIFO buses took about 300 more buffers, and with the
pacing pairs under the outer ends of the record pairs both pairs' pin
channels were closed at one end and the top took about 460 more buffers.
The top's own logic is placed at a target density of 55% (45% in the row
outline), because at 45% it spread over the taller center with about 600
more buffers on long wires and more spare clusters, over its placed-cell
goal (run record 30).

The floorplan check (``scripts/check_floorplan.py``) takes its targets from
the ``OUTLINE`` setting of the level's layout settings, since both outlines
share the design's names. The targets that differ are given in the following
table.

=============================  ==================================  ==================================
Target                         Row outline                         Deep outline
=============================  ==================================  ==================================
partition macro rows           one row of four pairs, 3.5 to 5 um  two rows of two pairs, the north
                               below the north edge                row 3.5 to 5 um below the edge,
                                                                   the south row 4.5 to 6.5 um under it
partition north pins           east 35% of the edge                east 50% of the edge
top pacing macros              two stacks of two between the       two facing pairs under the record
                               record pairs                        pairs
top aspect ratio               5.5:1 +/- 0.25                      3.0:1 +/- 0.25
=============================  ==================================  ==================================

8 Power
=======

The grid uses M1 and M2 rails and M5 and M6 straps in every region, with the
partitions' supply pins on M6. The top adds an M8 and M9 mesh over the whole
die, joined down to the partitions' M6 pins through M7. M8 and M9 carry power
only.

The static IR limit of 3% per rail is shared out between the levels, because
their drops add. It is 1% inside a partition and 2% from the top's M9 feed
points to every top cell and partition pin. Each partition copy loads the
top's grid with the power of its own sign-off workload, and the two levels'
drops are added per rail.

Most of the workload power is in the memories, whose views charge energy at
every clock edge whether the port is enabled or not. Every memory clock pin
therefore runs only in the cycles in which its port is used (section 2).
The workload's power at TT is given in the following table, for release 1.0
with free memory clocks and for the gated clocks of runs 43 and 44, against
the goals of release 1.1.

==========  ==========  ==========  ==========
Level       Free (mW)   Gated (mW)  Goal (mW)
==========  ==========  ==========  ==========
partition   24.83       19.08       19.8
top         128.06      87.27       96.0
==========  ==========  ==========  ==========

The top's figure counts each partition copy at the partition's own power.
What remains in the memories is mostly their fixed figures of section 5,
9.6 mW in each partition and 8.4 mW at the top.

The 850 MHz grade keeps these goals. The goals of the 1 GHz grade hold the
memories' fixed figures, scale the rest by 1000/850 and add the leakage of
SLVT cells at their limit of 35% (section 9.4), as the following table
derives.

==========  ========  ===========  ===========  ========  ========
Level       850 MHz   Fixed        Rest at      Leakage   1 GHz
            goal      memories     1 GHz                  goal
==========  ========  ===========  ===========  ========  ========
partition   19.8 mW   9.6 mW       12.0 mW      0.2 mW    21.8 mW
top         96.0 mW   46.8 mW      57.9 mW      0.9 mW    105.6 mW
==========  ========  ===========  ===========  ========  ========

The top's figures count its four partition copies, so its fixed figure is
its own 8.4 mW and the partitions' 38.4 mW.

9 Timing
========

9.1 Budgets
-----------

At the top, port budgets count from the mean clock arrival at the top's own
registers, without the partitions'. Sign-off, the hand-off constraints and
flat timing all take this reference, which the hand-off constraints name as
one reference register (integration notes, section 2.3). The partition's
own sign-off counts from its own registers. Every period carries 35 ps of setup and
8 ps of hold uncertainty and 5% OCV, at SS (0.63 V, 100 C) and FF.

The outside delays are the same at both grades, since the neighbours'
register-to-pin delays do not shrink with the clock. The following table
gives them with the window that each leaves inside the block after setup
uncertainty.

====================  ========  ========  ========  ========  ============================
Ports                 Clock     Outside   Inside,   Inside,   Level
                                          850 MHz   1 GHz
====================  ========  ========  ========  ========  ============================
``ll_*``              clk_core  470 ps    671 ps    495 ps    top
``els_*``             clk_core  530 ps    611 ps    435 ps    top
``axi_*``             clk_axi   1,100 ps  1,217 ps  865 ps    top
``ll_*``              clk_core  500 ps    641 ps    465 ps    partition (top buffer added)
``csr_*``, ``ntf_*``  clk_core  600 ps    541 ps    365 ps    partition (registered
                                                              corridor)
every port, shift     both      3.0 ns    6.97 ns   6.97 ns   both
====================  ========  ========  ========  ========  ============================

Port registers must stand within 5% of their clock's period of the
reference, which gives the skew bars in the following table. Sign-off's
``clocks`` check holds each level to them, and ``make check-skew`` holds
the partitions' ``ll_`` registers to the top's bar across both levels.

==========  ========  ========
Clock       850 MHz   1 GHz
==========  ========  ========
clk_core    58.8 ps   50.0 ps
clk_axi     117.6 ps  100.0 ps
==========  ========  ========

9.2 Bin loop
------------

The read-increment-write loop runs from the macro's clock edge through its
clock-to-output (240 ps with the derate), the A/B and half muxes, the
forward mux and the 32-bit saturating increment to the bank's write and
forward registers. The muxes sit between the two macros' pin edges, in the
bank channel. Release 1.1's sign-off read about 1,100 ps for it at SS.
Release 1.4's kept +105.9 ps of slack at 850 MHz, which leaves 1,035 ps of
path and setup time in the 1,176 ps period after the 35 ps of uncertainty.
The 1 GHz period is 176 ps shorter, so against release 1.4 the loop had to
lose about 70 ps (105.9 ps of slack less 176 ps), with no pipeline stage
(section 3.2). The levers are the cells' threshold voltage (section 9.4),
then sizing in the layout's repairs, placement and the clock trees. On the
release layouts the loop keeps +49.8 ps of slack at SS at 1 GHz. The
partition's worst path at that grade is not in the loop but in the
congestion monitor (``u_congestion_monitor``), at +34.4 ps.

9.3 Corridor
------------

The corridor buses are registered at both ends. A partition bus of about
300 um with repeaters fits in one cycle.

9.4 Threshold voltages
----------------------

Clock tree buffers are LVT. Synthesis at 1 GHz takes LVT and SLVT cells
where timing needs them and RVT elsewhere, since RVT leaks least, and the
layout's repairs then size by slack. SLVT is held to at most 35% of cells,
to stay within the chip's leakage budget. No limit applies to RVT or LVT.
Up to release 1.4 about 95% of the cells were RVT, so the flavour was the
first lever for the 1 GHz grade. ``make check-vt`` counts the flavours on
the routed layouts. The release layouts gave the shares in the following
table.

==========  =======  ====  =====  ====
Level       Cells    LVT   RVT    SLVT
==========  =======  ====  =====  ====
fpin_part   29,987   7.8%  89.0%  3.2%
fpin_top    14,251   5.5%  89.9%  4.6%
all levels  134,199  7.6%  89.1%  3.4%
==========  =======  ====  =====  ====

9.5 Clock slew
--------------

Every pin of the clock trees is held to a transition of at most 75 ps: the
clock ports, the inputs and outputs of the tree's buffers and clock gates,
and the register, memory and partition clock pins. The constraints of both
levels set the limit by ``set_max_transition -clock_path`` in both modes. It
binds at every corner, and the slow corner, with the slowest edges, is the
binding case.

The limit carries sign-off's bar of 60 ps at the register clock pins at the
typical corner over to the slow corner. The tree's LVT buffers, BUFx4 to
BUFx16f, give 1.43 to 1.52 times their typical output transition at the slow
corner, for outputs of 40 to 80 ps. At the clock pins of the routed layouts
part of each edge comes from the wire, whose resistance and capacitance are
the same at every corner, so the ratio is smaller there. Among the register
clock pins over 50 ps at the slow corner it was 1.43 in the middle and 1.30
at the least. 60 ps times 1.30 is 78 ps, which is rounded down to 75 ps. The
flops' and clock gates' tables are characterized at clock transitions of 5,
10, 20, 40, 80, 160 and 320 ps, so every clock pin within the limit is timed
on or below the step from 40 to 80 ps. Above it the scan flop's hold
requirement at the slow corner climbs fast: for a data transition of 20 ps
it is 3 ps at a clock transition of 80 ps and 17 ps at 160 ps.

The layout flow gives the tree builder the limit with the rest of the
constraints, and leaves it out of placement, where the clock nets are still
ideal. The builder aims at 60 ps at the register clock pins at the slow
corner and holds the nets above them to the limit. Each memory clock pin,
which loads 25 fF, has a BUFx8 of its own between its clock gate and the
pin, at both levels, since a gate alone would drive it at over 250 ps.
Before these rules the top's tree reached 147 ps at the leaf buffers that
shared a net with two memories, and 98 ps at the far end of its 332 um top
net.

The worst transitions of the final layouts are given in the following
table, first for the layouts from which the limit was derived and then for
those built to it at commit ``5238aae`` (``make check-clock-slew``). The
functional and shift modes read the same.

=========  =======  ==============  =========  ==============  =========
Level      Corner   Derivation                 Built to the limit
---------  -------  -------------------------  -------------------------
\                   Registers (ps)  Tree (ps)  Registers (ps)  Tree (ps)
=========  =======  ==============  =========  ==============  =========
partition  slow     59.3            59.3       54.7            54.7
partition  typical  43.8            43.8       39.3            39.3
partition  fast     37.6            37.6       33.6            34.2
top        slow     62.6            147.5      62.5            62.5
top        typical  45.8            110.1      48.5            49.1
top        fast     38.1            92.2       42.8            47.6
=========  =======  ==============  =========  ==============  =========

With the memory clock gates, on the layouts of runs 43 and 44, the worst
tree pin at the slow corner was 59.2 ps in the partition and 66.4 ps at the
top, at a leaf buffer's input.

A memory tap high in the top's tree (section 9.6) hangs a long branch on a
net that drives other branches, and release 1.4's top read 74.3 ps at a
pacing memory's clock gate at SS. The routed slew at the memory gates' clock
pins also reads up to 8.1 ps above placement's estimate, from which the taps
are chosen. A gate therefore takes its tap only from nets that keep its
clock pin at 61 ps or less at SS on that estimate, or from the net of least
slew where none does.

Sign-off's extraction makes a long straight wire one resistor and puts its
coupling capacitance on the far node, so the far pin of a long tree wire
reads well above the tree builder's estimate and the layout's own
extraction, which both spread the wire evenly. On release 1.8's row top a
buffer 130 um from its driver along M7 read 80.4 ps at SS on sign-off's
parasitics and 57.8 ps on the layout's. After the memory taps are chosen,
each load of the tops' register trees that lies more than 80 um from its
driver therefore gets a BUFx12f half way, off the memories and partitions.
Every tree pin of the tree builder's nets that read over 68 ps on release
1.8's layouts was such a load.

``make check-clock-slew`` reads the parasitics that each grade's sign-off
run extracted at each corner, and fails on any tree pin above 70 ps at any
corner and mode that sign-off times, so that every pin stays at least 5 ps
under the limit. On the release layouts the worst tree pin at SS is
58.2 ps in the row partition, 60.6 ps at the row top, 57.6 ps in the deep
partition and 63.6 ps at the deep top.

9.6 Hold
--------

Hold is judged at FF, with 8 ps of uncertainty, and sign-off holds each
level to at least 3 ps at both grades. The flat timing check (``make
check-flat``) holds timing across both levels to the same floor at every
corner it times. Hold is repaired only once the clock trees are built. The placement step
repairs setup alone, because hold under ideal clocks is not the hold of the
built tree: the top's memory taps and the partitions' clock pins are set
after the tree. In release 1.2 that step put 105 buffers on the top's memory
inputs, and none of the later stages needs one there.

Flat timing counts the port budgets from the reference of sign-off and the
hand-off constraints (section 9.1), and measures the partitions' ``ll_``
registers against it. The layout constraints keep no hold margin of their
own on any input. Those of release 1.4 gave ``els_desc_ready`` a minimum
input delay of -60 ps, because flat timing then counted from the mean over
both levels' port registers, which the partitions' ``ll_`` registers pulled
about 60 ps earlier at SS.

The repair stages keep the following margins, each the floor plus the drift
of the same endpoints from that stage to sign-off (``make
report-hold-drift``, endpoints within 20 ps of the floor). The global-route
margins were set where 99% of these endpoints drifted by at most 8.0 ps in
the partition (run 47) and 9.4 ps at the top (release 1.1). The post-route
repair, whose margin covers the largest drift of its stage, holds the floor.
The drifts of the release 1.3 layouts (runs 71 and 72) are given with the
margins.

=====================  ==========  ==========  ===================================
Stage                  Partition   Top         Drift to sign-off, release layouts
=====================  ==========  ==========  ===================================
clock tree and         11 ps       11 ps       99% within 9.3 ps (partition) and
global route                                   16.1 ps (top)
post-route repair      6 ps        10 ps       at most 3.4 ps (partition) and
                                               4.4 ps (top)
=====================  ==========  ==========  ===================================

The top's post-route drift is at the partitions' pins, whose clock the
router's extraction puts about 6 ps earlier than sign-off's. Hold repair alone may
use the library's hold buffers (``HB1xp67`` to ``HB4xp67``), which the
dont-use list otherwise bars with every ``*xp*`` cell, and it keeps nothing
in hand at endpoints that meet its margin.

Each top memory's clock gate takes the edge from the register tree at the
net that puts the memory's clock pin nearest 40 ps before the mean of its
launching registers at FF, a few levels above the nearest leaf, among the
nets that keep the gate's clock slew within 61 ps on placement's estimate
(section 9.5). Its inputs then meet the macro's 50 ps hold with few buffers,
and keep at least 408.5 ps of setup slack at SS at 1 GHz (``make
report-memory-clocks-1g``).

The top's trees are balanced at FF against the partitions' fast views
(``flow/fpin_top/post_cts.tcl``): the partitions' registers, at their pins
plus the view's tree latency, stand at or just before the top's mean.
Cells' delays grow about 1.6 to 1.8 times from FF to SS and the trunk's
wires less, so a balance at one corner leaves the other apart. FF is the
corner that is balanced, because there every ps that the partitions'
registers stand after the top's mean costs hold buffers on every ``ll_``
bit. On the first 1 GHz layouts the partitions' ``ll_`` registers stood 16
to 29 ps before the top's mean at SS and 1.2 to 2.5 ps before it at FF,
where releases 1.3 and 1.4 had them 37 to 49 ps before it at SS. On the
release layouts they stand 24.7 to 35.6 ps before it at SS and 3.2 to
5.8 ps at FF, within the 50 ps port skew of the 1 GHz grade (``make
check-skew``).

The partition's ``ll_`` inputs keep a minimum delay of 0. The top's south
port buffer and wire give at least 12.1 ps in front of each pin at FF, but
the ingress registers also take the 5% derates on the top's part of their
clock path, about 10 ps, which the partition's own timing does not see. So
the ``ll_`` path is repaired once, in the partition, mostly by sizing its
port buffers up to hold buffers. On the release layouts the top's sign-off,
which times the partitions by their views, reads +14.7 ps of hold at the
partitions' ``ll_`` pins at FF. Flat timing's worst hold at FF over the
whole block is +8.9 ps, on a top memory input, so the ``ll_`` paths keep at
least that. The flat check does not report the ``ll_`` pins apart, and their
own worst hold in flat timing was not measured.

10 Test
=======

10.1 Scan
---------

Scan is mux-D. Flops are swapped to scan flops after the floorplan and the
chains are stitched by location, one clock domain per chain: four chains in
each partition and three ``clk_core`` chains and one ``clk_axi`` chain in the
top, 20 in all. Once the clock tree is built, each clock's flops are ordered
again along it, so that a chain passes every flop of one leaf net before it
moves on to a leaf of the same branch, with the ports and chain lengths of the
stitch. A hop between two leaves is a hold path across their skew, and the
new order leaves about one such hop for each leaf. ``scan_en`` gets a buffer
tree. Clock gates take ``scan_en`` on their test enable.

10.2 Benches
------------

The locked testbench (``tb/``, with its reference model in ``model/``)
drives the whole block and judges the partitions through it. Its runs are
named by their ``+test`` argument in the design files of ``designs/``.

The partition also has a directed bench of its own,
``tests/fpin_part_peer_tb.sv``, which drives ``fpin_part`` directly. Sign-off
of both partition grades runs it beside the locked bench in its coverage and
mutant checks (``[[extra_bench]]``), but not in the bench check. It covers
the peer congestion count of the interface specification (section 5.4),
which the locked bench keeps below 16 hits of one port in one period. Its
``threshold`` run gives every port between 0 and 64 hits in each of four
periods, at ``PEER_THRESH`` 17, 17, 0 and 16 and ``PEER_BIN`` 20 and 63,
mixed with frame transit samples below ``PEER_BIN`` and with exchange and
credit-zero samples. Its ``saturate`` run gives ports 7 and 14 a hit in
every cycle for 65,575 cycles of one period, against ``PEER_THRESH``
0xFFFF. Both runs read ``PEER_COUNT`` and ``CZ_TOTAL`` before each period
end, and ``LAST_PERIOD``, ``PEER_COUNT`` and ``PORT_STATUS`` after it, and
require a peer notification that carries the count from every port whose
count reached a nonzero threshold and from no other port. No sample may be
dropped.

11 RTL freeze
=============

The RTL of both levels is frozen at commit ``d2b915b``. A later change to a
file under ``rtl/`` needs a reason from a sign-off report, a review case or a
failing test, named in its commit message, and is followed by a new layout
of every level that it touches.

The changes after the freeze are listed in the following table.

===========  ==============================  ====================================
Commit       Change                          Reason
===========  ==============================  ====================================
``9a38de2``  A clock gate on every memory    The power report of release 1.0 puts
             clock pin, enabled by the       21.9 of the partition's 24.8 mW in
             port's enable (section 2)       the histogram macros and 27.7 of the
                                             top's 128.1 mW in the record and
                                             pacing memories, most of it energy
                                             that the macros' views charge at
                                             every clock edge, while the enables
                                             are high in 14 to 15% (histogram)
                                             and about 3% (top) of cycles.
``7c81100``  The congestion severity codes   ECO 1 of release 1.4, which made the
             of FC-LS-5 in the descriptor    fix in metal only, taken into the
             builder (section 13)            RTL of the new base.
``140592b``  A skid register at the ELS      In release 1.4's sign-off of the top
             port of the descriptor FIFO     (functional mode, SS),
             (section 4.3)                   ``els_desc_ready`` to the FIFO's
                                             stored count was the worst path, at
                                             +42.6 ps of 1,176 ps, so 133 ps
                                             short at 1 GHz.
===========  ==============================  ====================================

Releases 1.2 and 1.3 change no file under ``rtl/``. Release 1.4 changes
none either: its fix of the congestion severity codes was made in metal
only on the release 1.3 base layers of the top (section 13). Release 1.5 is
a new base of both levels with the last two changes of the table.

12 Spare cells and decap
========================

12.1 Spare cells
----------------

Both levels hold clusters of spare cells in their base layers, so that a
functional fix found after the base masks are made can be made in metal
only. A cluster holds the cells that a fix most often needs, each the master
that the level's netlist uses most for that function, as given in the
following table. The composition is taken from the netlist when the spares
are inserted (``flow/spare_cells.tcl``), and both levels come out the same.

=================  ========================  =====  ===========================================
Function           Master                    Cells  Reason
=================  ========================  =====  ===========================================
flop               ``SDFHx1_ASAP7_75t_R``    2      a new state bit or a retimed register, of
                                                    the design's own scan flop
inverter           ``INVx1_ASAP7_75t_R``     2      polarity fixes, the most used cell
buffer             ``BUFx2_ASAP7_75t_R``     1      a load split or a longer wire
nand2              ``NAND2x1_ASAP7_75t_R``   1      a new term of an enable or a select
nor2               ``NOR2x1_ASAP7_75t_R``    1      a new term of an enable or a select
xor2               ``XOR2x2_ASAP7_75t_R``    1      a counter or compare bit
ao32               ``AO32x1_ASAP7_75t_R``    1      one of the level's two most used complex
                                                    gates, the shape of its multiplexers
oa332              ``OA332x1_ASAP7_75t_R``   1      the other one
hold_buffer        ``HB1xp67_ASAP7_75t_R``   1      hold on a new short path; the smallest hold
                                                    buffer of the flops' Vt, since the netlist
                                                    has none before the tree
clock_gate         ``ICGx1_ASAP7_75t_L``     1      a gated register added by a fix
tie                ``TIELOx1_ASAP7_75t_R``   1      holds every input of the cluster low
=================  ========================  =====  ===========================================

A cluster is 13 cells of 1.87 um^2, in three adjacent rows. Every spare
register and clock gate clock pin joins the clock of the registers around
the cluster when it is inserted (``clk_core``, or ``clk_axi`` beside the
AXI registers), so the tree builder takes it as a sink and a fix needs no
clock wiring. Every other input is tied to the cluster's tie cell and every
output is open. Spare flops join no scan chain. Every spare instance is
named ``spare_<cluster>_<function>`` (``spare_c07_flop0``), and the
project's own checks that count registers, chains, gates or buffers list the
spares apart by that prefix.

The clusters are placed after global placement and before detailed
placement, fixed. A first legalisation gives the registers their legal
places, and the fewest cluster centers that reach every register within
13 um are chosen (``flow/spare_centers.py``: a greedy cover, improved by
exchanging two centers for one and three for two). A cluster's cells stand
within about 1.1 um of its center, and detailed placement moves registers
by up to about 1 um after this step, so every register lies within 15 um of
a spare of each function. A center is allowed where three whole rows stand
beside it. That keeps clusters out of the macros' and partitions' halos,
where the floorplan cuts the rows, and out of the eight rows under the south
pins (within 5 um of a pin), which hold the port buffers and ingress flops.
The rows of the bank channels and of the corridor are allowed, since the
registers there lie far from any other row that fits a cluster. The number
of clusters thus follows from the registers' places: 30 in the partition
and 29 at the top on the release 1.5 layouts (28 and 29 in release 1.3). Four sites beside each cluster row are held by a
blockage through placement and the repairs, and left free for filler at the
decap step.

Spare gates are dont_touch from their insertion. Spare flops and the spare
clock gate become dont_touch once the tree has wired their clock pins
(``flow/spare_lock.tcl``), since the tree builder stops on a dont_touch
sink. ``make report-spares`` compares every spare of each final layout with
the list that the insertion wrote, and fails on a spare that is missing,
resized, moved or turned, an input that is not tied, an output that drives
a net, or a register beyond the 15 um reach.

Sign-off's checks take the spares with no entry in its configuration, and
pass at both levels. Its equivalence checks (``equiv`` against the
synthesized netlist, ``rtl`` against the RTL) compare registers, outputs and
clocks, and leave no point unproved: the spare flops feed no compared point.
Its ``structure`` check passes with every spare input on a tie net and
every spare output without one, and its gate-level simulation (``gatesim``)
runs the bench on the final netlist with the spares in. Its ``constrained`` and
``clocks`` checks pass with the spare flops and clock gates on the built
tree and their data inputs tied. The own checks list the spares
apart: the scan check and the floorplan check by name, the buffer census as
a kind of its own, and the floorplan's utilization aims hold the design's
own cells with the spares' share beside them.

12.2 Decap
----------

Decap cells go in before detailed routing (``flow/decap.tcl``), never
after it, since decap placed after routing can meet its wires. They are
placed by a rule, not by the static drop: decap serves the dynamic drop of
switching cells, which no analysis on this machine gives, and the static
drop follows the mean current that the straps already carry. Each gap of a
row takes decap of its neighbour's Vt from its west end, and keeps a fifth
of its sites, at least two, free for filler at its east end, so that the
post-route repair finds free sites in every part of the rows. A gap beside
a spare cell keeps all its sites free. The decap cells are locked in place,
and the post-route repair (``flow/eco.tcl``) removes and refills filler
only. It stops if a decap cell has moved or changed, because the kit's decap
and filler cells share one LEF class.

The kit's decap cells (``DECAPx1`` to ``DECAPx10``) have no Liberty view, so
neither sign-off's power nor its timing sees them, and no view gives their
capacitance. ``make report-decap`` gives an estimate from the kit's cell
netlist, in which ``DECAPxN`` has a gate of 3N fins per device, and from
``INVx1``'s 0.62 fF input pin of 3 + 3 such fins in the TT Liberty.

12.3 Figures and cost
---------------------

The spare and decap figures of the release 1.3 layouts (runs 71 and 72,
``make report-spares`` and ``make report-decap``) are given in the following
table.

====================================================  ==============  ==============
Figure                                                fpin_part       fpin_top
====================================================  ==============  ==============
spare clusters                                        28              29
spare cells, area                                     364, 52.3 um^2  377, 54.1 um^2
largest register-to-spare distance, any function      13.82 um        14.67 um
                                                      (buffer)        (buffer)
decap cells                                           12,880          40,392
decap area                                            1,430.9 um^2    9,706.4 um^2
free row area (no cell, spare or tap)                 2,212.9 um^2    12,523.5 um^2
decap share of the free row area                      64.7%           77.5%
fewest free sites beside a spare cluster              13              20
decap capacitance, estimate                           22.4 pF         181.3 pF
====================================================  ==============  ==============

The spare flops and clock gates add 84 clock sinks in the partition and 87
at the top. Against release 1.2, the workload's clock power at TT rose
from 1.416 to 1.489 mW in the partition and from 0.617 to 0.726 mW at the
top, and the clock slew at the register pins at TT went from 39.4 to
37.5 ps in the partition and from 43.1 to 42.7 ps at the top, against
60 ps. The register clock skew went from 21.0 to 22.6 ps in the
partition and from 39.9 to 24.7 ps at the top. These figures are sign-off's
and hold every change of the release, not the spares alone. The spare cells
leak and are counted in the level's power. No dynamic drop analysis is
available on this machine, so the decap's effect on the supply was not
measured.

13 Functional ECO 1
===================

Release 1.5 carries this fix in its RTL (section 11), so its base layers
send the codes below. This section records how release 1.4, which builds
from commit ``bf8b945``, made the fix in metal only on the release 1.3 base. Release 1.5 keeps only the scripts and checks
that serve any metal-only change (``flow/eco_wiring.py``,
``flow/eco_route.tcl``, ``flow/eco_db.tcl`` and ``flow/eco_checks.mk``).

13.1 Fix
--------

The congestion descriptor's severity byte takes the codes of FC-LS-5,
Congestion descriptor, Severity field: 0x00 for level 0, 0xF1 (warning) for
level 1 and 0xF7 (error) for levels 2 and 3, where release 1.3 sent 0xF7 and
0xF8 (interface specification, section 3.4). The byte is bits 95 to 88 of
the second beat, formed in front of the descriptor FIFO with the attached
port name of the other descriptors. Per bit the fix reads as follows.

=========  ==========================  ==========================
Bits       Release 1.3                 ECO 1
=========  ==========================  ==========================
95 to 92   level nonzero               level nonzero
91         level 2 or 3                0
90, 89     level 1                     level 2 or 3
88         level 1                     level nonzero
=========  ==========================  ==========================

Bits 89 to 91 and 92 to 95 already had the terms that the new bits need, so
the fix is rewiring. In the routed top the level-1 term of bits 88 to 90 is
an OR3 of the inverted congestion-beat term, ``ntf_type[1]`` and the
inverse of ``ntf_type[0]``. Taking the inverse of ``ntf_type[1]`` and the
congestion-beat term again on its second and third inputs makes it the
level 2-or-3 term, bit 88 takes the level-nonzero term of bits 92 to 95, and
bit 91's OAI22 takes the congestion-beat term beside its inverse, which
clears the bit in congestion descriptors. These are four pin moves, and no
spare cell is needed.

13.2 Rules of a metal-only fix
------------------------------

The frozen RTL, model, testbench, constraints and scripts of release 1.3
stayed as they were, and ``make`` at commit ``bf8b945`` rebuilds the release
1.3 databases of both levels before the edit. The fix follows these rules.

* The patches in ``eco/severity/`` (RTL, model and bench) are applied to a
  copy in the build folder, which is synthesized with the project's own
  script. The register inputs whose function differs between the two
  syntheses (``eco/severity/cone_compare.py``: 4,096 random patterns on
  every register input, equal names in both) name the logic to edit: the
  data inputs of bits 88 to 91 in the FIFO's eleven entries, 44 in all.
* The rebuilt base must match the committed layer digests of the release
  1.3 layouts of both levels (``eco/base/``, taken from a build of commit
  ``c1fc274`` at 8 threads) before any edit.
* The edit script finds every cell, pin and net by query from the register
  names that synthesis kept, checks the structure around them and stops on
  any difference. It may move pins between existing nets, tie pins to a
  cluster's tie cell and use spare cells of the insertion's list, and never
  adds, removes, resizes or moves a cell.
* Every net keeps its wiring. A net whose pin leaves it loses the stub to
  that pin, cut back to the nearest branch or kept pin. New branches are
  routed on M2 to M4 in a scratch layout in which every other net is held
  as special wiring, and spliced in. The router's rule check of the whole
  spliced layout must find nothing.
* The base's filler and decap stay as they are, and no repair runs.
* No layer above M4 and V3 may change, checked by the ``frozen`` layers of
  sign-off and by ``make check-eco-masks``.

13.3 Figures
------------

The edit and its layout are given in the following table (``make
eco-severity-layout``, sign-off of ``signoff/fpin_top_eco1.toml``).

====================================  ==========================================
Figure                                ECO 1
====================================  ==========================================
register inputs changed by the patch  44 of 4,069
pin moves                             4
cells added, removed, resized, moved  0, 0, 0, 0
nets rerouted                         7
spare cells used                      0
wiring statements cut as stubs        12, of 169 on the four nets that
                                      lost a pin
new branches                          24 wiring statements, 4 um of wire,
                                      14 vias
layers changed                        M2, M3, M4, V1, V2, V3
====================================  ==========================================

