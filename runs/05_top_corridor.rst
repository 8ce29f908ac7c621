..
   ---------------------------------------------------------------------------
   05_top_corridor.rst  Corridor load from the first global route
   ---------------------------------------------------------------------------

==============================
Run 05: corridor of fpin_top
==============================

The placed top of 600 x 109 um was routed globally on M2 to M7 with the
platform's adjustment of 0.25. The corridor runs from 97.20 to 109.35 um.
The nets that cross a north-south cut over the middle of each partition
are listed in the following table, with the horizontal tracks that their
guides take at the cut.

=========  ====  ============  ============  ============
Cut over   Nets  M2 (of 337)   M4 (of 253)   M6 (of 189)
=========  ====  ============  ============  ============
u_part0    136   58            67            28
u_part1    237   95            103           56
u_part2    197   94            98            58
u_part3    121   45            54            22
=========  ====  ============  ============  ============

The plan expected about 265 nets over P1 and 240 over P2. The guides fill
the corridor's tracks to 25.9% on M2, 16.1% on M3, 37.1% on M4, 4.5% on M5,
23.4% on M6 and 1.2% on M7, far below the plan's 80%.

The whole die routes with 5 tracks of overflow on 5 gcell edges, 1 on M2,
2 on M4 and 2 on M6::

   [INFO GRT-9011] Tightest area (226.9, 98.0) (229.1, 100.3) um: 96% of
   what detailed routing can fill; 0.0% of the die is above 100%.

That spot is the east end of P1's north pin field, where its own buses turn
east past P0's. The 576 um die had routed with no overflow.

The partition's north pins were then set 8 tracks apart in place of 6 and
2 um from the east edge in place of 1, so that the turning buses spread over
34 um. The overflow fell from 5 tracks to 1, on one M2 edge at the same
spot, and the cuts carry 139, 239, 193 and 122 nets. The partition's worst
slack moved from +90.5 to +70.9 ps with the new placement, on the same
credit-zero sum. Detailed routing has not been run, so the last track is
still open.
