..
   ---------------------------------------------------------------------------
   24_spares_decap.rst  Spare cells and decap in both levels
   ---------------------------------------------------------------------------

==================================================
Run 62: spare cells and decap in both levels
==================================================

Release 1.3 puts spare cell clusters and decap into the base layers of both
levels, and stops the placement step from repairing hold under ideal clocks.
The layouts were built at 8 threads in two build folders, one with the spares
alone and one with spares and decap, and the spare-only partition was run
through a whole sign-off (run 62). The faults met on the way and their fixes
follow.

Spare partition sign-off
========================

Run 62 took the partition with 33 spare clusters of two rows and no decap
through a whole sign-off. Every check but ``record`` passed, with no entry
for the spares in the configuration::

   PASS  structure    6 of 6 items passed, 34 s
   PASS  equiv        6 of 6 items passed, 112 s
   PASS  rtl          6 of 6 items passed, 309 s
   PASS  constrained  19 of 19 items passed, 512 s
   PASS  clocks       10 of 10 items passed, 513 s
   PASS  gatesim      24 of 24 items passed, 673 s
   FAIL  record       20 of 21 items passed, 0 s
           fail setup_slack_ns: 0.054547, recorded as 0.030446 (within 0.0235)

The ``record`` check compares with the 1.2 figures, which this release
re-records. Neither equivalence check left a point unproved (``points.txt``
empty). ``signoff run --early`` on the placed partition with the spares
passed ``placement``, ``exceptions``, ``constrained`` and ``sdc``, and the
placement stage's own ``check_setup`` found nothing unclocked, since every
spare clock pin is on the level's clock.

Faults and fixes
================

The top's tree stage stopped with ``scan order: no scan_out_buffer_19``. The
setup-only repair after placement had rebuilt that chain's scan_out buffer
as a string of new buffers (``rebuffer4816``, ``rebuffer4817``). The scan
order step now gives the stitch's name back to the buffer next to the
chain's last flop.

The first decap run left 0 to 3 free sites beside 8 of the partition's 33
clusters, under the four that the plan asks, because the legaliser packs
logic against the fixed spares. Four sites beside each cluster row are now
held by a hard blockage through placement and its repairs, and the decap
step takes the blockages away and keeps those gaps free. The fewest free
sites beside a cluster rose to 13 in the partition and 20 at the top.

The top's first spare step stopped with 10 registers beyond reach of every
allowed center, in the rows under the center memories, since the south band
was kept out along the whole die. It is now kept out only within 5 um of a
south pin. Later runs stopped with 8 and then 5 registers beyond reach, such
as one at (320.8, 55.7) um: global placement leaves some registers over the
memories and partitions, and a first projection to the block's edge put that
one in the 1.2 um gap between a pacing and a record memory, where no row
stands. The step now legalises once before it reads the registers' places.

``make report-spares`` then failed at the top with two-row clusters and a
13.4 um center reach, at eight functions::

   FAIL inverter: register u_ntf_merge.g_buffer[3].u_buffer.arrival_data[4]$_DFF_P_ is 15.93 um
        from the nearest inverter spare spare_c21_inverter0, beyond the 15 um reach

That register moved 1.1 um after the spares went in, and the inverter stood
1.6 um from its cluster's center at the end of a 3.6 um row. Clusters now
stand in three rows, which keeps every cell within about 1.1 um of the
center, and centers reach every register within 13 um. The largest
distances fell to 13.94 um (partition) and 14.93 um (top), both at a buffer,
on those layouts, and are 13.82 um and 14.67 um on the release layouts.

The CI floorplan check failed on the partition's placed utilization, 70.2%
of the core against its aim of 60% +/- 10, 69.5% without the spares in 1.2.
Its aims now hold the design's own cells (69.6%), and the spares' share is
printed beside them (0.6%). The scan check and the floorplan check list the
spare flops apart, since they join no chain by design.

Flat hold across both levels
============================

The first clean-clone ``make signoff`` of the release work (commit
``eb95472``, runs 66 and 67) gave SIGNOFF PASS at both levels, and every
own check passed but the flat timing, whose 3 ps hold floor now applies at
every corner::

   hold  worst -3.3 ps, total -3.3 ps, floor 3.0 ps        (func and shift, SS)
   Startpoint: els_desc_ready (input port clocked by clk_core)
   Endpoint: u_desc_fifo.read_select[0]$_DFFE_PP_

The flat run counts the port budgets from the mean clock arrival at the port
registers of both levels. The partitions' ``ll_`` capture registers lead the
top's own registers at SS and pull that mean to 337.8 ps, against the
top's own mean of 397.4 ps, so the ELS input's minimum delay of 0 starts
about 60 ps earlier there than in the top's own timing, which passed at
+9.7 ps and more. On the 1.2 layouts the flat check's worst hold at SS
was +5.9 ps, and with the router's parasitics this path was the worst at
+1.0 ps. The top's flow
constraints now give that input a minimum delay of -60 ps, so that the
repair covers both references, and the top's layout was built again. Its
sign-off (run 68) passed with the flat hold at SS at +27.4 ps (+9.6 ps at
FF). The hold buffers behind ``els_desc_ready`` lengthen its setup path into
the FIFO, and the top's setup slack at SS fell from +182.4 to +42.6 ps::

   u_desc_fifo.stored[3]$_DFF_P_/D (SDFHx3_ASAP7_75t_R) 1493.55 1455.05   38.49 (MET)   (router's timing)

Hold repair at placement
========================

The stock placement step repaired setup and hold together under ideal
clocks. Hold there is not the hold of the built tree, since the top's memory
taps and the partitions' pins are set after the tree. The step now repairs
setup only, and the stages after the tree repair hold. The buffer census
gives the hold buffers by stage:

=========================  ============  ============
Hold buffers               1.2           1.3
=========================  ============  ============
partition, placement       9             0
partition, all stages      418           442
top, placement             105           0
top, memory inputs         105           0
top, partition pins        0             0
top, all stages            150           52
=========================  ============  ============

The 105 placement buffers on the top's memory inputs are gone, and no later
stage needed one there. The partition's tree stage repairs the ``ll_`` input
paths as before (364 buffers).

The top's layout of runs 65 and 67 held 320 hold buffers, 272 of them on the
partitions' ``ll_`` pins, which the 1.2 layout did without. Its tree stage
had built the top's register tree 17 ps shallower at FF (132.3 ps before
the balance against 149.5 ps in 1.2), and the balance, which adds a delay
step of about 14 ps until the estimate shows the partitions at most 8 ps
late, stopped with them 4.0 ps after the top's mean (0.6 ps in 1.2)::

   trees  step  7  partition registers  237.4 ps  top registers  233.4 ps  gap    4.0 ps

On that estimate the ``ll_`` paths into the partitions' pins had 3.4 ps
less hold than in 1.2, the likely reason for those buffers; the paths were
not traced one by one. The release layout (run 68), built again for the
flat hold fix, ended its balance 1.7 ps the other way and needed none::

   trees  step  7  partition registers  235.0 ps  top registers  236.7 ps  gap   -1.7 ps

The balance step was not made finer in this release, so the top's hold
buffers on those pins can come back with a small change of its tree.

Figures
=======

====================================  ==========  ==========  ==========  ==========
Figure                                part 1.2    part 1.3    top 1.2     top 1.3
====================================  ==========  ==========  ==========  ==========
spare clusters, cells                 0           28, 364     0           29, 377
decap share of free row area          0           64.7%       0           77.5%
fewest free sites beside a cluster                13                      20
largest register-to-spare distance                13.82 um                14.67 um
====================================  ==========  ==========  ==========  ==========

The table's figures are those of the layouts of runs 64 and 68, which the
release run repeats. Sign-off's figures of the release layouts are in run
record 25.
