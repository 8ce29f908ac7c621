..
   ---------------------------------------------------------------------------
   13_top_mutants.rst  Bench phases added for the mutants of both levels
   ---------------------------------------------------------------------------

==========================================
Mutants of both levels: 29 of 30 at each
==========================================

The last whole sign-off of the top passed its mutants with five survivors,
and the partition's with four. Both were run again on the unchanged bench
with ``--only lock,design,bench,coverage,mutants`` (the partition without
coverage), which drew the same mutants. The lines of the survivors in the
top's ``mutants.csv`` and then the partition's follow::

   13,all,survived,,"rtl/fpin_round_robin.sv:31: u_part3.u_notify.g_bit_round_robin[15].u_bit_round_robin.masked_prefix[3] inverted (Yosys's $or, pin Y, bit 3 of 8)"
   19,all,survived,,"rtl/fpin_hist_lane.sv:34: 'assign lane_enable = (|request)' stuck at 1 in 'assign lane_enable = (|request)', in the logic of u_part2.u_lane0.lane_enable"
   98,control,survived,,"rtl/fpin_hist_bank.sv:77: bit 0 of a constant inverted in 'if (reset) begin', in the logic of u_part3.u_lane1.u_bank.write_store"
   99,control,survived,,"rtl/fpin_event_queues.sv:90: 'frame_full[port] | clear_busy' stuck at 0 in 'frame_valid[port] & (frame_full[port] | clear_busy)', in the logic of u_part2.u_event_queues.drop"
   107,control,survived,,"rtl/fpin_lookup.sv:249: 'grant_software && !table_pacing' stuck at 1 in 'grant_software && !table_pacing && table_write', in the logic of u_lookup.u_record_wdata_gate.enable"

   4,all,survived,,"rtl/fpin_link_counters.sv:37: u_link_counters.g_port[4].g_flag[0].counter[10] stuck at 1 in '~&counter', in the logic of u_link_counters.g_port[4].g_flag[0].u_gate.enable (Yosys's $reduce_and, pin A, bit 10 of 16)"
   9,all,survived,,"rtl/fpin_round_robin.sv:45: bit 1 of the value after 'above_last <= '1;' stuck at 1, in the logic of u_notify.g_bit_round_robin[1].u_bit_round_robin.above_last (Yosys's $mux, pin Y, bit 1 of 8)"
   18,all,survived,,rtl/fpin_notify.sv:95: u_notify.g_bit_round_robin[11].u_bit_round_robin.advance stuck at 1
   28,all,survived,,"rtl/fpin_round_robin.sv:45: bit 1 of a constant inverted in 'above_last <= '1;', in the logic of u_lane3.u_arbiter.u_round_robin.above_last (Yosys's $mux, pin B, bit 1 of 16)"

The partition's mutants are simulated in all four copies of the top's bench,
so mutant 4 sits on local port 4 of every partition.

Counter saturation
==================

Mutant 4 stops a counter at 0xFBFF, so it shows only from the 64,512th
error of one port and type on. The notify run
now ends with every counter of every port running past 65,535 errors, one
error of every type on every port in each cycle, while its notification
waits. Four notifications of each partition first fill its buffer in the top
with ``CTRL.NTF_ENABLE`` at 0, so no partition holds a credit. One type's
``LE_THRESH`` is 65,535, met only at saturation, one lies between 200 and
2,000 and the rest at random. ``LE_COUNT`` and the pending bits of one port
per partition are read just below and at both thresholds, and 64 to 127
errors past saturation. With ``NTF_ENABLE`` back at 1 every port sends six
notifications, and the descriptor of each must carry 65,535. The counters
then read 0. Mutant 4 failed at the read of partition 0's filler port, which
was port 4, and in the descriptors of local port 4 of every partition::

   BENCH FAIL at core cycle 92438: saturated: port 4 LE_COUNT01 at d280 reads fffffbff, expected ffffffff
   BENCH FAIL at core cycle 101758: port 20 type 0: 1 descriptors with counts adding up to 64511,
       expected one of 65535

A port delivers one event per cycle, so the phase cannot be shorter than the
65,535 cycles of its stream. It took 78,540 cycles in all, some 10 s of the
notify run's 13.7 s in Verilator.

Wait bounds
===========

Section 5.2 of the interface specification now bounds a sample's wait under
load. A sample needs at most ``EVENT_QUEUE_DEPTH`` turns of its queue, and
before each turn the lane serves each of its other queues at most once, so
it is written by edge ``D*Q + 3``: 19 cycles on the frame transit lanes and
35 on the other two. The workload run ends with a phase in which every port
offers one sample per cycle, each kind in turn, so every queue of every lane
stays full. The bin of each sample counts its offers, so each write in the
register file models' log names its sample, and its wait is measured from
the capture edge at the port. All 64 ports waited 19 and 35 cycles at most,
the bound itself.

Section 5.5 now bounds the notification scan. While a bit is set, at most
``n*P - 1`` other notifications of its partition leave before it, 95 with six
link error bits set on 16 ports. In the notify run every port gets one
registered device, and every port reports errors of every type in every
cycle at a threshold of 1 for 4,680 cycles, some 150 notifications of each
partition. The descriptors give the order in which each partition sent, and
no bit waited for more than 95 others, against the bench's 97, which allows
for two notifications in the cycles before a bit is set again. Mutants 9 and
18 starve bits of one port, and 13 upsets the scan of port 63::

   part 9:  scan: port 17 type 4 sent after 113 others of its partition, bound 97
   part 18: scan: port 27 type 2 sent after 107 others of its partition, bound 97
   top 13:  scan: port 63 type 1 sent after 150 others of its partition, bound 97

Reset value of write_store
==========================

Held at 1 through the reset, ``write_store`` raises the bank's
``access_done`` in the first cycle after the partition's reset ends, and the
partition answers a request that was never made. The top's access unit takes
it as the answer to a partition access in flight, whichever partition that
went to. The reset_core run now reads ``PART_STATUS`` in each of 14 cycles
around the end of a core reset. The read must be refused (SLVERR, data 0) or
answered OKAY with ``CLEAR_BUSY`` set. Five were refused and nine answered.
Mutant 98 answered OKAY with 0 five cycles in::

   BENCH FAIL at core cycle 23980: PART_STATUS of partition 2 read 5 cycles into the end of a core reset
       answered 00 data 00000000, expected SLVERR and 0 or OKAY and 1

The same phase checks that the first sample on index 0 of each lane counts
once, the bin that the bank's write index holds after a reset. That check
cannot catch mutant 98, because the bank clear keeps every sample away from
the bank while the wrong value lasts.

Record write data
=================

The gate of mutant 107 loads the record write data only for a software
record write. With the mutant every write reaches that register, and the
table clear writes it into each record that it has still to clear. The core
reset check already wrote ``EVENT_PERIOD`` in the first cycle after the reset
but read only words 0 and 1, which come from the staging register. It now
reads word 3 as well, which failed first::

   BENCH FAIL at core cycle 8282: record word 3 after the core reset at 870c reads 009de187, expected 00000000

A new phase writes a top register, a partition register and staging words
until ``STATUS.CLEAR_BUSY`` falls, nine writes, and then reads every word of
the devices in rows 250 and 255, and word 3 and the pacing entry of eight
random devices. On the mutant it added 31 failures of its own, on record
words that the clear had filled with the written data.

Drops on every copy
===================

Mutant 99 stops the count of frame transit drops on one partition, and the
overflow run had overloaded each port with two of its three kinds and read
the drops of the bank clear on 16 ports. It now overloads every kind of every
port in three rounds and reads ``DROP_COUNT`` of all 64 ports after a bank
clear in which each port is offered every kind. The third round caught the
mutant::

   BENCH FAIL at core cycle 7842: port 39 dropped nothing of kind 0 under overload

The login order check of the scoreboard kept its last login over a core
reset, which failed the reset_core run with seed 5 before any of these
changes. The check now restarts at every core reset.

Figures
=======

The following table gives the figures of the runs before and after. Bench
times are the sums over the 12 runs on a shared machine with a load of 3 to
8. The sign-off's sum is taken from the run logs under its own four jobs,
the Verilator sum from the runs one after another, at the lowest of three
tries.

===============================  ===========  ===========
Figure                           Before       After
===============================  ===========  ===========
top, all modules (at least 85)   28 of 30     29 of 30
top, control (at least 70)       17 of 20     20 of 20
part, all modules (at least 85)  26 of 30     29 of 30
part, control (at least 70)      20 of 20     20 of 20
top line coverage                99.549 %     99.549 %
top branch coverage              99.424 %     99.424 %
full-load wait, lanes 0 and 1                 19 cycles
full-load wait, lanes 2 and 3                 35 cycles
notification scan wait                        95
notify run, Verilator            0.6 s        13.7 s
12 runs, Verilator               20.9 s       34.5 s
12 runs, sign-off of the top     31.5 s       38.3 s
12 runs, sign-off of partition   25.3 s       32.1 s
===============================  ===========  ===========

Survivors
=========

Two mutants survive, one at each level.

Top mutant 19 keeps the clock of lane 0 of partition 2 running when nothing
needs it. While the lane idles, its select index and the bank's write index,
pick, forward value and access data load new values instead of holding, but
each of them is used only together with a strobe that is loaded in the same
enabled cycle, and the register files neither read nor write. The mutant
therefore changes no output and only adds clock power. The proof did not
finish within its minute on the whole top, and the clock gates are left to
their own check.

Partition mutant 28 starts lane 3's first round after a reset with queue 1
masked, so if queue 1 and a higher queue both wait, the higher one is served
first. The first grant loads the pointer and the mutant has no effect after
it. Section 5.2 orders a round from the queue after the last one served, and
after a reset none has been served, so where the first round starts is left
free. Queue 1 then waits for each other queue at most once, as it may after
any grant, and the sample stays within the bound of section 5.2.

The notify run is the long one, and the 65,535 cycles of its stream set its
length. The sign-off of the top reported 45 s for the 12 runs under load
before the phases were trimmed, above the 40 s that keeps the gate-level and
mutant runs short, and 38.3 s after. Gate-level simulation was not run.
