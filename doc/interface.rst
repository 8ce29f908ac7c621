..
   ---------------------------------------------------------------------------
   interface.rst  Ports, registers and behaviour at the boundary
   ---------------------------------------------------------------------------

=====================================
Bakerite-FPIN interface specification
=====================================

1 Design
========

Bakerite-FPIN watches the 64 ports of a 64GFC Fibre Channel switch and turns
link errors, credit stalls and latency into Fabric Performance Impact
Notification (FPIN) descriptors for the ELS transmit path. The block
``fpin_top`` holds four identical partitions ``fpin_part`` (``u_part0`` to
``u_part3``), each serving 16 ports, and the notification merge, device and
pacing tables, descriptor builder and AXI4-Lite slave.

Global port ``g`` (0 to 63) is port ``g[3:0]`` of partition ``g[5:4]``.

This document states everything that can be seen at the ports and registers
of both levels. Figures that verification needs are given once, here.

2 Clocks and resets
===================

2.1 Clocks
----------

The block is signed off at two grades, which differ at the ports in their
clock periods alone. The clocks are listed in the following table.

=============  ===================  ===================  ==============================
Clock          850 MHz grade        1 GHz grade          Notes
=============  ===================  ===================  ==============================
``clk_core``   850 MHz, 1.176 ns    1 GHz, 1.000 ns      switch core clock, all
                                                         partitions
``clk_axi``    425 MHz, 2.352 ns    500 MHz, 2.000 ns    divided from ``clk_core``
                                                         outside
=============  ===================  ===================  ==============================

Every rising edge of ``clk_axi`` coincides with a rising edge of
``clk_core``, so paths between the two are synchronous. In scan shift both
clocks run at 100 MHz.

2.2 Resets
----------

Both resets are asynchronous at the pins, active low, and are synchronized
inside by two flops on their own clock. Every flop inside is reset
synchronously. The following table gives each reset's minimum assertion,
which is the same number of cycles at both grades.

===============  ===========================  =======  =======  ==========================
Reset            Minimum low time             850 MHz  1 GHz    Clears
===============  ===========================  =======  =======  ==========================
``rst_core_n``   8 cycles of ``clk_core``     9.41 ns  8.00 ns  partitions, top core logic
``rst_axi_n``    4 cycles of ``clk_axi``      9.41 ns  8.00 ns  AXI4-Lite slave
===============  ===========================  =======  =======  ==========================

The partition's ``rst_n`` is synchronous and active low. It is driven by the
top from the synchronized ``rst_core_n`` through one register, and is
registered once more inside the partition. The top's own core logic takes the
same register's output.

A reset thus acts at the third rising edge of ``clk_axi`` after ``rst_axi_n``
falls, at the fourth of ``clk_core`` in the top's core logic and at the fifth
in the partitions, and ends the same number of edges after its pin rises,
which is the first edge at which that logic runs and takes its inputs.
Outputs take their reset values at the edge at which the reset acts.

2.3 Core reset alone
--------------------

While the core reset acts:

* ``ll_ev_valid`` is ignored and ``ll_cong_level`` is 0.
* ``els_desc_valid`` is low. A descriptor cut between its beats is dropped,
  and the ELS transmit path must share ``rst_core_n`` to drop its part too.
* Every core register returns to its reset value, including
  ``CTRL.NTF_ENABLE`` and the time base.
* An AXI4-Lite transaction already handed to the core ends with SLVERR (read
  data 0). A new transaction is answered with SLVERR without reaching the
  core.

After the core reset ends, each partition clears its histograms
(section 5.6, 128 cycles) and the top clears the device records and pacing
state (section 6.4, 256 cycles). Register accesses to those tables wait for
the end of the clear, and samples that arrive at a partition during its
clear are dropped and counted.

2.4 AXI reset alone
-------------------

While the AXI reset acts, ``axi_bvalid``, ``axi_rvalid`` and the ready
outputs are low. A transaction already handed to the core completes
there, and its response is discarded. After the reset ends, the ready outputs
stay low until the core side has no transaction in progress. The core's
state, histograms and tables are unaffected.

3 Ports of ``fpin_top``
=======================

3.1 Port list
-------------

The top's ports are listed in the following table. Every input is sampled on
the rising edge of the clock named.

=========================  ====  =====  ===========  =========================
Port                       Dir   Width  Clock        Notes
=========================  ====  =====  ===========  =========================
``clk_core``               in    1                   north edge, center
``clk_axi``                in    1                   north edge, center
``rst_core_n``             in    1      async        active low
``rst_axi_n``              in    1      async        active low
``ll_ev_valid``            in    64     clk_core     one per port, no ready
``ll_ev_data``             in    1536   clk_core     port p on 24p+23 to 24p
``ll_cong_level``          out   128    clk_core     port p on 2p+1 to 2p
``els_desc_valid``         out   1      clk_core
``els_desc_ready``         in    1      clk_core
``els_desc_data``          out   128    clk_core
``els_desc_last``          out   1      clk_core     last beat of a descriptor
``axi_awvalid``            in    1      clk_axi
``axi_awready``            out   1      clk_axi
``axi_awaddr``             in    16     clk_axi      byte address
``axi_wvalid``             in    1      clk_axi
``axi_wready``             out   1      clk_axi
``axi_wdata``              in    32     clk_axi
``axi_wstrb``              in    4      clk_axi
``axi_bvalid``             out   1      clk_axi
``axi_bready``             in    1      clk_axi
``axi_bresp``              out   2      clk_axi      0 OKAY, 2 SLVERR
``axi_arvalid``            in    1      clk_axi
``axi_arready``            out   1      clk_axi
``axi_araddr``             in    16     clk_axi      byte address
``axi_rvalid``             out   1      clk_axi
``axi_rready``             in    1      clk_axi
``axi_rdata``              out   32     clk_axi
``axi_rresp``              out   2      clk_axi      0 OKAY, 2 SLVERR
``scan_en``                in    1                   0 in functional mode
``scan_in``                in    20                  chains 0 to 15 partitions
``scan_out``               out   20                  chains 16 to 19 the top
=========================  ====  =====  ===========  =========================

Scan chain ``4p+c`` is chain ``c`` of partition ``p``. Chains 16 to 18 are the
top's ``clk_core`` chains and chain 19 its ``clk_axi`` chain.

3.2 Event word
--------------

``ll_ev_data`` carries one 24-bit event word per port, valid for one cycle
when its bit of ``ll_ev_valid`` is high. A port can deliver one event every
cycle. The word is ``kind[23:22]`` and ``value[21:0]``.

======  ============================  ========================================
Kind    Meaning                       Value
======  ============================  ========================================
0       frame transit latency         core cycles
1       exchange completion latency   units of 1,024 core cycles
2       credit-zero duration          core cycles
3       link errors                   ``value[5:0]`` flags, ``value[21:6]``
                                      ignored
======  ============================  ========================================

The six link error flags are the FC-LS link integrity event types, in the
following order.

====  ========================================
Bit   Event type
====  ========================================
0     link failure
1     loss of synchronization
2     loss of signal
3     primitive sequence protocol error
4     invalid transmission word
5     invalid CRC
====  ========================================

3.3 Congestion level
--------------------

``ll_cong_level`` gives each port's congestion level from a flop. It changes
only at the end of a measurement period (section 5.4).

=====  ==================================================================
Level  Meaning
=====  ==================================================================
0      clear
1      warning
2      alarm
3      alarm held for ``CZ_HOLD`` consecutive periods or more
=====  ==================================================================

3.4 Descriptor stream
---------------------

``els_desc_*`` is a valid/ready stream of 128-bit beats. A beat moves on a
rising edge where both ``els_desc_valid`` and ``els_desc_ready`` are high.
Once a beat is offered, valid, data and last hold until the beat moves.
``els_desc_last`` marks the last beat of each descriptor. A descriptor is
never interleaved with another.

Byte ``i`` of a beat is ``els_desc_data[127-8i -: 8]``, and byte ``16k+i`` of
a descriptor is byte ``i`` of beat ``k``. Multi-byte fields are big-endian.
Every descriptor starts with a 4-byte word holding 0 and the destination
N_Port ID of the device, followed by the FC-LS FPIN descriptor, and is padded
with zero bytes to a whole beat. The following table gives the layouts.

========  ====================  ==================  ==================  ==================
Bytes     Link integrity        Congestion          Peer congestion     Source
========  ====================  ==================  ==================  ==================
0         0                     0                   0
1 to 3    destination ID        destination ID      destination ID      record ``[23:0]``
4 to 7    tag 0x00020001        tag 0x00020004      tag 0x00020003
8 to 11   length 32             length 12           length 28
12 to 19  detecting port name   event type (2),     detecting port      see below
                                modifier 0 (2),     name
                                event period (4)
20 to 27  attached port name    severity (1),       attached port name  record
                                zero (3), pad (4)   ``[95:32]``
28 to 29  event type            pad                 event type 2
30 to 31  modifier 0            pad                 modifier 0
32 to 35  event threshold       (none)              event period
36 to 39  event count           (none)              port name count 0
40 to 43  port name count 0     (none)              pad
44 to 47  pad                   (none)              pad
Beats     3                     2                   3
========  ====================  ==================  ==================  ==================

The fields are filled as follows.

* Detecting port name: ``{SWITCH_NAME_HI, SWITCH_NAME_LO[31:6], g[5:0]}``.
* Link integrity event type: flag bit number plus 1 (1 link failure to
  6 invalid CRC). Event count: the notification's 16-bit value, zero
  extended. Event threshold: ``LI_THRESHOLD_TIME``.
* Congestion event type: 0 (clear) for level 0, else 2 (credit stall).
  Severity: 0x00 for level 0, 0xF1 (warning) for level 1 and 0xF7 (error)
  for levels 2 and 3, the codes of FC-LS-5, Congestion descriptor, Severity
  field. Event period: ``EVENT_PERIOD``. Releases 1.0 to 1.3 sent 0xF7 for
  level 1 and 0xF8 for levels 2 and 3.
* Peer congestion event type 2 (credit stall). Event period:
  ``EVENT_PERIOD``.

3.5 AXI4-Lite
-------------

The slave takes one transaction at a time. The ready outputs are low while a
transaction is in progress, from its acceptance to the end of its response
handshake. A write needs both its address and data, which may come in either
order or together. A write is accepted when the second of its address and
data is taken, and between the two only the missing one is taken. When the
slave turns to a new transaction, a write whose address or data is valid is
taken before a read.

An access answers SLVERR, with no effect and read data 0, when:

* its address is not word aligned (``addr[1:0]`` not 0),
* a write has ``axi_wstrb`` other than 4'hF,
* its address maps to nothing in section 7,
* the core (its top logic, section 2.2) is in reset when it is accepted, or
  enters reset before it completes.

Writes to read-only registers are ignored and answer OKAY. Response latency is
not fixed, but outside the clears (sections 5.6 and 6.4) the response's valid
rises at most 14 ``clk_core`` cycles after the access is accepted. A bin
access waits behind at most one sample in its lane; a table access waits
behind at most one lookup step.

4 Ports of ``fpin_part``
========================

4.1 Port list
-------------

The partition's ports are listed in the following table. All are on
``clk_core``.

========================  ====  =====  ======================================
Port                      Dir   Width  Notes
========================  ====  =====  ======================================
``clk_core``              in    1      north edge, east end
``rst_n``                 in    1      synchronous, active low
``ll_ev_valid``           in    16     south edge, port 0 at the west end
``ll_ev_data``            in    384    port p on 24p+23 to 24p
``ll_cong_level``         out   32     port p on 2p+1 to 2p
``csr_req_valid``         in    1      one-cycle request strobe
``csr_req_write``         in    1      shared by all partitions
``csr_req_addr``          in    12     word address, shared
``csr_req_wdata``         in    32     shared
``csr_rsp_valid``         out   1      one-cycle response strobe
``csr_rsp_rdata``         out   32
``csr_rsp_error``         out   1
``ntf_valid``             out   1
``ntf_data``              out   26
``ntf_credit``            in    1      one credit returned per cycle high
``scan_en``               in    1
``scan_in``               in    4
``scan_out``              out   4
========================  ====  =====  ======================================

4.2 Register access
-------------------

The top raises ``csr_req_valid`` of one partition for exactly one cycle with
the shared ``csr_req_write``, ``csr_req_addr`` and ``csr_req_wdata``. The
partition captures the request and answers with exactly one cycle of
``csr_rsp_valid``, some cycles later. Only one request is outstanding in the
whole block, so a partition never sees a second strobe before its response.
There is no ready, because the bus is registered at both ends of the corridor
and a ready would arrive too late to stop a second strobe. Each request thus
executes exactly once.

``csr_req_addr[11]`` selects the space. When it is 0 the request is a
histogram bin ``{port[3:0], bin[6:0]}`` (section 5.2). When it is 1,
``csr_req_addr[7:0]`` is a word of the partition registers (section 7.3) and
``csr_req_addr[10:8]`` must be 0. A request to nothing answers with
``csr_rsp_error`` high and read data 0.

4.3 Notifications
-----------------

The partition sends a notification as one cycle of ``ntf_valid`` with
``ntf_data``. It holds a credit count, four after reset, spends one for each
notification and gains one for each cycle of ``ntf_credit``. It sends nothing
without a credit. The top returns a credit each time it frees an entry of its
four-entry buffer for that partition. ``ntf_data`` holds the following
fields.

=========  ======  ===========================================================
Bits       Field   Meaning
=========  ======  ===========================================================
25 to 22   port    local port
21 to 20   class   0 link integrity, 1 congestion, 2 peer congestion
19 to 16   type    link integrity: flag bit 0 to 5, congestion: level 0 to 3,
                   peer congestion: 0
15 to 0    value   link integrity: event count, congestion: credit-zero total
                   of the period in units of 256 cycles (bits 23 to 8),
                   peer congestion: latency count of the period
=========  ======  ===========================================================

5 Partition operation
=====================

5.1 Binning
-----------

Each sample of kinds 0 to 2 is binned from its 22-bit value ``v``. Frame
transit uses 64 bins, four per octave. Exchange completion and credit-zero
use 32 bins, two per octave. With ``e`` the position of the leading one of
``v``:

=================  =========================  ===============================
Kind               Small values               Otherwise
=================  =========================  ===============================
frame transit      ``v`` < 4: bin ``v``       ``4(e-1) + v[e-1:e-2]``, at
                                              most 63
exchange, credit   ``v`` < 2: bin ``v``       ``2e + v[e-1]``, at most 31
=================  =========================  ===============================

For example, frame transit value 5 goes to bin 5, 8 and 9 to bin 8, 12 to
bin 10, and every value of 131,072 or more to bin 63. Credit-zero value 3
goes to bin 3, 4 and 5 to bin 4, and 65,536 or more to bin 31.

5.2 Histograms
--------------

Each port has 128 bins of 32 bits, in this order of bin number: 0 to 63 frame
transit, 64 to 95 exchange completion, 96 to 127 credit-zero. A bin counts
the samples that fell in it and saturates at 2^32-1. This map is the same as
that of the 256x64 memory release. Where a bin lives in the memories is
invisible at the ports.

Each sample is also queued per port and kind. A queue holds
``EVENT_QUEUE_DEPTH`` samples (parameter of ``fpin_pkg``, 2 to 6, set to 2).
A sample that finds its queue full is dropped and counted in the port's
``DROP_COUNT``. A full queue from which a sample leaves at the same edge is
not full. Four update lanes empty the queues, one sample per lane per
cycle:

======  ======================================  =============================
Lane    Samples                                 Queues
======  ======================================  =============================
0       frame transit, even ports               8
1       frame transit, odd ports                8
2       exchange completion, all ports          16
3       credit-zero, all ports                  16
======  ======================================  =============================

Each lane picks a queue by round robin, in ascending port order from the
queue after the last one served. A partition thus sustains four updates per
cycle, back to back on one bin, and a lane offered at most one sample per
cycle in all never drops while no bin access takes its slots (section 5.7).

The sample-to-write latency is four cycles. With cycle 0 the rising edge that
captures a valid sample at ``ll_ev_valid``, an uncontended sample is written
into its bin at edge 4. It may never exceed seven cycles while uncontended.

Under load a sample also waits for the other queues of its lane. It needs one
turn of its queue for each sample ahead of it and one for itself, at most
``EVENT_QUEUE_DEPTH`` (``D``) turns, and before each turn the lane serves each
of its other queues at most once, ``Q`` - 1 of them with ``Q`` the lane's
queues in the table above. A sample is thus written by edge ``D*Q + 3`` after
its capture, later by one cycle for each bin access that takes a slot of its
lane meanwhile. With ``D`` = 2 the bound is 19 cycles on lanes 0 and 1 and 35
on lanes 2 and 3, which a lane with every queue full reaches.

5.3 Link error counters
-----------------------

Each port has six 16-bit link error counters, one for each flag of a kind 3
event. A set flag adds 1, saturating at 65,535. When a counter is at or above
the nonzero ``LE_THRESH`` of its type, the port's pending bit for that type is
set (section 5.5). The counter keeps counting while the bit waits. When the
notification leaves the partition, its value is the counter's value, and the
counter restarts from zero. An event that arrives in the cycle in which the
notification leaves counts towards the next one. Every error is thus reported
once, unless a counter saturates.

5.4 Measurement periods
-----------------------

A period counter in each partition ends a measurement period every
``PERIOD`` core cycles. ``PERIOD`` 0 stops it, which is its reset value. A
nonzero ``PERIOD`` write keeps the running count, so the period ends when the
count reaches the new value, or at once if the count has passed it.

Each port accumulates its credit-zero samples (kind 2) in a 24-bit sum that
saturates at 2^24-1, and counts its frame transit samples whose bin is at or
above ``PEER_BIN`` in a 16-bit count that saturates. The sum and the count
take every captured sample, including one that its queue or the bank clear
drops. At the end of a period both are copied to ``LAST_PERIOD`` and restart
from zero, and the level is decided from the total:

* alarm (2) if ``CZ_ALARM`` is nonzero and the total is at or above it. The
  port's alarm run counts up, saturating at 255, and the level is 3 if
  ``CZ_HOLD`` is nonzero and the run has reached it,
* else warning (1) if ``CZ_WARN`` is nonzero and the total is at or above it,
  with the run reset to 0,
* else clear (0), with the run reset to 0.

A sample captured within four cycles of the end of a period, the edge at
which ``ll_cong_level`` takes the new level, may count in either period.

At the end of a period a congestion notification is raised when the new level
is not clear, or when it is clear and the old level was not. A peer
congestion notification is raised when ``PEER_THRESH`` is nonzero and the
period's count is at or above it.

5.5 Pending notifications
-------------------------

Each port has eight pending bits: six link integrity types (bits 0 to 5),
congestion (bit 6) and peer congestion (bit 7). A raised notification sets
its bit. A raise while the bit is set merges with it. The notification
carries its port's state when it leaves: the link error counter for bits 0
to 5, the level of the latest period end and ``LAST_PERIOD`` for bits 6 and 7.
A round robin over the 128 bits sends one notification per cycle while a
credit is left, and clears the bit. The order between bits is free, and every
set bit is sent. While a bit is set, at most ``n*P - 1`` other notifications
of its partition are sent before it, where ``P`` is the number of ports with a
bit set meanwhile and ``n`` the number of bits of its own port set meanwhile,
so at most 127.

One event that flags three link error types at their thresholds thus gives
three notifications.

5.6 Bank clear
--------------

After ``rst_n`` ends, the partition writes zero to every bin in 128 cycles.
``PART_STATUS.CLEAR_BUSY`` is high meanwhile. The clear drops the samples of
kinds 0 to 2 captured meanwhile and counts them in ``DROP_COUNT``. Link error
events are counted during the clear. Bin accesses wait for the end of the
clear.

5.7 Bin access
--------------

A register access to a bin takes one slot in its lane ahead of the samples
that wait in the queues, which stay there. A bin read returns the value after
every update that reached the lane before it. A bin write replaces the value,
and later updates count on from it. A sample captured while an access is in
flight may be counted before or after it.

6 Top operation
===============

6.1 Notification merge
----------------------

The top keeps a four-entry buffer for each partition and takes notifications
from the four buffers by round robin, only while ``CTRL.NTF_ENABLE`` is 1 and
the table clear has ended. Notifications wait in the buffers, and then in the
partitions, until then. ``NTF_COUNT`` counts notifications taken.

6.2 Devices and lookup
----------------------

Device ``d`` (0 to 1,023) is login ``d[3:0]`` of global port ``d[9:4]``. A
notification for port ``g`` concerns devices ``16g`` to ``16g+15``. Each
device record (128 bits) holds:

============  ==============================================================
Bits          Field
============  ==============================================================
23 to 0       N_Port ID, the descriptor's destination
24            registered for link integrity
25            registered for congestion
26            registered for peer congestion
31 to 27      spare
95 to 32      port name, the attached port name of descriptors
127 to 96     spare
============  ==============================================================

For each of the 16 devices, in ascending login order, a device registered for
the notification's class gets a descriptor unless pacing suppresses it. An
unregistered device gets nothing and its pacing state is not changed.

6.3 Pacing
----------

The time base counts in units of 1,024 core cycles. It is 24 bits wide and
skips 0, so it runs from 1 to 2^24-1 and then to 1 again. It restarts at 1
after a core reset. Each device's pacing state holds the time of the last
descriptor sent to it in bits 23 to 0, where 0 means never sent or expired.
The upper byte differs between the two chips that use the block, as the
following table shows. The row chip (row outline) keeps the first rule. The
deep chip (deep outline) takes the escalation rule from release 1.7.

==========  ===========================  ===================================
Bits        Row chip                     Deep chip, release 1.7
==========  ===========================  ===================================
31 to 30    suppressed count bits 7, 6   severity of the last congestion
                                         descriptor sent: 0 none or clear,
                                         1 warning, 2 error, 3 (written only
                                         by software) counts as error
29 to 24    count bits 5 to 0            suppressed count, saturating at 63
23 to 0     time of the last descriptor  time of the last descriptor
==========  ===========================  ===================================

In the row chip the count in bits 31 to 24 saturates at 255.

The age of a nonzero time ``t`` is ``(TIME - t) mod 2^24``. ``TIME`` is taken
at the lookup step of the descriptor, both for the age and for the time that a
sent descriptor stores. A descriptor is recent when the time is nonzero and
its age is below ``PACE_INTERVAL``. A recent descriptor is suppressed, except
in the following cases, in which it is sent:

* a congestion descriptor of level 0 (clear), in both chips, because no
  later notification would repeat it;
* in the deep chip, a congestion descriptor whose severity (level 1 warning,
  levels 2 and 3 error) is above the stored severity, so that a warning
  followed by an alarm within the interval reaches the host at once.

A suppressed descriptor raises the device's count and ``SUPPRESS_COUNT`` and
leaves the rest of the pacing state as it is. A descriptor that is sent
stores ``TIME`` as the device's time and keeps the count. In the deep chip a
sent congestion descriptor also stores its severity (0 for a clear), while a
sent link integrity or peer congestion descriptor leaves the severity as it
is.

Because every sent descriptor stores ``TIME``, an escalation that is sent in
the deep chip restarts the device's interval. A link integrity or peer
congestion descriptor that follows it within the interval is then
suppressed, where the row chip's rule would have sent it after the earlier
warning's interval had passed.

At every step of the time base, a background sweep visits one row of the four
pacing memories, so every device is visited once per 256 steps. The sweep
starts at row 0 after a core reset, visits row 0 at the first step and moves
on by one row at each step. Row ``r`` of pacing memory ``m`` holds device
``{r, m}`` (``d[9:2]`` is the row and ``d[1:0]`` the memory). A nonzero time
whose age is 2^23 or more is set to 0, so a stale time never suppresses. The
sweep leaves bits 31 to 24 as they are. ``PACE_INTERVAL`` must be below 2^23.

6.4 Table clear
---------------

After the core reset ends, the top writes zero to all device records and
pacing state in 256 cycles. ``STATUS.CLEAR_BUSY`` is high meanwhile.
Notifications and register accesses to the tables wait for its end.

6.5 Descriptor output
---------------------

Descriptors are written beat by beat into a 12-beat output FIFO, which holds
four of the longest descriptor. When it has no room for the next descriptor,
the lookup stalls, notifications wait in the buffers and then in the
partitions, and nothing is lost. ``DESC_COUNT`` counts descriptors written.
The last two beats of the FIFO are registers, so the ``els_desc_*`` outputs
come from flops and ``els_desc_ready`` reaches no further than those two
registers. The port keeps the valid/ready behaviour of section 3.4.

7 Register map
==============

7.1 Address map
---------------

The 16-bit byte address space is mapped as in the following table.

=====================  =======================================================
Bytes                  Content
=====================  =======================================================
0x0000 to 0x7FFF       histograms: partition ``addr[14:13]``, port
                       ``addr[12:9]``, bin ``addr[8:2]``
0x8000 to 0xBFFF       device records: device ``addr[13:4]``, word
                       ``addr[3:2]``
0xC000 to 0xCFFF       pacing state: device ``addr[11:2]``
0xD000 to 0xDFFF       partition registers: partition ``addr[11:10]``, 1 KB
                       each
0xE000 to 0xE02F       top registers
0xE030 to 0xFFFF       nothing (SLVERR)
=====================  =======================================================

Histogram bins read and write whole 32-bit values.

A device record word ``w`` holds record bits ``32w+31`` to ``32w``. Writes to
words 0 to 2 go to a 96-bit staging register shared by all devices. A write to
word 3 commits the staging register and the written word to the device's
record in one write. The staging register keeps its value after a commit.
Reads return the record.

Pacing state reads and writes whole 32-bit entries, in the layout of
section 6.3 for the chip.

7.2 Top registers
-----------------

The top registers are listed in the following table. Offsets are from
0xE000. Bits not listed read 0 and ignore writes.

======  ==================  ====  ============  =============================
Offset  Name                Type  Reset         Content
======  ==================  ====  ============  =============================
0x000   ID                  RO    0x4650494E
0x004   CTRL                RW    0             bit 0 NTF_ENABLE
0x008   STATUS              RO                  bit 0 CLEAR_BUSY, bit 1
                                                output FIFO empty, bit 2
                                                lookup busy
0x00C   TIME                RW    1             bits 23 to 0. A write of 0
                                                loads 1, and no write moves
                                                the 1,024-cycle step.
0x010   PACE_INTERVAL       RW    0             bits 23 to 0, time base units
0x014   SWITCH_NAME_HI      RW    0             port name bits 63 to 32
0x018   SWITCH_NAME_LO      RW    0             port name bits 31 to 6
0x01C   LI_THRESHOLD_TIME   RW    0             descriptor event threshold
0x020   EVENT_PERIOD        RW    0             descriptor event period
0x024   NTF_COUNT           RO    0             notifications taken, wraps
0x028   DESC_COUNT          RO    0             descriptors written, wraps
0x02C   SUPPRESS_COUNT      RO    0             descriptors suppressed, wraps
======  ==================  ====  ============  =============================

7.3 Partition registers
-----------------------

Each partition's registers are listed in the following table. Offsets are from
0xD000 plus 0x400 times the partition. The per-port block of port ``p`` starts
at 0x200 plus 0x20 times ``p``. Offsets marked (none) and offsets 0x040 to
0x1FF map to nothing.

=============  ==============  ====  ======  ================================
Offset         Name            Type  Reset   Content
=============  ==============  ====  ======  ================================
0x000          PART_STATUS     RO            bit 0 CLEAR_BUSY
0x004          PERIOD          RW    0       bits 23 to 0, core cycles
0x008          CZ_WARN         RW    0       bits 23 to 0
0x00C          CZ_ALARM        RW    0       bits 23 to 0
0x010          CZ_HOLD         RW    0       bits 7 to 0, periods
0x014          PEER_BIN        RW    0       bits 5 to 0, frame transit bin
0x018          PEER_THRESH     RW    0       bits 15 to 0
0x01C          (none)
0x020 + 4t     LE_THRESH0 to   RW    0       bits 15 to 0, threshold of link
               LE_THRESH5                    error type t
0x038, 0x03C   (none)
+0x00          LE_COUNT01      RO    0       type 0 in bits 15 to 0, type 1
                                             in bits 31 to 16
+0x04          LE_COUNT23      RO    0       types 2 and 3
+0x08          LE_COUNT45      RO    0       types 4 and 5
+0x0C          CZ_TOTAL        RO    0       bits 23 to 0, current period
+0x10          LAST_PERIOD     RO    0       credit-zero total of the last
                                             period bits 23 to 8 in bits 15
                                             to 0, its latency count in bits
                                             31 to 16
+0x14          PEER_COUNT      RO    0       bits 15 to 0, current period
+0x18          DROP_COUNT      RW    0       bits 15 to 0, saturating. A
                                             drop counts one edge after its
                                             capture. A write clears it but
                                             keeps a drop counted at the
                                             same edge.
+0x1C          PORT_STATUS     RO    0       bits 1 to 0 level, bits 15 to 8
                                             pending bits, bits 23 to 16
                                             alarm run
=============  ==============  ====  ======  ================================

8 Requests that meet
====================

The following table gives the outcome wherever two requests can meet on one
address or resource.

=======================================  ====================================
Case                                     Outcome
=======================================  ====================================
AXI read and write in one cycle          write first, then read
two samples of one bin, back to back     both counted
bin write and sample update on one bin   ordered by lane slot, section 5.7
bin access during the bank clear         waits for its end
sample during the bank clear             dropped and counted
four lanes on four bins in one cycle     all four updated
link error raise while its bit is set    merged, counter keeps counting
link error in the cycle its
notification leaves                      counts towards the next one
congestion and peer bits of one port     both sent, order free
notifications of several partitions      round robin, order between them
                                         free
lookup and software write of one         order free, either before or after
device's record or pacing state          the lookup step
lookup and ageing sweep on one row       order free, same outcome
table access during the table clear      waits for its end
AXI access while the core is in reset    SLVERR, no effect
core reset during an AXI transaction     SLVERR
AXI reset during a core transaction      response discarded, readies low
                                         until the core side is idle
=======================================  ====================================
