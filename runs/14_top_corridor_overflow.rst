..
   ---------------------------------------------------------------------------
   14_top_corridor_overflow.rst  Corridor overflow at P1's north-east corner
   ---------------------------------------------------------------------------

============================================
Runs 24 to 27: corridor overflow of fpin_top
============================================

Cause
=====

Every global route of the top since run 15 ended with overflow at the
east edge of P1, which detailed routing then cleared. In the rebuild of
run 17 at commit 27f40e7 (run 24) the congestion report listed four gcell
edges, all horizontal::

   capacity:18 usage:19 congestion:1  bbox = (228.5700, 97.4700) - (229.1400, 98.0400)
   capacity:21 usage:22 congestion:1  bbox = (228.5700, 98.6100) - (229.1400, 99.1800)
   capacity:24 usage:25 congestion:1  bbox = (228.5700, 99.1800) - (229.1400, 99.7500)
   capacity:21 usage:22 congestion:1  bbox = (229.1400, 100.3200) - (229.7100, 100.8900)

P1's buses rise from its north pins (x 193 to 227 um) and turn east
towards the center, so the lowest corridor rows at P1's east edge carry
them together with P0's buses. The placement there held the notification
buffers of all four partitions: the corridor between P1's pins and the
center (x 193 to 237 um) was 27% full, 576 buffer flops sat within 30 um
of the corner, and the corridor elsewhere was under 8% full. The center,
where their reader stands, was 31% full. Their pins take the M2 tracks
that the turning buses need, and three of the four overflowing edges were
on M2.

Fix
===

The top's floorplan now puts a partial placement blockage, held to 20%
density, over the corridor from P1's first north pin to the center. The
bus registers and repeaters at P1's pins still fit in it, and the
notification buffers are placed in the center. A blockage over the
corridor at P2's pins as well (run 25) also cleared the overflow, but
left P1's corner the tightest area at 100% and added 1,900 cells. One
over the lowest 16 rows only (run 26) left the corner at 102%. Run 27
keeps the blockage at P1 alone.

The maps below are drawn by ``scripts/corridor_map.py`` from the global
route's DEF and congestion report. They show x 180 to 250 um and y 85 to
109.35 um, with the cells per 1.08 um bin in grey and overflowing gcells
in red. Run 24 is on the left, run 27 on the right.

.. image:: img/14_corridor_before.png
.. image:: img/14_corridor_after.png

Results
=======

The figures of the flow's global route stage are given in the following
table, at 8 threads.

==================================  ==========  ==========  ==========  ==========
Figure                              Run 24      Run 25      Run 26      Run 27
==================================  ==========  ==========  ==========  ==========
blockage                            none        P1 and P2   P1 rows     P1
overflow (tracks)                   4           0           0           0
tightest area                       P1 corner   P1 corner   P1 corner   center
                                    99%         100%        102%        south 99%
corridor x 200 to 237, cells        27.5%       7.7%        not read    7.1%
setup WNS slow (ps)                 126.4       111.3       68.7        113.6
hold WNS fast (ps)                  8.5         9.6         8.8         9.5
cells without taps and fill         16,392      18,276      15,893      17,019
==================================  ==========  ==========  ==========  ==========

Run 27 routed with no violation, and its final stage reads +127.9 ps of
setup at the slow corner and +8.1 ps of hold at the fast corner (run 17:
+126.7 and +8.8). Its 627 more cells are 394 hold buffers and 211 repair
buffers, which the changed placement of the buffers' paths asked for. The
cause of the extra hold buffers was not traced further.
