..
   ---------------------------------------------------------------------------
   11_top_signoff.rst  Whole sign-off of the routed fpin_top
   ---------------------------------------------------------------------------

==================================
Run 18: first sign-off of fpin_top
==================================

``signoff run signoff/fpin_top.toml -j 8`` ran whole on the top of run 17,
from ``make signoff``. Function, timing and routing passed, and the layout
failed in two ways::

   gatesim: error  final/build error yosys exited with 1: final.v:39224: ERROR: Cannot add
       cell `\clk_axi_tree_delay_0' because a signal with the same name was already created
   drc: fail       gds/cells fail 1 cells differ between the GDS and the database:
       fpin_part is not drawn as in its library
   SIGNOFF FAIL  18 passed; failed drc, lvs, parasitics, levels; errors gatesim, equiv,
       rtl, structure, crossings, power, ir, record

Names
=====

The tree stage named each trunk and balance buffer's output net after the
buffer, which a netlist can't hold. Every check that reads the final
netlist stopped on it (gatesim, equiv, rtl, structure, crossings, power,
IR drop), and the extraction left those 23 nets without parasitics. The
nets now end in ``_out``.

Partition cells
===============

The GDS merge joins cells of the same name. The top's grid and the
partition's define vias under the same generated names, for example
``VIA56_4_2_66_58``, with M6 enclosures of 0.142 and 0.127 um, and the
merged via cells drew both. Inside the partition's cell four pieces of M6
of 0.104 x 0.015 um differed from the partition's own GDS, at y 56.12 um.
The partition's final stage now gives its 15 via cells names of their own
(``flow/gds_own_vias.py``), and the partition cell in the top's GDS is the
same as the partition's GDS on every layer.

Figures
=======

The run's figures of the top follow. The partition's check ``levels``
failed because no run of the partition had judged its current GDS.

========================  =============  =========
Figure                    Sign-off       Limit
========================  =============  =========
setup slack, SS           +139.9 ps      0
hold slack, FF            +8.4 ps        0
clock latency             351 ps
clock skew                53.1 ps
clock slew                43.5 ps        60 ps
port skew                 32.3 ps
utilisation               77.6%
router violations         0              0
DRC markers counted       0              0
placed cells              16,394
========================  =============  =========
