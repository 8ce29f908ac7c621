..
   ---------------------------------------------------------------------------
   09_top_tree.rst  Top clock trunk, memory taps and balance
   ---------------------------------------------------------------------------

=========================================
Runs 13 and 14: clock trees of fpin_top
=========================================

The top's tree stage (``flow/fpin_top/cts.tcl`` and ``post_cts.tcl``)
takes the four partition clock pins and the eight memory clock pins off
clk_core, lets the tree builder build the registers' trees of clk_core and
clk_axi, and then adds a trunk of its own. A root buffer at the clk_core
pin drives the register trees and both halves of the trunk along the
middle of the corridor, each half through a buffer halfway to a tap
between its two partitions, and a leaf buffer for each partition pin. The
partitions are timed by the routed partition's views, whose clock pin
carries the partition's own tree latency, 188 ps at the slow corner at the
pin's slew. Buffers ahead of the earlier side then balance the top's
registers against the partitions' registers, and clk_axi against the core
access registers that it hands its transactions to.

Run 13
======

The first balance loop stepped both ways. A step ahead of the trunk was a
BUFx4 driving both halves, which put the partitions 97 ps later at once,
and the registers' tree then followed them up::

   trees  step  6  partition registers  363.0 ps  top registers  371.5 ps  gap   -8.5 ps
   trees  step  7  partition registers  459.7 ps  top registers  362.7 ps  gap   97.1 ps
   trees  step 11  partition registers  459.7 ps  top registers  461.4 ps  gap   -1.6 ps

The memories hung on the nearest leaf net of the register tree came 40 to
85 ps after the registers, and hold repair stopped at its buffer cap::

   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 4084 buffers

The loop now closes within 12 ps, half of a BUFx4 step, stops when the gap
changes sign, and steps the trunk with a BUFx12f. The memories join the
net that feeds their nearest leaf buffer.

Run 14
======

With these changes the trees balanced in five steps::

   trunk halves  step 0  east later by   30.4 ps
   trunk halves  step 1  east later by    1.9 ps
   trees  step  0  partition registers  366.1 ps  top registers  228.0 ps  gap  138.1 ps
   trees  step  5  partition registers  364.9 ps  top registers  353.2 ps  gap   11.7 ps

The memories came within -35 and +51 ps of the registers' mean of 353 ps.
Hold repair needed 3,630 buffers at the tree and 1,788 more at global
route, most on the partitions' ``ll_`` inputs and on scan paths. The
partitions' registers see the edge 365 ps after the clk_core pin, so 5% of derate
on that latency asks about 40 ps of delay between an ``ll_`` port with no
minimum input delay and the partition's first flop.

A leaf buffer right above each partition pin stood among the pins of the
pin field. It now stands 1.5 um east of the partition, in the gap beside
the field's east end.
