..
   ---------------------------------------------------------------------------
   12_partition_mutants.rst  Bench runs added for the partition's mutants
   ---------------------------------------------------------------------------

==========================================
Partition mutants: from 25 to 26 of 30
==========================================

The partition's whole sign-off (run 19) failed only on mutants, with 25 of
30 caught in the draw over all modules and 18 of 20 in control logic::

   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   survivor 0 (all): rtl/fpin_part_regs.sv:162: u_regs.port_space stuck at 0 in
       'register_write & port_space', in the logic of u_event_queues.drop_clear
   survivor 104 (control): rtl/fpin_event_queue.sv:35: '~pop' stuck at 1, in the
       logic of u_event_queues.g_port[13].u_frame_queue.full

Survivor 0 stops the clear of local port 11's drop counter only, and the
overflow run cleared six random ports. Survivors 104 and 106 make a full
queue refuse a sample at the edge where one leaves, on one port each, and
the overflow run streamed one random port per lane. The overflow run now
clears the drop counter of all 64 ports, each seen nonzero first, and
streams every port and kind of one partition, four lanes at a time, against
an access to each lane. A copy of the RTL with the full flag that ignores a
leaving sample failed the new run at once.

The following table gives the figures before and after.

=========================  ===========  ===========
Draw                       Run 19       Run 22
=========================  ===========  ===========
all modules (at least 85)  25 of 30     26 of 30
control (at least 70)      18 of 20     20 of 20
overflow run, Verilator    1.2 s        2.3 s
=========================  ===========  ===========

Four survivors remain: a link counter's saturation gate, which shows only
after 64,512 errors on one port and type, two round-robin pointer bits,
which change only an order that the specification leaves free, and a lane
arbiter's reset pointer, likewise.
