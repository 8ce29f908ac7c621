..
   ---------------------------------------------------------------------------
   design_review.rst  Faults found in the plan and their answers
   ---------------------------------------------------------------------------

=============
Design review
=============

1 Method
========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each worked concrete cases through it and
reported only faults that a case shows. A second reading of the plan and the
requirements added cases 11 to 15, and a reading of the release 1.1 plan
(memory clock gating and stand-alone hand-off constraints) added cases 16 to
18, and a reading of the release 1.2 plan (area recovery at the hold repair)
with the logs and routed netlists of a 1.1 build added cases 19 to 23, and a
reading of the release 1.3 plan (spare cells and decap in the base layers)
with a 1.2 build added cases 24 to 28, and a reading of the release 1.4
plan (ECO 1, the congestion severity codes in metal only) with a rebuild of
1.3 added cases 29 to 33. A reading of the release 1.5 plan (the 1 GHz
grade) with the four limits files, the 1.4 repository, the locked testbench
and the sign-off command's source added cases 34 to 40. The plan and the
interface specification were corrected for every case below, and for cases
34 to 40 the 1 GHz limits as well. A reading of the release 1.6 plan (the
deep outline) with its four limits files, the 1.5 repository and the kit's
macro views added cases 41 to 45. A reading of the release 1.7 plan (ECO 2,
congestion escalation past pacing, in all layers on the deep top) with the
lookup's RTL, the interface specification, the release 1.4 ECO scripts and
the sign-off command's freeze check added cases 46 to 51.

2 Findings
==========

The following table gives each case, its severity, the fix and the test or
run that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With ``ntf_*`` registered at both ends of the corridor, the partition
       sees a ready one cycle late, and a two-entry skid buffer refuses a word
       already counted as sent. One or two notifications are lost per stall.
     - serious
     - Credit flow control with ``ntf_credit``, a four-entry buffer per
       partition at the top and four initial credits.
     - ``backpressure``: ``els_desc_ready`` low for 200 cycles or more while
       every port of every partition raises notifications. The scoreboard
       expects one descriptor or one suppressed count per registered device
       per notification.
   * - 2
     - One pending bit per class merges link integrity types. An event that
       flags three types at threshold minus one sends one notification.
     - serious
     - Eight pending bits per port, one for each link integrity type,
       congestion and peer congestion.
     - ``notify``: that event gives three notifications and three
       descriptors per registered device, also with ``els_desc_ready`` low.
   * - 3
     - An alarm followed one period later by a clear inside the pacing
       interval suppresses the clear, and the device keeps the alarm.
     - serious
     - A congestion clear is never suppressed. A paced alarm is raised again
       at the next period end.
     - ``pacing``: interval of three periods, alarm then clear one period
       later, the clear descriptor arrives.
   * - 4
     - Record and pacing memories are never initialized. Random registration
       bits and pacing times give wrong or suppressed descriptors, and an X
       decision in four-state simulation.
     - serious
     - Both tables are cleared after the core reset in 256 cycles, accesses
       wait, and ``CTRL.NTF_ENABLE`` resets to 0.
     - ``pacing``: core reset alone after a descriptor to device 700, then a
       notification gives a descriptor. ``make check-reset-rtl`` and
       ``check-reset-netlist``: four-state reset simulation with one record
       written and one notification.
   * - 5
     - Closed clock gates keep idle units out of the synchronous reset.
     - serious
     - Every gate enable is the OR of the functional enable, the domain's
       synchronized reset and ``scan_en``.
     - ``make check-reset-rtl`` and ``check-reset-netlist``: four-state reset
       simulation from all-X with no traffic during reset, every control
       output known and every counter and bin read back known and zero. It
       was seen to fail with a clock gate whose enable lacks the reset.
   * - 6
     - A transaction that outlives an AXI reset answers the next access, and
       every later access is answered one behind. After a core reset alone
       the AXI side waits forever.
     - serious
     - One-bit sequence tag per hand-off with mismatched responses
       discarded, readies low after an AXI reset until the core side is idle,
       SLVERR for a transaction outstanding when the core enters reset.
     - ``reset_sweep``: ``rst_axi_n`` at its minimum length in each cycle of
       a bin read that waits on the bank clear, then a register write and
       read back. The mirror case with ``rst_core_n``.
   * - 7
     - With pins at the middle of each partition's north edge, about 367
       wires cross the east half of P1 against about 300 tracks.
     - serious
     - Pins at each partition's east end, copies unflipped, one request bus
       shared by all partitions, a 12 um corridor.
     - Top global route: nets across each corridor cut, corridor overflow
       and usage per layer.
   * - 8
     - A descriptor cut between its beats by a core reset leaves a first beat
       that the receiver joins to the next descriptor.
     - minor
     - The ELS transmit path shares ``rst_core_n``, stated in the
       integration notes.
     - ``reset_core``: the receiver model flags a first beat after a first
       beat, with a core reset in each cycle of a descriptor.
   * - 9
     - The cell plan has no room for port buffers, corridor repeaters and
       macro hold buffers.
     - minor
     - Lines added to the cell plan, hold-buffer room in the bank channels,
       queue depth set from the first count.
     - First synthesis and placement of the partition, cells by type against
       the plan.
   * - 10
     - The region widths add to 576 um, not 585.
     - minor
     - Die about 576 x 109 um, each level's starting utilization stated.
       The outline was derived again from the first synthesis, giving
       600 x 109.35 um.
     - CI floorplan check on each level's placed utilization.
   * - 11
     - Cleared pacing state reads as a descriptor sent at time 0, so for the
       first interval after a core reset every descriptor is suppressed.
     - serious
     - Time 0 means never sent or expired and never suppresses. The time base
       skips 0 and the ageing sweep writes 0 to stale entries.
     - ``pacing``: records written, a long interval, processing enabled
       after reset, the first link failure gives a descriptor at once.
   * - 12
     - Register requests with valid and ready across a corridor registered at
       both ends can execute twice. A bin write then erases a sample counted
       between the two writes, and a second response is returned.
     - serious
     - ``csr_req_ready`` is removed. ``csr_req_valid`` is a one-cycle strobe
       that the partition captures and holds until served, and one request
       is outstanding in the whole block.
     - ``regmap``: bin writes under traffic on the same bin, the count
       afterwards is the written value plus later samples, and every AXI
       access gets exactly one response.
   * - 13
     - The top's power analysis lists only its own memories, so the top's
       mesh could be checked without the partitions' current.
     - serious
     - Each partition copy loads the top's grid with the power of its own
       sign-off run, and the levels' drops are added per rail. The check
       fails when a partition's power is missing or zero.
     - Top sign-off run (``ir``), which loads each partition copy with its
       own run's power, and ``make check-ir-sum``, which adds the levels'
       drops per rail and fails on a missing or zero partition power.
   * - 14
     - Two 128-bit beats cannot hold an FC-LS link integrity descriptor
       (320 bits before its port list, plus the destination ID) or a peer
       congestion descriptor (288 bits).
     - serious
     - Beats per descriptor follow from its fields and the destination ID:
       three for link integrity and peer congestion, two for congestion,
       with ``els_desc_last`` on the last. The output FIFO holds 12 beats.
     - ``notify`` and ``backpressure``: every descriptor checked byte for
       byte against the reference model, with its beat count.
   * - 15
     - Repeated link error thresholds merge into one pending bit while the
       ELS path is held, and the errors of the second crossing are recorded
       nowhere.
     - serious
     - A link error counter restarts only when its notification leaves the
       partition, counts on until then, and the notification carries the
       count.
     - ``notify``: 200 errors against a threshold of 100 with the ELS path
       held, the event counts of the descriptors add up to 200.
   * - 16
     - The ageing sweep reads one pacing row per time step in all four
       pacing memories, so their new clock gates open about eight times in
       the 8,192-cycle idle window after reset, and the gating check ends in
       ``GATING FAIL``.
     - serious
     - The pacing memories' gates go under the time base's running rule,
       with the sweep as its reason. The record and histogram memories'
       gates stay under the strict rule.
     - ``make check-clock-gating`` with the new rule (64 edges in each idle
       window against 72 allowed), and its failing case
       ``gating_record_ram_stuck_open.sv`` on a record memory's gate.
   * - 17
     - The hand-off SDC cannot match sign-off within 1 ps. The budgets'
       reference register is chosen per corner (three registers in 1.0, up
       to 1.7 ps apart), the hand-off SPEF is the router's extraction (-5% to
       +7% per net against sign-off's), and the hand-off holds no partition
       views.
     - serious
     - One reference resolved with all corners loaded and its spread given.
       The written SDC is compared with the ``constraints/`` SDC in one
       session on sign-off's database, parasitics and views at each corner
       and mode. Sign-off's parasitics are handed off.
     - ``make check-handoff-sdc``, run by ``make handoff-signoff`` and
       ``make checks``: one session per mode with the three corners loaded,
       every port's setup and hold slack within 1 ps, and its failing case
       ``handoff_sdc_port_delay.py`` (one output delay 5 ps longer).
   * - 18
     - The clean-clone ``make signoff`` of the 1.1 commit compares its
       figures with ``runs/signoff.csv`` of 1.0. Power moves by about a
       quarter against the 2% allowed, so both levels fail their record
       check.
     - serious
     - The figures are recorded first with ``--record``, the partition
       before the top, and committed. The clean-clone run follows on that
       commit.
     - The clean-clone ``make signoff`` of the release commit, whose
       ``record`` check compares both levels with the committed figures
       (runs 45 and 46: 21 of 21 items at each level).
   * - 19
     - The plan ranked scan hops as the first cause of the hold buffers.
       Traced to their loads, most serve the ``ll_`` event path: 1,012 of
       1,741 in the partition (ingress capture registers) and 1,796 of 3,402
       at the top (partition ``ll_`` pins). Removing every scan and memory
       hold buffer could not reach the goals.
     - serious
     - The ``ll_`` path is repaired once in the hierarchy, in the partition,
       with the partitions' registers at or before the top's mean at FF.
     - ``make report-buffer-census`` before and after (run record 22), and
       flat timing across both levels.
   * - 20
     - The top's trees were balanced at SS within 12 ps, while hold is
       judged at FF, where the partitions' ``ll_`` registers stood 11.0 to
       13.2 ps after the top's mean. Every ``ll_`` bit paid for it in hold
       buffers.
     - serious
     - The balance loop works at FF with the partition's fast view, and
       stops where the partitions' registers are at or just before the
       top's mean as sign-off reads it, within the port skew at SS.
     - ``make check-skew`` at FF and SS, and the top's worst hold paths
       before and after (run record 22).
   * - 21
     - Removing the padding that the hold repair keeps past its margin would
       take sign-off hold at the top from +4.8 ps to about zero, because the
       same endpoints read about 5 ps lower at sign-off than at global route
       (+10.0, +7.2 and +4.8 ps at global route, post-route and sign-off).
     - serious
     - Each stage's margin is the 3 ps floor plus the measured drift of the
       same endpoints from that stage to sign-off, the post-route margin
       raised above its drift first.
     - ``make report-hold-drift`` (run record 22), and the 3 ps hold floor
       in sign-off at both levels.
   * - 22
     - The goals could be met by spending hold margin alone, since a lower
       margin cuts buffers and the partition's 15 ps rested on a macro hold
       that its Liberty view already holds. The first area goal lay within
       the ``record`` check's 2%.
     - serious
     - A locked 3 ps hold floor at each level and in flat timing. Cells saved
       by margins are counted apart, and the area goals follow from the
       hold buffers' area.
     - The ``goals`` check of the release run, and run 52, which repeats the
       release layout with the 1.1 margins (88 cells more in the partition,
       114 fewer at the top).
   * - 23
     - The goals of the plan were not in the locked limits, so sign-off
       would not have judged them, and goals added by the project would fail
       the lock check.
     - serious
     - Goals on ``placed_cells``, ``cell_area_um2`` and ``hold_slack_ns``
       in both locked limits files, refreshed before any other change.
     - ``signoff lock`` after the refresh, and the ``goals`` check of the
       release run.
   * - 24
     - The kit's decap cells share the filler's LEF class (``CORE SPACER``),
       and the post-route repair removed every cell of that class and
       refilled with filler only, so no decap would reach the final layouts.
     - serious
     - The repair takes out and refills filler cells only, and stops if a
       decap cell has moved, changed or gone. Decap is counted on each
       level's final database.
     - ``make report-decap`` on the release layouts (run record 25), and the
       repair's own decap count in its report.
   * - 25
     - Spare flops with tied clock pins stop the placement stage's
       ``check_setup`` (unclocked registers), and fail CI's early sign-off and
       sign-off's ``constrained`` check.
     - serious
     - The clock pins of the spare flops and the spare clock gate join the
       clock of the registers around them at insertion, so the tree builder
       takes them as sinks.
     - The placement stage and ``signoff run --early`` with the spares in
       (run record 24), and the ``constrained`` and ``clocks`` checks of the
       release run.
   * - 26
     - The layout's repairs size, remove and rebuild cells placed by hand,
       and a report that only counts clusters would not see a lost or
       resized spare.
     - serious
     - Spare gates are dont_touch from their insertion, spare flops and
       clock gates from the end of the tree stage, and every spare is fixed.
       The spare report compares every instance, cell, place and orientation
       with the list that the insertion wrote.
     - ``make report-spares`` on the release layouts, and its bad inputs
       (``make test-check-spares``).
   * - 27
     - About ten clusters cannot bring every top register within 15 um,
       since 19 of them lie more than 30 um from each other, and keep-outs on
       the corridor and the bank channels leave registers 16 to 50 um from
       any allowed row.
     - serious
     - The clusters are counted from the registers' places, by the fewest
       centers that reach every register, and the corridor rows and the bank
       channels' rows beside the muxes are allowed.
     - The spare report's largest register-to-spare distance of each
       function at each level (run record 25).
   * - 28
     - The buffer census stops on spare buffers and inverters, whose outputs
       are open and whose names no kind holds.
     - serious
     - A spare kind on the ``spare_`` prefix, counted apart, with open
       outputs allowed for it alone.
     - ``make report-buffer-census`` on the release layouts, and its bad
       inputs for the spare kind (``make test-check-buffer-census``).
   * - 29
     - The correct fix moves four pins on nets that already run on M5 to M7.
       Destroying and routing those nets again removes their upper segments,
       so either the ``frozen`` check fails on M7 or M5 to M7 must be
       declared, which leaves six masks unguarded, and the router also moves
       neighbours and clock trunks whatever their wire type.
     - serious
     - Every net keeps its wiring. The touched nets lose only the stubs to
       the pins that left them, the new branches are routed in a scratch
       layout where every other net is held as special wiring, and only
       those branches are spliced in. ``nets_rerouted`` is held to the edit
       list's nets, and nothing above M4 and V3 may change.
     - The ``frozen`` check of layers M5 to M9 and V4 to V9 and the
       ``nets_rerouted`` goal in the release run, and ``make
       check-eco-masks`` on the release layouts (run record 26).
   * - 30
     - The ``[frozen]`` start and the mask comparison's base both come from
       the rebuild, so a rebuilt base that differs from the 1.3 masks by one
       moved cell or filler would pass every check, and the metal would be
       drawn for the wrong base. ``record`` allows 2%.
     - serious
     - Layer-by-layer geometry digests of the 1.3 layouts of both levels,
       taken from a build of commit ``c1fc274``, are committed, and the ECO
       stage checks the rebuilt base against them before it edits anything.
     - The digest check in the release run, and its bad inputs (``make
       test-check-eco-base``).
   * - 31
     - The scoreboard decodes the congestion level from the byte that the
       design sent and builds the expected descriptor from it, so a half fix
       that left level 1 at F7h would pass every per-descriptor check.
     - minor
     - The patched scoreboard compares the severity byte with the code of
       the level that the model computed, and the expected failures are
       shown on the 1.3 RTL and on a half-fix patch.
     - ``make test-eco-severity-bench`` at release 1.4's commit ``bf8b945``,
       run once and recorded (run record 26). The locked bench of release
       1.5 is the patched one, and its congestion runs check the codes on
       the base.
   * - 32
     - CI of the ECO ran only the lock, design and bench checks, while the
       top's CI also runs coverage and mutants.
     - minor
     - CI runs coverage and mutants on the patched copy as well.
     - The CI run (``make ci``).
   * - 33
     - The bad input of the mask comparison would have been a committed
       GDS, which the project does not commit.
     - minor
     - A committed script draws the bad layouts when the test runs.
     - ``make test-check-eco-masks``.
   * - 34
     - A pipeline stage added for 1 GHz fails the locked bench, which checks
       a sample-to-write latency of exactly four cycles and bounds each
       full-load wait at ``D*Q + 3`` cycles (19 and 35). One stage ahead of
       the read stage fails the latency and workload runs at both grades,
       which share the RTL.
     - serious
     - No stage is added. Speed comes from threshold voltage, sizing,
       placement and the clock trees.
     - The bench's latency and workload runs in CI and in each grade's
       sign-off.
   * - 35
     - The first 1 GHz power goals scaled the memories' fixed figures
       (9.6 mW a partition, 46.8 mW with the top's) with the clock, which
       left 15% and 22% of slack that bounds nothing.
     - serious
     - Only the rest is scaled, and the leakage of 35% SLVT is added:
       21.8 and 105.6 mW.
     - The ``power_mw`` goals of ``fpin_part_1g`` and ``fpin_top_1g``.
   * - 36
     - Counting the flat check's ``ll_`` budgets from the partitions' own
       registers makes their skew small by definition, while sign-off and
       the hand-off count from the top's own registers, about 60 ps later at
       SS. The chip owner would get 60 ps less than the flat check shows.
     - serious
     - One reference, the hand-off's reference register, for sign-off, the
       hand-off and the flat check. The trees bring the partitions' ``ll_``
       registers toward the top's mean, and the ELS hold margin goes.
     - The flat check's port skew across levels (at most 50 ps at 1 GHz)
       and hold at the ``ll_`` pins at FF.
   * - 37
     - The partition's area goals in the 850 MHz limits rise with the
       faster layout, while the plan said that the grade kept its limits.
     - minor
     - The plan names the raised goals.
     - The goals of the release run.
   * - 38
     - The plan gave a port skew bar of 50 ps at 1 GHz for both clocks,
       while 5% of ``clk_axi``'s 2 ns is 100 ps.
     - minor
     - The bar is stated per clock.
     - Sign-off's ``clocks`` check at both grades.
   * - 39
     - The plan's 650 ps for the bin loop disagreed with release 1.1's
       +36.5 ps of slack on the loop at SS, about 1,100 ps of path. Without
       a stage the loop must lose about 140 ps at 1 GHz.
     - minor
     - The plan gives the measured figure and the levers.
     - The trial's worst paths by class (run record 28).
   * - 40
     - A missed grade would still be promised by its hand-off SDC at
       1.000 ns, and a pending row never reaches the chip owner.
     - minor
     - The grade's hand-off gives the period that closed, and the
       integration notes say that the grade is not signed off.
     - Each grade's hand-off SDC comparison, and the integration notes.
   * - 41
     - The deep partition's core was smaller than the row's. The row core is
       105.894 x 92.88 = 9,835 um^2, and the placed 1 GHz netlist fills
       69.2% of it against the floorplan band of 60 +/- 10%. A 76 x 133.65 um
       partition has a 9,713 um^2 core, where the same netlist starts at
       70.1%, outside the band before any repeater of the taller block.
     - serious
     - The deep partition is 77.004 x 133.65 um (10,292 um^2), with a core
       of 9,841 um^2.
     - The deep partition's floorplan check at its placement (69.3%) and
       the ``die_area_um2`` goal.
   * - 42
     - Turned macro pairs lose pin access and supply. Every signal pin of
       the 128x64 register file is an M4 square on its west edge under an
       M3 obstruction over the whole macro. Turned by 90 degrees, the pin
       edge runs under the M5 straps, and the macro's M4 supply bars run
       parallel to them, so the M4 to M5 connection joins them only by
       chance.
     - serious
     - The pins keep facing east and west (A mirrored, B unturned), in two
       rows of two facing pairs at the north.
     - The floorplan check's macro orientation, pin access at global route,
       sign-off's ``macros`` and ``grid`` checks, and CI's unconnected
       supply check.
   * - 43
     - The floorplan check picked its targets by design name, which both
       outlines share. The deep partition's 119 north pins at eight tracks
       span 34 um against the row's east 35% bar (26.6 um at 77 um), and its
       second macro row stands 39 um below the north edge against the row's
       3.5 to 5.0 um band.
     - minor
     - The check takes its targets from the ``OUTLINE`` setting of the
       level's layout settings, with the deep outline's own bars for the
       north pins and the macro rows.
     - CI's floorplan check of the deep partition, and
       ``make test-check-floorplan`` with a bad input per outline.
   * - 44
     - A second south pin layer has no clean direction. Of M1 to M6 only M3
       and M4 carry no supply, and M4 runs along the south edge. The 432
       pins need 62.1 um of the 77 um edge at four M3 tracks and 77.6 um at
       five.
     - minor
     - South pins on M3 at four tracks only.
     - Pin access at global route at both levels, and the hand-off content
       check of pin layers.
   * - 45
     - CI took 16 min 30 s alone and 21 min 40 s beside other runs with
       four early checks. Four more early checks and a deep placement add
       about 5 minutes.
     - minor
     - The eight early checks run side by side, and the deep partition is
       floorplanned, not placed, in CI.
     - The CI time on a fresh clone.
   * - 46
     - The ECO's cell goals were looser than the locked placed-cell goal.
       The deep top has 14,192 placed cells against 14,500. A patch of 300
       cells that removes 70, with 80 repair and hold buffers, meets 400
       added and 200 removed and ends at 14,502. The send decision also
       selects all 128 time bits of the write data, so a patch that rebuilds
       the write data grows far past the estimate.
     - serious
     - A formula goal on the growth, ``cells_added - cells_removed`` at most
       300, the locked goal's margin. The patch re-drives the existing send
       nets (the join points of ``flow/eco_patch.py``).
     - The ``goals`` check and ``placed_cells`` of both ECO configurations
       (runs 139 and 140: 118 added, 35 removed, growth 83, 14,275 placed
       cells).
   * - 47
     - Untouched wiring was guarded only by a count. The router moves
       neighbours and clock trunks whatever their wire type, and
       ``clock_tree`` compares drivers and places, not wires. An edit list of
       120 nets with a goal of 240 passes when the route rips up 90
       neighbours, clock nets among them.
     - serious
     - Every untouched net is held as special wiring while the patch is
       routed, the layers above M4 are frozen, and an own check lists every
       rerouted net and fails outside the edit list, its repairs and the
       named neighbours, and on any clock net.
     - ``make check-eco-rerouted`` and its bad input
       (``make test-check-eco-rerouted``), ``frozen`` with its layers.
   * - 48
     - A needed register would fail the freeze. ``frozen.except`` could name
       only removed cells, so ``clock_tree`` would fail on an added sink.
     - minor
     - ``frozen.except`` also names any new register. The patch needs none.
     - ``frozen`` on both ECO configurations.
   * - 49
     - One pacing layout served two chips. Main keeps the row chip's layout,
       in which a count of 200 (0xC8) reads as severity 3 and count 8 under
       the new text, and severity 3, which software can write, was
       undefined.
     - minor
     - The interface specification (section 6.3) gives the layout and rule
       of each chip, and 3 counts as error.
     - ``+test=pacing`` of the patched bench (device C with a written
       severity 3), and the row bench on main.
   * - 50
     - New cells could take the filler sites beside the spare clusters, which
       the decap report needs and which are most of the top's free filler.
     - minor
     - The ECO's placement keeps the filler gap at each side of every spare
       cell out of reach, and the decap report of the ECO compares every
       cluster's free sites with the base's.
     - ``make checks-eco-escalation`` (decap and spare reports) and
       ``make test-check-eco-escalation-decap``.
   * - 51
     - An escalation restarts the device's interval. With an interval of
       2.5 periods, a warning at E0, an alarm at E1 and a link failure
       between E2.5 and E3, the old rule suppressed the alarm and sent the
       link failure. The new one sends the alarm and suppresses the link
       failure.
     - minor
     - Kept, since pacing limits the rate per device. The interface
       specification states the consequence.
     - ``+test=pacing`` of the patched bench, link integrity after an
       escalation (device B).
   * - 52
     - A congestion or peer notification granted at the period end edge
       carried that period's level or count, and the period's raise set its
       pending bit again one edge later, so every registered device got a
       second descriptor with the same state.
     - serious
     - A raise for the bit in flight is merged into that word, as the link
       error bits already were. No register is added.
     - ``+test=congestion_credit`` and ``+test=peer_credit`` of
       ``tests/fpin_part_ports_tb.sv``, credit swept from E-5 to E+1, and
       ``+test=congestion_credit`` of ``tests/fpin_top_ports_tb.sv``.
   * - 53
     - The partition took an event, and a register strobe, at the edge at
       which its ``rst_n`` pin first read high, one edge before its
       registered reset ended, so a sample was counted in ``DROP_COUNT``
       and a link error in ``LE_COUNT01``.
     - minor
     - Both captures are qualified by the registered reset.
     - ``+test=reset_edge`` of both port benches, events at edges 1 to 7.
   * - 54
     - The AXI slave tested the core reset one ``clk_axi`` edge after the
       handshake, so an access accepted in the last cycle of a core reset
       answered OKAY and took effect.
     - minor
     - The reset is tested at the read's handshake and at the write's last
       handshake, and again at the issue.
     - ``+test=axi_reset`` of ``tests/fpin_top_ports_tb.sv``, accesses at
       edges 0 to 5.
   * - 55
     - ``scan_en`` was held at 1 in shift and at 0 in functional mode, so no
       path from it was timed at any corner, and its buffer tree to about
       26,700 scan flops and clock gates had no bound.
     - minor
     - Shift mode leaves ``scan_en`` free, so its paths are timed against
       the tester's 3 ns at every corner, in each level's sign-off and flat
       across both.
     - ``slack`` in shift mode of every configuration, ``make check-flat``
       (``scan_en`` settling time), the hand-off check of the shift views'
       arcs.
   * - 56
     - The paths between ``clk_core`` and ``clk_axi`` were timed only with
       both pin edges together, and no document bounded how far apart the
       chip may bring them.
     - minor
     - The integration notes (section 3.1) require the pins within 50 ps.
       The layout and the hand-off SDC take the window as uncertainty
       between the clocks, and sign-off times both ends of it.
     - Modes ``func_axi_early`` and ``func_axi_late`` of the four top
       configurations, ``make check-flat`` (slack between the clocks at
       every corner).
   * - 57
     - The scan stitch's guard named only the core reset synchronizer, so a
       chain could end on the AXI reset synchronizer's first stage, whose D
       is the asynchronous ``rst_axi_n``.
     - minor
     - The guard takes the first stage of every synchronizer, and the chain
       check fails when a chain ends on a flop whose D is an asynchronous
       input.
     - ``make check-scan-top`` and its bad input ``scan_sync_last_top.v``
       (``make test-check-scan``).
