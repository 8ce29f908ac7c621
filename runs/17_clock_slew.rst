..
   ---------------------------------------------------------------------------
   17_clock_slew.rst  Clock-path slew limit of 75 ps on both levels
   ---------------------------------------------------------------------------

=======================================
Runs 31 and 32: clock-path slew limit
=======================================

Limit
=====

No constraint limited the slew on clock paths. The specification now
derives a limit of 75 ps (section 9.5): sign-off's 60 ps at the register
clock pins at the typical corner, carried to the slow corner by the
smallest slow-to-typical ratio seen at the routed register pins (1.30),
gives 78 ps, rounded down. Both modes of both levels set it with
``set_max_transition -clock_path 75 [all_clocks]``. The flow's placement
constraints leave it out, since the clocks are ideal there, and the clock
tree stage reads the constraints again so that the tree builder sees it.

Trees
=====

Measured by the new ``make check-clock-slew`` on the layouts of run 27, the
top's tree broke the limit at 156 pins at the slow corner. The worst were
the leaf buffers that drove two memory clock pins (25 fF each) and the far
end of the 332 um top net of the register tree::

   top        slow     147.5 ps at a leaf buffer beside two memories
   top        slow      97.7 ps at the far end of the top net

The memories join the tree only after it is built, so each now gets a
clock buffer of its own in ``flow/fpin_top/cts.tcl``. With the limit in its
constraints, the tree builder buffered the long top net itself. The
partition's tree met the limit before and after.

Results
=======

The figures of the flow's final stage and of ``make check-clock-slew`` at
8 threads are given in the following table, before (run 27, commit
60b0812) and after (run 31, commit 5238aae).

=================================  =========  =========  =========  =========
Figure                             Partition  Partition  Top        Top
                                   before     after      before     after
=================================  =========  =========  =========  =========
worst clock-tree slew, slow (ps)   59.3       54.7       147.5      62.5
worst clock-tree slew, fast (ps)   37.6       34.2       92.2       47.6
setup WNS, slow (ps)               52.0       71.5       127.9      207.5
hold WNS, fast (ps)                13.2       13.7       8.1        8.2
cells without taps and fill        32,230     32,347     17,019     17,288
=================================  =========  =========  =========  =========

The partition's global route ends with one track of overflow on M3 near
the bank row (x 93.5, y 70.7 um, 110% of what detailed routing can fill at
one gcell), as the layout of run 28 did before the change (109%). Detailed
routing clears it with no violation. Earlier rows of the runs table give 0
for the partition, and the cause was not traced further.

The "before" slews were read at 4 threads on a layout whose final DEF was
byte for byte that of the 8-thread build. The check's bad inputs (a 30 ps
limit, no limit, a virtual clock only and an empty parasitics file) each
fail it, as ``make test-check-clock-slew`` shows.

The check reads the flow's one extraction for all three corners, since
the kit has one set of extraction rules, and it reads about 1 ps above
sign-off's own clock slew figure. It would not see a clock mux that passes
no clock in a mode, which neither level has.
