..
   ---------------------------------------------------------------------------
   30_deep_outline.rst  Trial and closing of the deep outline at 1 GHz
   ---------------------------------------------------------------------------

===========================================================
Runs 100 to 110: the deep outline, trial and closing
===========================================================

The deep outline hardens release 1.5's synthesized netlists of both levels
in a 77.004 x 133.65 um partition under a 443.016 x 147.96 um top (design
specification, section 7.5). Every layout run below is ``make
OUTLINE=deep`` at 8 threads; the row outline's stages are not redone by
it, and ``make check-eco-base`` on the row layouts rebuilt beside it passed
on all 34 and 48 layers. Slacks of layout runs are the router's own
(placement: ideal clocks; final: its extraction) at 1 GHz, sign-off runs
give sign-off's.

Runs 100 to 107 were made in an earlier build of the same commits whose
logs were not kept; their figures are those that the runs printed. Runs
100, 102 and 106 were repeated in this record's build at 8 threads and gave
the same figures, to the cell.

Trial
=====

Both deep levels were placed at 1 GHz with scan flops, clock gates, OCV and
uncertainty in (runs 100 and 101), beside the row outline's release layouts
of the same netlists.

=======================================  ===================  ===================
Figure                                   Row partition        Deep partition
=======================================  ===================  ===================
core                                     9,835 um^2           9,841 um^2
utilization at the floorplan (check)                          67.6%
utilization at placement (check)         69.2%, spares 0.6%   69.3%, spares 0.6%
worst setup at placement, ideal clocks   +48.0 ps             +60.6 ps
worst class at placement                 congestion monitor   congestion monitor
global route overflow                    0                    18 (M6 17, M3 1)
cells without pin access at global       0                    0
route
=======================================  ===================  ===================

The deep partition's core is the row's plus 6 um^2, since the netlist
already fills the row core to 69.2% of the 60 +/- 10% band; it placed at
69.3%, inside the band. Its worst path at placement ends in the congestion
monitor, as in the row outline (a port's level register here, a port's
total there), and it is 12.6 ps better than the row's. In the deep
partition the queues, arbiters and counters fill a block 55 um tall under
the banks.

Global route left 18 gcell edges over their adjusted capacity, each by one
track and each with free tracks (``GRT-9010``). They stand at the macro
edges of the north row (x = 25 to 67 um, y = 99 to 119 um), 17 of them
horizontal on M6 over the macros, where M1 to M4 are blocked and M6 carries
the supply straps, and one vertical on M3 in the gap between the rows. The
nets there are the banks' address and data fan-outs and the register
file's buses to the north pins. The detailed router closed them with no
violation (run 102), so no floorplan change was made for them; the
partition's sign-off passed its routing and DRC checks. No cell lacked pin
access at global route at either level, and no macro pin was left
unconnected (sign-off's ``macros`` and ``grid`` checks).

Partition
=========

Routed to the end (run 102), the deep partition held +30.3 ps of setup at SS
and +7.4 ps of hold at FF on the router's extraction, against +27.1 ps and
+7.4 ps in the row outline, with 30,458 cells (row 29,953): 505 more, mostly
buffers on the longer wires from the arbiters to the north row. Sign-off of
that layout at 850 MHz passed (run 109: +218.3 ps, hold +7.5 ps, 19.31 mW
against the goal of 19.8 mW, 4,675.4 um^2). No lever of section 4 of the
plan was needed in the partition: placement, sizing, Vt and the clock trees
are those of the row outline.

Top
===

The first deep top (run 101) had its record pairs at the south and the
pacing pairs above them. It placed at +119.9 ps and global-routed the
corridor with an overflow of 3, but its first routed layout (run 103) held
14,797 cells against the goal of 14,500: 575 rebuffers on the record and
FIFO buses, which crossed the center to reach the FIFO under the ``els_``
pins, and 43 spare clusters against 29 in the row outline, as the top's own
logic spread over the taller center at a placement density of 0.45.

The following table gives the runs that followed, each with the cause that
it answered.

====  ==============================================  ===========  =======  ========
Run   Change                                          Setup SS     Hold FF  Cells
====  ==============================================  ===========  =======  ========
103   first arrangement, density 0.45                                       14,797
104   pacing pairs in the middle of the center                              14,786
105   record pairs above the pacing pairs, next to                          14,521
      the FIFO and the corridor; pacing pairs under
      the record pairs' outer ends
106   the same at placement density 0.55              +56.5 ps     +10.3    14,291
107   placement density 0.65 (not taken)                                    14,272
108   each pacing pair's pin channel in line with     +50.9 ps     +10.3    14,192
      its record pair's
====  ==============================================  ===========  =======  ========

The cell counts are sign-off's placed cells where a sign-off ran (runs 106
and 108), and the layout's own count otherwise. At 0.55 the top's logic
stays near the macros it serves; 0.65 gave no further gain and a denser
center, so 0.55 was taken.

Run 106's layout met every goal, but its picture and global route showed
why its center cost buffers. The pacing pairs stood under the outer ends of
the record pairs, so each pacing pair's pin channel was closed at the north
by a record macro, and each record pair's pin channel at the south by a
pacing macro. The pacing channels held no logic, and global route left 17
gcell edges over their adjusted capacity along the west record pair's pin
edge, where its channel's wires turned past the pacing macro
(x = 200 to 201 um, y = 33 to 60 um). In run 108 each pacing pair stands
under the middle of its record pair, with its pin channel in line with the
record pair's, so that the four macros of a lookup half face one channel
that opens to the corridor. Global route's overflow fell to 9, all with
free tracks and on the same pin edge, the router's count of cells to
14,157 (run 106: 14,254) and its buffers to 3,921 (4,380), with +50.9 ps of
setup at SS and +10.3 ps of hold at FF. The floorplan check passed with the
pacing pairs facing under the record pairs.

The top's worst path in both runs is ``els_desc_ready`` into the clock
gates of the descriptor FIFO's skid and output registers. The port's input
delay counts from the top's port registers' mean arrival (392 ps at SS in
run 106), while the gates take their clock early in the tree (247 ps), and
the hold repair at FF put a hold buffer of 52 to 78 ps on the port, so the
deep top keeps less margin there than the row top (+112.8 ps). The path
passes at 1 GHz and is left.

Runs
====

The following table gives the layout runs of this record.

====  ==============  =====================================  ==========  =========  ========
Run   Level           Change                                 Setup SS    Hold FF    Cells
====  ==============  =====================================  ==========  =========  ========
100   fpin_part_deep  placed at 1 GHz (trial)                +60.6 ps               
101   fpin_top_deep   placed at 1 GHz (trial), record pairs  +119.9 ps              
                      at the south
102   fpin_part_deep  routed at 1 GHz                        +30.3 ps    +7.4 ps    30,458
103   fpin_top_deep   routed, first arrangement                                     14,797
104   fpin_top_deep   pacing pairs in the middle                                    14,786
105   fpin_top_deep   record pairs above the pacing pairs                           14,521
106   fpin_top_deep   placement density 0.55                 +56.5 ps    +10.3 ps   14,291
107   fpin_top_deep   placement density 0.65, not taken                             14,272
108   fpin_top_deep   pacing channels in line with the       +50.9 ps    +10.3 ps   14,192
                      record channels
====  ==============  =====================================  ==========  =========  ========

Sign-off runs
=============

Each deep configuration was signed off once with ``--record`` on the
working build (run 109 in the earlier build, runs 110 to 112 in this
record's), so that the release run's ``record`` check has figures to
compare. Run 110 followed a whole run of the same layout that failed only
its ``record`` check, since ``runs/signoff.csv`` held no row for
``fpin_part_deep_1g`` yet.

====  ===================  ===========  ==========  =======  ===========  ========
Run   Configuration        Setup SS     Hold FF     Cells    Cell area    Power
====  ===================  ===========  ==========  =======  ===========  ========
109   fpin_part_deep       +218.3 ps    +7.5 ps     30,493   4,675.4      19.31 mW
110   fpin_part_deep_1g    +42.3 ps     +7.5 ps     30,493   4,675.4      20.83 mW
111   fpin_top_deep        +226.4 ps    +7.8 ps     14,192   2,431.5      88.35 mW
112   fpin_top_deep_1g     +50.4 ps     +7.8 ps     14,192   2,431.5      94.73 mW
====  ===================  ===========  ==========  =======  ===========  ========

Each gave SIGNOFF PASS, with its ``record`` check not applicable as the run
that writes the figures. The deep partition keeps 7.9 ps more setup than
the row partition at 1 GHz (+34.4 ps, run 97) and its static drop is
0.36% against 0.50%; the deep top keeps 69 ps less than the row top at
1 GHz (+119.2 ps, run 99) on the ``els_desc_ready`` path above, and its
drop is 0.90% against 0.62%, with 0.24 mW less power at 850 MHz.

Flow
====

A run of the view check on the working build was started at 4 threads,
which changed every stage's key and rebuilt the row outline and the deep
partition at 4 threads. It was stopped, and the build was made again at 8
threads, which gave the earlier layouts back. The deep top's tree stage,
whose key the stopped run had changed, then ran again and emptied its
stage folder, while the detailed route stage kept its old key and was
skipped, so that the final stage found no routed layout. The tree stage now
drops the keys of the later stages when it empties the folder (commit
``502c4be``). Runs 109 to 111 ran on the 8-thread layouts. Run 112 was
running while the deep partition's files were written at 4 threads and
again at 8; the top layout that it signed off was not rewritten, and the
release run repeats it from a clean build. The row outline's sign-off runs
of that build were not counted.
