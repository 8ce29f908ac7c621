..
   ---------------------------------------------------------------------------
   26_eco1_severity.rst  ECO 1, severity codes in metal only
   ---------------------------------------------------------------------------

===============================================================
Runs 73 to 75: ECO 1, the severity codes in metal only
===============================================================

The congestion descriptor sent 0xF7 for a warning and 0xF8 for an alarm,
where FC-LS-5 defines 0xF1 and 0xF7. The fix is a patch of
``rtl/fpin_desc_build.sv`` in ``eco/severity/``, made in metal only on the
release 1.3 top, with patches of the model and the bench that check the new
codes (design specification, section 13).

Base
====

The working build was a copy of the release 1.3 clean-clone build. ``make``
in the new checkout redid the layout stages from the clock tree on at both
levels, since their content keys hold the checkout's absolute path. The
layer digests of the rebuilt layouts equal those of the release build on
every layer of both levels, 34 layers and 8,218,279 shapes in the partition
and 48 layers and 80,571,590 shapes at the top, so the flow repeats at 8
threads and the digests in ``eco/base/`` pin release 1.3::

   layout digest fpin_part: PASS, all 34 layers and 8218279 shapes as in eco/base/fpin_part.tsv
   layout digest fpin_top: PASS, all 48 layers and 80571590 shapes as in eco/base/fpin_top.tsv

Edits
=====

The synthesis of the patched copy differs from the base's in 2,316 of
4,069 register inputs by structure, since synthesis restructures logic far
from the change, and in 44 by function (``cone_compare.py``): the data
inputs of bits 88 to 91 of the descriptor FIFO's eleven entries. The same
comparison gives no difference between the base's synthesis and its routed
netlist, but for the 87 spare flop and clock gate inputs that only the
layout has. The edit script found four pin moves on seven nets. The edited
netlist equals the patched synthesis on every register input and differs
from the base's synthesis in exactly the 44.

Routing
=======

Two ways of routing the new branches were tried in the scratch layout.

=============================================  ===================  ===================
Figure                                         Touched nets routed  Branches alone
=============================================  ===================  ===================
statements of ``net3707`` / ``_03331_`` kept   6 of 49 / 17 of 78   all but the stubs
layers of those nets that lost wiring          M1 to M7             M1 to M3
new wire, vias                                 102 um, 86           4 um, 14
=============================================  ===================  ===================

In the first, every other net was held as special wiring and the touched
nets kept their wiring and all their pins. The router took up their whole
wiring and routed them again on M2 to M4, so their M5 to M7 segments would
have moved. That layout was not kept. In the second, each touched net kept
only its wiring, as special wires of its own, and the new pin with its
nearest kept pin, so only the branches were routed. The scratch router
reported 40 violations, all at pins that the scratch layout had taken off
those nets (minimum area and shorts of the held via landings on M1), which
the final layout does not have. The spliced layout has none::

   [INFO DRT-9903] check_drc: 0 violations.
   ECO database: 0 rule violations

The whole ECO stage, from the digest check to the GDS, took about 22 s.

Sign-off
========

Run 73 signed off everything but the function group on the first ECO
layout. Logic, timing, layout and decks passed, ``frozen`` passed with the
figures ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` at 0 and ``nets_rerouted`` at 7, and it failed only
``levels`` (no partition run on this build yet), ``record`` (no row yet) and
the bench goals (no bench run). The mask XOR against the base found
differences on M2, M3, M4, V1, V2 and V3 only::

   mask xor PASS: differences on allowed layers only, M2, V1, V2, M3, V3, M4

The function group of the patched copy then showed a mutant that release
1.3's bench had caught: bit 14 of port 27's credit-zero total inverted in
its adder. The patched congestion test had moved the random stimulus, and
port 27 got no total that showed the fault (one in the alarm band, one of
two samples whose errors cancel). The patched test now gives every port a
credit-zero sample in the first period and reads every total back, and the
mutant is caught (29 of 30, survivor 19 as in release 1.3).

The patched bench fails on the release 1.3 RTL and on a half fix and
passes on the ECO (``make test-eco-severity-bench``, 1 min 3 s on commit
``bf8b945``)::

   bench on the base RTL
   BENCH FAIL at core cycle 5078: descriptor at core cycle 5077: device 0 congestion severity F7h, expected F1h (level 1)
   BENCH FAIL at core cycle 7249: descriptor at core cycle 7248: device 0 congestion severity F8h, expected F7h (level 2)
   BENCH FAIL: 309 failures in test congestion
   bench on the half-fixed RTL
   BENCH FAIL at core cycle 5078: descriptor at core cycle 5077: device 0 congestion severity F7h, expected F1h (level 1)
   BENCH FAIL: 33 failures in test congestion
   bench on the fixed RTL
   NOTE at core cycle 18758: congestion descriptors checked at levels 0 to 3: 7, 9, 201, 65
   BENCH PASS
   ECO bench failed on the base and half-fixed RTL and passed on the fixed RTL, as it should

Run 74 signed off the partition on this build, and run 75 the ECO'd top with
``--record``.
