P1 and P2: first placements of the full design
==============================================

Both runs are ``make place``: floorplan, grid, one delay cell on every SRAM
input, global placement, scan stitching, ``repair_design`` and legal
placement. ``repair_timing`` has not run yet, so the setup figures are those
of long unbuffered paths and are pessimistic in absolute value. Timing is at
the slow corner (1.08 V, 125 C) with 5% OCV, the specification's uncertainty,
scan flops and clock gates, ideal clocks and estimated parasitics.

========================  =================  =================
Figure                    P1 (depth 32)      P2 (depth 24)
========================  =================  =================
logic cells               79,104             61,992
core (um)                 1,764 x 2,472      from area at 56%
utilization at placement  53%                53%
setup WNS, clk_core       -28.95 ns          -27.87 ns
setup TNS                 -79,347 ns         -68,699 ns
crossing bounds (max)     not separated      -20.74 ns
reset recovery            not separated      -2.33 ns
hold WNS slow / fast      -0.06 / -0.02 ns   -0.15 / -0.05 ns
scan chains               7 x 2,185 + 1,607  7 x 2,106 + 1,607
========================  =================  =================

Cause
-----

The worst paths all run through one cone. The heads of the beat sources
(``u_snoop.u_forward.read_pointer``, the AXI R FIFO read pointer, the P1
register ``pick_flit`` and the ports' write data queues) feed the choice of
the one buffer write of the cycle, and that choice fans out in the same cycle
into every tracker entry (``write_need``, ``data_wait``, ``beat_error``,
``in_valid``), all six buffer macros, the read scheduler and the ports'
credit counters. These paths are 25 to 35 logic levels deep against about 20
that fit in 7.5 ns at the slow corner, and they cross the whole core, which
is larger than planned because the block is twice its planned size. The
crossing bound of the AXI R FIFO fails because its rows are read straight
into that cone. The reset recovery misses come from the unbuffered reset
fanout, which the tree stage will buffer.

From the paths report of P2::

    u_tracker.g_entry[13].u_entry.write_need$_DFFE_PN0P_/D   6.94   34.81  -27.87 (VIOLATED)
    u_tracker.g_entry[6].u_entry.beat_error[1]$_DFFE_PN0P_/D  6.90   34.68  -27.79 (VIOLATED)

Fix that follows
----------------

Register the buffer write command before it reaches the entries and the
macros. The forward latency has one cycle to spare (5 against 6), so the
forwarded beat path can take the extra stage, and the entry updates from a
write beat can use the registered command. The AXI R FIFO output gets a
register stage in the core side before it joins the write choice. Together
with the area work on the tracker entries this is the next RTL change.
The one delay cell on each SRAM input leaves hold short by up to 0.15 ns
at the slow corner with ideal clocks, so the hold repair after the tree
covers the rest.

Not run
-------

No clock tree, routing or extraction has run on the full design. A trial
global route of P1 overflowed by 12,830 (mostly Metal4, left of and above
the macro column).
