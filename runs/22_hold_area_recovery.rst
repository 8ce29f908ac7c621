..
   ---------------------------------------------------------------------------
   22_hold_area_recovery.rst  Area recovery at the hold repair
   ---------------------------------------------------------------------------

=================================================
Runs 47 to 57: area recovery at the hold repair
=================================================

Cause
=====

Release 1.1 placed 32,365 cells in the partition for 28,694 logic cells and
16,710 at the top for 8,815. ``make report-buffer-census`` sorts every cell
that the layout added by the stage that added it, the repair that named it
and the class of path that its loads are on. On the routed databases of the
1.1 release build it gives the following hold buffers.

=====================  ============  ============  ============  ============
Class of the loads     part 1.1      part 1.2      top 1.1       top 1.2
=====================  ============  ============  ============  ============
``ll_`` capture        1,012         341           \-            \-
partition ``ll_`` pin  \-            \-            1,796         0
scan hop (SI)          484           5             761           2
memory input           20            6             768           105
register to register   225           66            77            43
total                  1,741         418           3,402         150
area (um2)             149.0         38.4          281.1         11.7
=====================  ============  ============  ============  ============

The 1.2 columns are the build that runs 58 and 59 signed off. A buffer that
serves several classes counts under the class of most of its loads. A
memory's count takes every buffer of its chains, up to seven on one input.
The top's 105 memory-input buffers of 1.2 are those of the placement's
repair, which sees ideal clocks.

Four causes were read from the logs and the worst paths of each class.

- The ``ll_`` event path was repaired at both levels. At the top the
  partitions' ``ll_`` registers saw the clock 11.0 to 13.2 ps after the
  top's mean at FF, since the trees were balanced at SS, and every one of
  the 1,600 bits paid for it.
- The router's hold repair keeps slack in hand at endpoints that already
  meet its margin. The top's global-route repair passed its 5 ps margin at
  step 5 with 407 buffers and then added 876 more while the worst slack
  stood at +8.5 to +10.0 ps.
- The dont-use list bars every cell named ``*xp*``, and with them the
  library's hold buffers. At FF on a light load ``HB4xp67`` delays 34 to
  45 ps against 19 ps for a ``BUFx2``.
- The scan chains were stitched by location after placement, so most hops
  joined flops on different clock leaves.
- The top's memory clocks came 5 to 13 ps after the registers that launch
  into them at FF, against the macros' 50 ps of hold, while the memory
  inputs kept over 600 ps of setup at SS.

The worst path of each class, read at FF on sign-off's parasitics, shows
where the need comes from.

- ``ll_`` at the top (1.1): ``ll_ev_data[5]`` to ``u_part0`` arrives at
  208.8 ps, 12.1 ps after its launch reference at 196.7 ps, through the
  south port buffer alone. Partition 0's clock pin sees the edge at 115.5 ps
  and its view asks 80.2 ps of hold behind it, so the path meets hold by
  5.0 ps with no buffer of its own, while the other pins took 1,796.
- ``ll_`` across both levels (run 48): ``ll_ev_data[222]`` to partition 0's
  capture register launches at 214.4 ps and captures at 248.1 ps. Of the
  33.7 ps between them about 23 ps is the 5% derate each way on a latency
  of some 230 ps, which the partition's own timing, whose clock starts at
  its pin, counts only on its own 127 ps.
- Memory input at the top (run 47): the pacing memory's address is launched
  at 218.0 ps and arrives at 313.5 ps, while the memory's clock pin sees the
  edge at 270.3 ps and asks 50 ps of hold.
- Scan hop (1.1): hops between leaves, 3,118 of the partition's 5,375 and
  2,683 of the top's 3,995, each pay the skew between their leaves.

Fixes
=====

Hold repair. Every repair stage runs setup repair and then hold repair, and
only the hold repair may use ``HB1xp67`` to ``HB4xp67`` (``flow/hold_repair.tcl``).
It keeps nothing in hand past its margin (``HOLD_REPAIR_ARGS`` in
``tools/layout_stages.mk``). The partition's input port buffers are sized up
to hold buffers where that serves, so most ``ll_`` bits take no cell of
their own.

Margins from measurement. ``make report-hold-drift`` times each level's final
layout at FF under the wire model of each repair stage and under sign-off's
parasitics, and compares the same endpoints. On the 1.1 build and on run 47
the global route read 99% of the endpoints within 20 ps of the floor at most
6.1 to 9.4 ps higher than sign-off, and the router's extraction up to 1.8 ps
(partition) and 6.6 ps (top) higher. The top's figure is the partitions'
clock pins, which the router's extraction puts 4.7 to 6.7 ps earlier than
sign-off's. The margins became 11 ps for the tree and global-route repairs
of both levels, and 6 ps (partition) and 10 ps (top) for the post-route
repair, each the 3 ps floor plus the measured drift.

Clock balance at FF. The top's balance loop now works at FF with the
partition's fast view (``flow/fpin_top/post_cts.tcl``). Run 49 showed the
limit of that: one step more of the top's BUFx4 delay chain put the
partitions' registers 15 to 17 ps early at FF but 46 to 59 ps early at SS,
over the 58.8 ps port skew across both levels, and flat hold at SS failed by
10 ps on ``els_desc_ready``. The chain's delay grows 1.8 times from FF to SS
and the partitions' path 1.6 times, so no single step count holds both
corners together. The loop now stops where the estimate shows the
partitions up to 8 ps late, the offset between the tree stage's estimate and
sign-off at FF.

``ll_`` budget. The plan was to give the partition's ``ll_`` inputs the
minimum delay that the top puts in front of them, its south port buffer and
wire, at least 12.1 ps at FF. Flat timing judged the split. The ingress
registers also take the 5% derates on the top's part of their clock path,
about 10 ps at FF, which the partition's own timing does not see: with a
10 ps budget flat hold on the ``ll_`` paths was -2.9 ps, with 2 ps +2.5 ps.
The budget stays at 0, and the ``ll_`` path is now repaired once, in the
partition, mostly by sizing its port buffers.

Scan order. After the tree is built ``flow/scan_order.tcl`` orders each
chain along the tree, every flop of one leaf before the next leaf of the same
branch, with the stitch's ports and lengths. Hops within one leaf went from
2,257 to 5,011 of 5,375 in the partition and from 1,312 to 3,776 of 3,995 at
the top.

Memory taps. Each top memory's clock gate now takes the edge from the net
on the way up the register tree from its nearest leaf that puts its clock
pin nearest 40 ps before the mean of its launching registers at FF, two or
three levels up. On the release layouts ``make report-memory-clocks`` gave
memory clocks 29.6 to 47.4 ps before their launch at FF, input hold of 19.1
to 43.0 ps at FF, and at SS input setup of at least 582 ps and output setup
of at least 641 ps. The tree's worst clock-path slew stayed at 65.5 ps of
75 ps.

Runs
====

Runs 47 to 51, 54 and 56 were the working build, each judged by ``signoff
run --only slack`` at both levels unless the table says otherwise. Runs 52
and 56 repeated runs 51 and 54 with the margins of 1.1. The cells are the
layout's own count without taps and fill.

====  ==========================================  ========  ========  ============  ============
Run   Change                                      part      top       hold part     hold top
====  ==========================================  ========  ========  ============  ============
47    hold buffers, no padding, FF balance,       31,145    14,242    -3.2 (shift)  +2.7
      ``ll_`` budget 10 ps
48    margins from drift (11/6, 11/10)            31,170    14,394    +5.1          +7.0
49    scan order, ``ll_`` budget 2 ps             31,029    13,766    +6.7          +7.9
50    balance one step less                       31,029    13,902    +6.7          +4.8
51    ``ll_`` budget 0                            31,038    13,804    +7.3          +4.6
52    run 51 with the 1.1 margins (15/2, 5/2)     31,126    13,690    \-            \-
53    whole sign-off of run 51's partition        31,038              +7.3
54    memory taps at FF                                     13,460                  +7.0
55    whole sign-off of run 54's top                        13,460                  FAIL equiv
56    run 54 with the 1.1 margins                 31,126    13,454    \-            \-
57    scan_out path kept with logic, whole                  13,460                  +5.5
      sign-off of the top
58    whole sign-off of the partition again       31,038              +7.3
59    whole sign-off of the top again                       13,460                  +5.5
====  ==========================================  ========  ========  ============  ============

Run 47 failed in the partition on its shift mode, whose ``ll_`` inputs kept
a minimum delay of 0, and at the top on a pacing memory's address at +2.7
ps, which the global route had read at 10 ps. Run 48 failed flat timing at
FF by 2.9 ps on the ``ll_`` paths. Run 49 failed flat timing at SS and the
port skew across levels (59.2 ps). Run 50 left flat hold at FF at +2.5 ps,
under the 3 ps floor. Run 51 passed everything that was run: flat timing
+30.3 ps setup at SS, +5.9 ps hold at FF and +12.8 ps at SS, and the
partitions' ``ll_`` registers 0.8 to 3.3 ps before the top's mean at FF and
21.7 to 35.2 ps at SS.

Run 53 gave ``SIGNOFF PASS fpin_part: 28 passed``, with 31,042 placed cells,
4,589.4 um^2 of cell area and +7.3 ps of hold against its goals of 31,300,
4,630 um^2 and 3 ps, and its figures were recorded.

Run 55 failed sign-off's equivalence of the top::

   FAIL  equiv        5 of 6 items passed, 188 s
           fail registers: 1 of 4007 registers' next states differ from the synthesised netlist: u_core_access.access_wdata[27]

In the final netlist the inverter in front of ``access_wdata[27]`` took its
input from ``scan_out_buffer_19``, whose input the scan order had moved from
``handoff_wdata[27]``, the old end of chain 19, to the new one. A repair had
hung the inverter on that buffer, which the old chain end's output also fed.
The scan order now traces the path from each scan_out buffer to its port and
counts every load off that path as logic. A buffer with logic keeps it with
the old chain end under a new name, and the port gets a buffer of its own.
One chain end of the top carries such logic. A first version of the fix
took the repair buffers between a scan_out buffer and its port for logic
and left three such paths driving nothing, which the buffer census stopped
on (``its output reaches no load``).

Run 57 passed every check of the top but ``levels``::

   FAIL  levels       0 of 1 items passed, 0 s
           fail fpin_part: no run of its own has judged this GDS; see 'signoff help levels'

The scan order's fix had rebuilt the partition's stages from the tree on.
Its DEF came out the same as run 53's, but the GDS carries the time of its
writing, so run 53 no longer covered it, and the top's power of 10.93 mW
left the partitions out. Run 58 signed off the partition again with the same
figures, and run 59 the top.

Runs 52 and 56 measure what the margins alone moved. With the 1.1 margins
the partition had 88 cells more, and the top 114 fewer before the memory
taps and 6 fewer after them. At the top, run 52's own post-route extraction
read +2.0 ps of hold, which its drift of up to 5.9 ps to sign-off would take
under the floor. Against 1.1's 32,361 and 16,708 cells by the same count,
the causes removed 1,235 cells in the partition and the lower margin 88 more
(1,323 in all), and at the top the causes removed 3,254 and the higher
margins put 6 back (3,248 in all).

Drift of the same endpoints on the final layout
===============================================

``make report-hold-drift`` on the layouts of runs 53 and 57 with their
sign-off parasitics, for the endpoints within 20 ps of the floor at sign-off
(stage reading less sign-off, ps)::

   hold drift fpin_part, FF
   454 endpoints with sign-off hold slack up to 20.0 ps, worst 7.33 ps
   stage            ends  above     min  median     p99     max  margin
   clock_tree        454      0   -2.41    1.40   14.41   30.46   33.46
   global_route      454      0   -3.66    0.43    8.42   20.09   23.09
   post_route        454      0   -2.47    0.50    2.15    2.86    5.86
   hold drift fpin_top, FF
   902 endpoints with sign-off hold slack up to 20.0 ps, worst 6.24 ps
   stage            ends  above     min  median     p99     max  margin
   clock_tree        902      0   -6.93    6.03    8.78    8.79   11.79
   global_route      902      0   -3.67    1.45   17.40   21.88   24.88
   post_route        902      0   -3.07    6.22    6.80    6.81    9.81

The post-route margins (6 and 10 ps) cover the largest drift of their stage,
so that stage holds the floor. The global-route margin of 11 ps covers 99%
of the partition's endpoints but not the top's tail on the final layout, the
register paths near the memories, and the post-route repair took those with
2 cells at the top.

Not done
========

- The placement's repair sees ideal clocks and puts 105 hold buffers on the
  top's memory inputs, which the early memory taps would not need.
- The partition's clock tree was not made shallower. Its insertion delay of
  about 194 ps at SS sets the derate that the ``ll_`` capture registers pay
  across both levels.
