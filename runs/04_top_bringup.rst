..
   ---------------------------------------------------------------------------
   04_top_bringup.rst  First floorplan and placement of the top
   ---------------------------------------------------------------------------

==================================
Run 04: floorplan and placement of fpin_top
==================================

The top was synthesized with the partitions as instances timed by their
slow view (8,805 cells, 4,000 registers) and laid out with the partition's
placed LEF.

Power grid
==========

The first grid had M5 and M6 straps and an M8 and M9 mesh joined by vias
from M6 to M8. The grid builder found the top's own regions cut off from
the mesh and stopped::

   [ERROR PDN-0179] Unable to repair all channels.

Straps of M7 at a pitch of 10.8 um were added to the top grid, with M6 to M7
and M7 to M8 vias, and the rows now keep 0.54 um from every macro, since
rails on a macro's edge lay on its obstruction (PDN-9522).

Scan ports
==========

The first placement missed by 171.5 ps (TNS -843.5 ps), all on paths from
the partitions' chain ends to ``scan_out`` and from ``scan_in`` across the
die::

   scan_out[10] (output)                 611.00  782.50 -171.50 (VIOLATED)
   u_part3/scan_in[3] (fpin_part)        938.05 1003.72  -65.67 (VIOLATED)

With ``scan_en`` low these ports carry no data, so the functional
constraints of both levels now make their setup false and keep their hold.
Shift mode times them at 10 ns. The layout flow leaves ``scan_en`` free and
makes only its setup false.

The results are listed in the following table (slow corner, functional
mode, ideal clocks, after placement timing repair).

=======================  ===========  ===========  ===========
Figure                   576 um, 1st  576 um       600 um
=======================  ===========  ===========  ===========
setup WNS clk_core       -171.5 ps    +205.0 ps    +207.8 ps
setup WNS clk_axi        +239.7 ps    +427.2 ps    +389.7 ps
hold WNS (fast)          +5.7 ps      +8.2 ps      +7.5 ps
own utilization (check)                            38.9%
die utilization (check)                            56.2%
=======================  ===========  ===========  ===========

The worst path at 600 um runs from ``els_desc_ready`` to
``u_desc_fifo.stored[3]`` through 10 cells. The partitions are timed by
views of a placed partition with an ideal clock, so the paths through them
are estimates.
