..
   ---------------------------------------------------------------------------
   16_port_skew_check.rst  Port skew check read no wire delay
   ---------------------------------------------------------------------------

=============================================
Run 30: port skew across the hierarchy
=============================================

After the corridor blockage of run 27, ``make check-skew`` failed at the
slow corner on P2 and P3::

   clock clk_core    3912 sinks  insertion mean  269.0  min  231.5  max  355.9 ps
   FAIL ports ll     clk_core  u_part2  at pin   80.3 + inside  124.3 =  204.6 ps,  64.4 from the mean  269.0 (at most 58.8)

The same partition clock pin read 167.6 ps late arrival in a session that
read the flow's SPEF of the same layout. ``scripts/port_skew.tcl``
extracted the routed layout but never read the result back, and the
router's timer sees an extraction only through SPEF, so every arrival in
the check had been computed without wire delay, in run 23's figures too
(57.2 of 58.8 ps). The script now writes the extraction to SPEF and reads
it. The figures before and after are given in the following table, for
the layout of run 27.

=========================================  ==============  ==============
Figure, slow corner                        Without wires   With wires
=========================================  ==============  ==============
top clk_core insertion mean (ps)           269.0           344.0
P0 and P1 ll registers from the mean (ps)  36.6            5.7, 5.9
P2 and P3 ll registers from the mean (ps)  64.4            4.0, 5.6
partition ll registers, own mean (ps)      124.3           183.4
=========================================  ==============  ==============

At the fast corner the four partitions' link registers now stand 11.2 to
12.7 ps from the top's mean, against the bar of 58.8 ps. The check's bad
inputs are unrouted, so its test target still takes the estimate branch
and fails as before.
