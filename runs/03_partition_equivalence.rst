..
   ---------------------------------------------------------------------------
   03_partition_equivalence.rst  Placed partition against the RTL
   ---------------------------------------------------------------------------

=========================================
Run 03: equivalence of the placed fpin_part
=========================================

The placed netlist, with scan flops, stitched chains and repair buffers,
was checked against a reference of the RTL. ``scan_en`` is held low and
the scan outputs are taken off both designs.

The first job named no reset. After 13 minutes on 8 threads it ended with
no answer::

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the
   registers was found; name the reset, which may be rst_n=0

The job now applies ``rst_n`` low for 8 cycles, the specification's
minimum reset. The same netlist then passed in about three minutes, and so
did the netlist of the 108 um outline::

   Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants:
   scan_en=0; the run starts from a reset, 8 ticks of clk_core: rst_n=0

The reference holds x where a case has no default, so the job takes
``golden_x: dont_care``. The eight histogram macros are compared at their
pins.
