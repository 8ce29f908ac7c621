..
   ---------------------------------------------------------------------------
   06_partition_macro_pins.rst  First routed partition and macro pin access
   ---------------------------------------------------------------------------

===============================================
Run 09: first clock tree and route of fpin_part
===============================================

The placed partition of run 07 got its clock tree, timing repair on the
tree, global and detailed routing. Two choices of this run were undone.

Macro clocks
============

Each lane's two macros were taken off the lane's gated clock during the
tree build and hung on a BUFx12f of their own in the bank channel, driven
straight from the lane's clock gate. The gate stands 25 to 50 um from its
macros, and the buffer drives four clock pins of 25 fF, so the macros saw
the edge after the lane's registers, not before::

   u_lane0.u_bank.u_ram_a.u_macro/rclk   (clk_core ^) r 219.627:256.593
   u_lane0.u_arbiter.select_index[1]/CLK (clk_core ^) r 185.981:221.675

A trial build with the macros left on the gated net showed the tree
builder balancing them against the lane's registers, within 10 ps at the
slow corner. The macros now stay on their lane gate, and the tree stage
reports each macro's arrival beside its lane's registers.

Detailed route
==============

Detailed routing stopped after 7 rounds with 1,431 violations::

   [WARNING DRT-9910] 1431 violations are left after 7 rounds; this layout does not close.
   Violations left: 472 Metal Spacing on M4, 422 Lef58SpacingEndOfLine on M4,
   200 Lef58EolKeepOut on M4, 161 Corner Spacing on M4, 71 Short on M4, ...

All of them sat at the pin edges of the macros of lanes 1, 2 and 3, and
none at lane 0's. The macro pins are 24 nm squares on M4, 48 nm from the
macros' M4 supply bars. Lane 0's macro A stands on a multiple of 0.432 um,
the common pitch of the sites and of the M3, M4 and M5 tracks, and no M3
or M5 track crosses its pins. Lanes 1 to 3 stood one site (0.054 um) off
that grid, so tracks crossed their pins and the router's vias there broke
spacing to the supply bars.

The partition floorplan now puts every macro A on the 0.432 um grid, and
the top floorplan puts the pin edge of each record and pacing macro at the
same place on that grid as lane 0's (0.270 um past a grid line facing
west, 0.152 um facing east). A trial of the aligned partition in a scratch
folder routed with no violation, and run 10 is that layout.

========================  =============  ==================
Figure                    Run 09         Run 10 (aligned)
========================  =============  ==================
setup WNS, tree (slow)    +63.0 ps       +42.1 ps
hold WNS, tree (fast)     +15.0 ps       +15.0 ps
hold buffers, tree        1,551          1,253
global route overflow     0              0
detailed route            1,431 left     0
========================  =============  ==================
