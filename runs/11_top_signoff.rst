..
   ---------------------------------------------------------------------------
   11_top_signoff.rst  Whole sign-off of the routed fpin_top
   ---------------------------------------------------------------------------

========================================
Runs 18, 20 and 23: sign-off of fpin_top
========================================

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

Run 20
======

On the layout with both causes mended, every layout, timing and IR check
passed. The run found what the unreadable netlist had hidden::

   FAIL  structure    5 of 6 items passed
           fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": axi_bresp[0], axi_rresp[0]
   FAIL  crossings    2 of 3 items passed
           fail unlisted/func: 16 crossings with no [[crossing]] entry: scan_in[15] (asynchronous) to u_part3.scan_in[3] (clk_core)
   FAIL  levels       0 of 1 items passed
           fail fpin_part: build/signoff/fpin_part/report.json says FAIL
   SIGNOFF FAIL fpin_top (not signed off): 26 passed; failed: structure, crossings, levels

The slave answers only OKAY and SLVERR, so bit 0 of both responses is
constant, and functional mode makes the scan inputs' setup false, so the
crossing search takes them as asynchronous. The configuration now names
both with their reasons.

Run 23
======

After the partition's run 22 passed, the top passed on the same layout::

   PASS  drc          3 of 3 items passed, 1217 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS fpin_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

========================  ===============  =========
Figure                    Run 23           Limit
========================  ===============  =========
setup slack, SS           +139.9 ps        0
hold slack, FF            +8.4 ps          0
clock latency             354 ps
clock skew                53.1 ps
clock slew                43.5 ps          60 ps
port skew                 32.3 ps
IR drop                   0.77% (5.4 mV)   2%
power                     124.5 mW
utilisation               77.6%
router violations         0                0
DRC markers counted       0                0
placed cells              16,394
cells of both levels      124,490
========================  ===============  =========
