..
   ---------------------------------------------------------------------------
   01_partition_synthesis.rst  First synthesis of the partition
   ---------------------------------------------------------------------------

=====================================
Run 01: first synthesis of fpin_part
=====================================

The partition RTL was synthesized at the slow corner against
``constraints/fpin_part_func.sdc`` with the register keep policy, true
register polarity and DFFHQx4 barred. At ``EVENT_QUEUE_DEPTH`` 2 it gives
28,943 cells, 8 of them the histogram macros, in 6,145.5 um2. The plan is
25,000 cells and the ceiling 50,000.

The cells by type are listed in the following table.

=================================  ======  ==========
Type                               Cells   Area (um2)
=================================  ======  ==========
AND-OR and OR-AND complex gates    10,003     1,346.7
NAND, NOR, AND, OR                  6,645       601.7
inverters                           6,197       273.8
flip-flops (DFFHQNx1)               5,379     1,568.5
full adders and majority gates        353        69.8
clock gates (ICGx1)                   259        68.0
XOR and XNOR                           94        15.1
buffers and ties                        5         0.3
histogram macros                        8     2,201.5
=================================  ======  ==========

Synthesis meets the clock by its own estimate and takes RVT for 27,295
cells, LVT for 992 and SLVT for 648. Most inverters follow a flop's QN
output, since registers hold their true value.

The queue depth was swept on a copy of an earlier RTL in a scratch folder,
with all else unchanged, which gave these counts.

=====  ======  =========
Depth  Cells   Registers
=====  ======  =========
2      28,605      5,379
3      29,452      5,731
4      31,016      6,035
5      31,841      6,387
6      32,606      6,643
=====  ======  =========

Depth 2 comes nearest the plan, 14% over it. The registers of depth 4 were
1,824 in the event queues, 1,632 in the link error counters and 1,418 in the
congestion monitor, so the queues alone can't bring the partition to 25,000.
The outline was derived again from this count (run 02).
