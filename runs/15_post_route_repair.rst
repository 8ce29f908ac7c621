..
   ---------------------------------------------------------------------------
   15_post_route_repair.rst  Post-route repair stage on both levels
   ---------------------------------------------------------------------------

=========================================
Runs 28 and 29: post-route repair stage
=========================================

Stage
=====

``flow/eco.tcl`` runs after detailed routing and filler insertion at both
levels. It extracts the routed layout with the kit's extraction rules,
reads the result at the slow and fast corners, and compares setup at the
slow corner and hold at the fast corner with the stage's margins of 0 and
2 ps. A layout that meets both is written unchanged. Otherwise the fillers
are taken out, setup and then hold are repaired, the new and changed cells
are placed, the nets of every new, resized, moved or removed cell lose
their wires and are routed again, fillers go back in, and the result is
extracted again. The final stage then reads the repaired database.

Closed layouts (run 28)
=======================

On the layouts of commit f9db844 neither level needed a repair::

   fpin_part  before   setup slow    52.0 ps      0 endpoints below 0   hold fast    13.2 ps      0 endpoints below 0
   fpin_part  no repair: setup and hold meet the margins of 0 and 2 ps
   fpin_top   before   setup slow   127.9 ps      0 endpoints below 0   hold fast     8.1 ps      0 endpoints below 0
   fpin_top   no repair: setup and hold meet the margins of 0 and 2 ps

The stage changed nothing at either level, and the final databases are
the routed ones.

Trial repair (run 29)
=====================

To see the repair path work, the partition's stage ran once in a scratch
build with a hold margin of 20 ps. It found 466 endpoints under the
margin, inserted 1,008 hold buffers, and routed 2,192 nets again. The
detailed route ended with no violation and no antenna violation. The
figures are given in the following table.

=====================  ===========  ===========
Figure                 Before       After
=====================  ===========  ===========
setup WNS slow (ps)    52.0         51.7
hold WNS fast (ps)     13.2         20.0
cells changed                       1,095
nets routed again                   2,192
DRC violations         0            0
=====================  ===========  ===========

The trial's layout was not signed off, and the stage's margins stay at 0
and 2 ps.
