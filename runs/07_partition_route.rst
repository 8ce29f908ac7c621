..
   ---------------------------------------------------------------------------
   07_partition_route.rst  Clock tree, route and views of fpin_part
   ---------------------------------------------------------------------------

=======================================
Run 10: routed fpin_part and its views
=======================================

The partition with aligned macros (run 09) was placed again by the flow's
placement stages, at +54.3 ps setup, and then taken to GDS by the stages of
``flow/backend.mk``.

Clock tree
==========

The tree starts at the clock pin at the east end of the north edge, with
LVT buffers, clock leaves estimated as M5 wire, a skew bound of 30 ps and
a slew aim of 60 ps at the slow corner::

   [INFO CTS-0901]  Latency 204.1 - 218.9 ps, skew 14.8 ps, largest slew at a register 58.2 ps, wire 9774 um

It has 184 buffers. Each lane's macros see the edge within 10 ps of the
lane's registers (``4_cts_timing_macros.rpt``), for example lane 2 with
registers from 201.2 to 210.4 ps and both macros at 213 ps. The
constraints are read again once the tree stands, so that the port budgets
count from the registers' mean arrival, and setup and hold are repaired
with margins of 10 and 15 ps. Hold repair added 1,253 buffers, most of
them on scan paths from one flop's QN to the next flop's SI.

Route
=====

Global routing ended with no overflow after 5 rounds. The tightest spot is
in lane 3's bank channel, at 109% of what detailed routing can fill
there, and 0.4% of the die is above 100%. Detailed routing ended with no
violation. Filler cells, without decap cells, fill every row after it.

The figures at each stage are listed in the following table (functional
mode, the flow's own timing).

=====================  ==============  =============  ======  ========
Stage                  Setup WNS slow  Hold WNS fast  Cells   DRC
=====================  ==============  =============  ======  ========
placement (ideal)      +54.3 ps        +1.1 ps        30,900
tree and repair        +42.1 ps        +15.0 ps       32,078
global route           +44.4 ps        +15.1 ps       32,230
final, extracted       +52.0 ps        +13.2 ps       32,230  0
=====================  ==============  =============  ======  ========

TNS is zero at both corners and in both modes throughout.

Views
=====

The LEF and the three timing views are written from the routed database
with the extraction of the final report, one corner a session, from
``constraints/fpin_part_view.sdc``. The LEF is the same as the placed
partition's. The views give the partition's own tree as the clock pin's
latency, for example from 169 to 207 ps (earliest register) and 199 to
236 ps (latest) at the slow corner over the table's input slews, and a
clock pin of 2.4 fF in place of the placed view's 1,034 fF of all its
clock sinks.
