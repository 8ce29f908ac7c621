..
   ---------------------------------------------------------------------------
   10_top_route.rst  Hold margin, track reserve and route of fpin_top
   ---------------------------------------------------------------------------

======================================
Runs 15 to 17: routed fpin_top
======================================

Hold margin (run 15)
====================

The partition's sign-off (run 12) read hold at the fast corner 0.4 ps
worse than the flow's own figure, so a margin of 15 ps in the flow buys
buffers, not safety. At 5 ps the tree stage took 2,015 hold buffers in
place of 3,630, and global route 2,890 in place of 1,788, since the routed
clock wires move the trees a few ps. The global route overflowed by 8
tracks, all at the corner of the corridor over P1's last north pins,
where P0's buses and P1's meet as P1's turn into its pins.

Track reserve (run 16)
======================

At the platform's reserve of 25% on M2 to M7, that corner needed 96% of
what detailed routing can fill. With 20% the global route left 2 tracks
of overflow there (102% of the detailed router's capacity at one gcell),
and detailed routing ended with no violation.

Route (run 17)
==============

Run 17 is the top after its RTL took the AXI reset straight from the
synchronizer, placed again by the flow's placement stages (+155.7 ps with
ideal clocks) and routed by ``flow/backend.mk``::

   [INFO CTS-0901]  Latency 203.1 - 227.7 ps, skew 24.6 ps, largest slew at a register 59.8 ps
   trees  step  5  partition registers  365.7 ps  top registers  361.1 ps  gap    4.6 ps
   clk_axi  step  8  core access  367.9 ps  clk_axi registers  363.6 ps  gap    4.3 ps
   [INFO GRT-9011] Tightest area (288.4, 95.8) (290.7, 98.0) um: 99% of what detailed routing can fill
   [INFO DRT-0199]   Number of violations = 0.

The global route ended with 4 tracks of overflow on 4 gcell edges at the
east edge of P1 (x 228.6 to 229.7 um, y 97.5 to 100.3 um), which detailed
routing cleared. The corridor carries 143, 239, 193 and 122 nets across
the middles of P0 to P3, and its tracks are used to 26% on M2, 17% on M3,
37% on M4, 5% on M5, 25% on M6 and 2% on M7.

=====================  ==============  =============  ======  ========  ==========
Stage                  Setup WNS slow  Hold WNS fast  Cells   Overflow  Hold bufs
=====================  ==============  =============  ======  ========  ==========
placement (ideal)      +155.7 ps       +9.1 ps
tree and repair        +111.8 ps       +6.7 ps        14,647            1,388
global route           +126.4 ps       +8.5 ps        16,392  4         1,742
final, extracted       +126.7 ps       +8.8 ps        16,392            0 DRC
=====================  ==============  =============  ======  ========  ==========

Cells count the top's own, without taps and fillers. TNS is zero at both
corners. The GDS holds the partition's GDS for each of the four copies.
