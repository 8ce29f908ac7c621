..
   ---------------------------------------------------------------------------
   02_partition_outline.rst  Partition outline from the first synthesis
   ---------------------------------------------------------------------------

==================================
Run 02: outline of fpin_part
==================================

The first placement used the planned outline of 102 x 95 um. Cells and
macros took 6,145 um2 at synthesis, 66% of the 9,279 um2 core, and the
placed layout reached 73.2% after the scan swap, port buffers, taps and
repair. The floorplan check failed on it::

   FAIL utilization            73.2% of the core, aim 60% +/- 10

The partition was widened to 108 x 95 um, which gives a core of 9,835 um2
and a start near 62%. The height stays, so the corridor and the south strip
stay as planned, and the south pins spread over 6.75 um per port. The top
grows from 576 to 600 um, which is 5.5:1, with the four gaps of 8 um and the
center of 126 um unchanged.

The results before and after are listed in the following table (slow corner,
functional mode, ideal clock, after placement timing repair).

=======================  ===========  ===========
Figure                   102 x 95 um  108 x 95 um
=======================  ===========  ===========
utilization (check)      73.2%        69.6%
setup WNS                +89.4 ps     +90.5 ps
setup TNS                0            0
hold WNS (fast)          +0.9 ps      +0.5 ps
placement overflow       0.099        0.099
=======================  ===========  ===========

The worst path runs from ``u_ingress.capture_data[24]`` to
``u_congestion_monitor.g_port[1].total[5]`` through 32 cells, with a ripple
of 18 full adders in the saturating credit-zero sum, at +90.5 ps. Every
floorplan and scan check passes on the wider outline. Hold is repaired
with an ideal clock only, so the tree will change it.
