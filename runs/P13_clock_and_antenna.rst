P13: SRAM clocks, clock gates, antennas and a feed through the column
=====================================================================

P13 collects the experiments on R3's databases (clean checkout of commit
6dc2907, the frozen RTL) that decided the flow changes of commits b749f72
and 743018a, and two that were not taken. Each ran one stage of the flow, with
the landed scripts unless said, on four or six threads beside runs R4 and R5.

Antenna round
-------------

The groute stage's antenna round on R3's tree had not finished its reroute
after 40 minutes (run record R3). repair_antennas has an -allow_congestion
option; without it the incremental reroute of the changed nets tries to clear
the column's overflow. With it, the same groute stage on R3's clock-tree
database ran to its end in 14 minutes on four threads: global route 6,688
overflow, repair_design 75 buffers, then 995 violations, 217 jumpers on
208 nets, 791 violations left and 1,008 diodes, the round itself in about
3 minutes. Commit b749f72 adds the option.

SRAM clock pins
---------------

On R3's routed estimate, hold at the SRAM inputs failed by up to 0.95 ns at
the slow corner, and the SRAM clock pins read 4.43 to 5.99 ns, against 3.85 to
4.27 ns on the placement estimate of the same tree. The clock path to
u_databuf.u_bank1_slice0 shows why: the tree builder puts the SRAM clock pins
and the clock gates on one macro tree, and that tree's buffers stand on both
sides of the column (delaybuf_141 at x = 497 um drives delaybuf_142 at
x = 1,302 um, 0.45 pF and 1.01 ns, which drives back to x = 505 um), and one
buffer in the context macros' channel drives the clock pins of three macros
above it. On the routed estimate those wires turn round the column.

Commit 743018a takes the SRAM clock pins off the root net before the tree is
built and gives each one a buffer of its own beside the pin, fed from the
register-tree net that feeds the nearest leaf buffer (with room under the
fanout limit of eight). Run on R3's placement (six threads):

=====================================  ================  ================
R3 placement                           Macro tree (R3)   Own buffers
=====================================  ================  ================
SRAM clock, placement estimate, slow   3.85 to 4.27 ns   3.78 to 4.20 ns
SRAM clock, routed estimate, slow      4.43 to 5.99 ns   4.44 to 4.77 ns
Global-route overflow                  6,688             6,073
Hold to ctx_b A_DIN[26], routed, slow  -0.91 ns          +0.77 ns
Hold to bank1_slice0 A_DIN[10], slow   -0.92 ns          +0.21 ns
Setup after the tree, slow             -1.31 ns          -1.42 ns
=====================================  ================  ================

The nearest register leaves lie 80 to 420 um from the SRAM clock pins, since
the registers beside the pins hang on the data buffer's gated clocks. The full
groute stage on this tree is run R5.

Tried and not taken
-------------------

- ``clock_tree_synthesis -balance_levels`` on R3's placement: the same tree to
  within 0.02 ns (latency 1.44 to 4.32 ns, setup -1.81 ns before repair).
- Delay in front of early clock gates (a buffer chain before the gate's clock
  pin, sized from the gap between the gate's registers and the median
  register): the data buffer's slot gates reach their registers at 3.70 ns,
  near the median of 3.99 ns, so only 16 buffers went in and setup moved from
  -1.81 to -1.76 ns. The setup misses at the gates' GATE pins come from the
  gate sitting 1.6 ns ahead of its own registers (its tree has eight levels and
  1,537 um of average sink wire, because one gate clocks registers in all three
  pin channels), not from the tree's balance. A copy of each gate for each
  group of nearby registers would address it. A script for that (one copy of
  a gate for each 400 um square that holds eight or more of its registers:
  175 copies for 80 of 219 gates) was run on R5's placement ahead of the
  clock-tree stage: setup after the tree read -5.08 ns at the slow corner
  before repair (R5: -1.91 ns) and clk_mem -0.59 ns (R5: +0.94 ns), because
  the enables now reach the copies over long unbuffered wires that no repair
  had seen. It was stopped there and not landed; it needs a repair of the
  enable nets between the copies and the tree before it can be judged.
- Feed buffers at the channel mouths: every net with pins in a pin channel
  whose two L-shaped routes both cross a macro upright (2,602 nets) got a
  buffer at the mouth of each channel that it reaches, beside the strip. Global
  routing then overflowed by 71,583 (R3: 6,688), 18,176 of it horizontal in
  the channels and 19,911 horizontal over the macros, with 16% more
  wirelength: the global router had already turned most of those nets round
  the column, and the buffers pulled them all out through the channels. Only
  the few hundred nets that the router leaves over the macros (run record
  P10) would need it. The script was not landed.
