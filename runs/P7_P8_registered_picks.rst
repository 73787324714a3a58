P7 to P9: registered picks and the wider repair
===============================================

After P6 the worst cones were decisions that were broadcast to many entries
or wide muxes, decoded and broadcast again in the same cycle. The RTL changes
register each such decision before its broadcast:

- tracker: the retirement choice, the txrsp response selectors, RetryAck and
  the immediate Comp, the snoop pick (a cycle ahead) and the snoop of a new
  entry (from a registered copy of its request), the stream check of each
  entry, the quota flags with the edge's own allocation counted;
- data buffer: the bank room from registers and row compares, one-hot takes,
  a write stage that loads only control fields, the 144 data bits picked in
  the write cycle by registered one-hot selects kept once for each 48-bit
  channel, per-byte read-out flags and a capture bank copy per channel;
- receive queues: one-hot read pointer, head fields in a register;
- memory issue and context: the ring push and the entry's field read
  registered, the CleanUnique address request a register, macro B written a
  cycle after the entry check.

The bench passes every run on each tree with the same figures (1000, 1000, 4
and 6). Pin-visible changes are those the interface leaves free: Comp,
DBIDResp, CompDBIDResp and RetryAck leave a cycle later, a request linked
behind another starts a cycle after that one retires, and AW and W can leave
up to two cycles later. The specification describes the changed stages.

The placement stage also changed twice (runs P6 and P7): setup repair on 50%
of the failing endpoints, and a second repair of every failing endpoint on the
legal placement, followed by a second legalisation.

==== ====================================  ===========  ========  ========  ========  ==============
Run  Tree                                  Logic cells  WNS (ns)  TNS (ns)  Failing   Flow
==== ====================================  ===========  ========  ========  ========  ==============
P6   3f89182 RTL                           63,557       -7.58     -9,070    3,888     5% repair
P7   first registered picks (2f6a727)      66,286       -2.93     -192                50% repair
P8   second round, tracker and buffer      67,959       -1.00     -17.8     40        50% + legal
P9   P8 and per-byte read-out (a9883cb)    68,086       -1.25     -17.0     40        50% + legal
==== ====================================  ===========  ========  ========  ========  ==============

Figures are after legal placement at the slow corner with 5% OCV, the
specification's uncertainty, scan flops, clock gates and ideal clocks. P7 ran
on one thread, P8 and P9 on four. The second repair took WNS from -1.38 to
-1.01 ns in P8 and from -1.85 to -1.28 ns in P9 before the last
legalisation. P9 is the RTL of commit a9883cb, which landed because its
mutant draw passes (26 of 30) and P8's does not (25 of 30). Its per-byte
read-out took the capture-bank path from -1.00 to -0.79 ns, and the worst
endpoint moved to the retirement index, which is within the 0.3 ns that WNS
moves between placements of nearly equal netlists. In P9 hold at the fast
corner is -0.06 ns on ``clk_core`` with ideal clocks, recovery +1.32 ns, the
crossings +5.30 ns and ``clk_mem`` +2.82 ns. The worst endpoints of P8 were::

    rn0_txdat_flit[168]                      -1.00  capture bank -> read-out mux -> parity check
    u_databuf.u_bank1_slice2.u_macro/A_DIN   -0.90  write data pick into the macro
    response_flit[82]                        -0.85  response selector
    pick_flit[39]                            -0.69  P1 flit mux across the ports
    retire_of[1]                             -0.67  retirement index to the retry unit

and those of P9::

    retire_of[2]                             -1.25  retirement index to the retry unit
    rn0_txdat_flit[168]                      -0.79  read-out error field
    response_flit[103]                       -0.72  response selector

The goal of -0.375 ns is not reached. The remaining cones are the
retirement index into the retry unit, the response selector, the P1 flit mux
across the four ports and the snoop's round-robin address.
