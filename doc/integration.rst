..
   ---------------------------------------------------------------------------
   integration.rst  Notes for the switch top owner
   ---------------------------------------------------------------------------

=================
Integration notes
=================

1 Deliverables
==============

The block is handed over as ``fpin_top`` with the views in the following
table. All are built by ``make handoff`` from a clean checkout into
``build/handoff/``.

==================  ===========================================================
View                Content
==================  ===========================================================
GDS                 ``fpin_top.gds``, partitions and macros merged
LEF                 ``fpin_top.lef``, abstract with pins and obstructions
Liberty             ``fpin_top_slow.lib``, ``fpin_top_typical.lib``,
                    ``fpin_top_fast.lib``, each written in a session with that
                    corner alone and without the ports' driving cell
Netlist             ``fpin_top.v`` and ``fpin_part.v``, with scan
SPEF                ``fpin_top.spef`` and ``fpin_part.spef``, one set of
                    extraction rules for every corner of the kit
SDC                 ``fpin_top_func.sdc`` and ``fpin_top_shift.sdc``
==================  ===========================================================

The Liberty views time paths through the partitions by the partitions' own
views and memories by their typical views with a 10% derate, so their figures
are estimates at the memories.

2 Memory release
================

The block uses only macros of the installed memory release. The histogram
banks, sized on the withdrawn 256x64 two-port macro, are now two
``fakeregfile_128x64`` each, split by depth. Latency, update rate and the
histogram register map are those of the 256x64 release. The new macro map is
given in the following table.

==============================================  =====  ====================
Instance                                        Macro  Content
==============================================  =====  ====================
``u_partP.u_laneL.u_bank.u_ram_a.u_macro``      A      rows 0 to 127, ports
                                                       0 to 7 of lane L
``u_partP.u_laneL.u_bank.u_ram_b.u_macro``      B      rows 128 to 255,
                                                       ports 8 to 15
``u_lookup.g_ram[M].u_rec_ram.u_macro``         rec    devices whose login
                                                       bits 1 to 0 equal M
``u_lookup.g_ram[M].u_pace_ram.u_macro``        pace   the same devices
==============================================  =====  ====================

The instance paths are those of the final netlists.

3 Clocks and resets
===================

``clk_axi`` must be divided from ``clk_core`` so that each of its rising edges
coincides with a rising edge of ``clk_core``. Paths between the two clocks are
timed as synchronous paths, and the block has no synchronizer between them.

The ELS transmit path must share ``rst_core_n``. A descriptor cut between its
beats by a core reset is dropped by the block, and the receiver must drop its
part too, or it would join a first beat to the next descriptor.

Each reset must be held low for at least its minimum length (interface
specification, section 2.2).

4 Floorplan and pins
====================

The block is a strip of 600 x 109.35 um. The link layer abuts the south
edge, with its port order from west to east, and the ELS transmit path the
north edge. AXI4-Lite and scan pins are on the west edge. Signals use M1 to M7.
M8 and M9 carry the power mesh, which the chip's grid joins from above.

5 Power
=======

The static IR-drop limit of 3% per rail is shared as 1% inside each partition
and 2% from the top's M9 feed points. The chip's grid must hold its own drop to
the block's M9 to the remainder of the chip's budget.
