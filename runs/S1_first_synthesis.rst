S1: first synthesis and the choice of TRACKER_DEPTH
===================================================

The first synthesis of the whole RTL (``make synth``: Yosys with
``read_slang``, flat, mapped at the slow corner with the delay-oriented ABC
script) gave far more cells than the plan's size table.

=================================  =============  =============  =============
Figure                             S1 (depth 32)  S2 (depth 32)  S2 (depth 24)
=================================  =============  =============  =============
cells                              83,183         76,739         66,044
buffers                            49             53             53
tie cells                          4,030          3,999          3,999
logic_cells (no buffers or ties)   79,104         72,687         61,992
flops                              16,902         17,535         not counted
cell area (um2)                    1,407,982      1,369,001      1,236,807
=================================  =============  =============  =============

S1 is the RTL as it stood at 21:15, S2 the RTL after the first round of
area work (counters in place of popcounts in the retry unit, address and
attributes moved to context macro A, fewer response selectors). The synthesis of commit 6088859 gives the same figures as S2. The planned
figure is about 31,000 logic cells with about 13,000 flops.

A hierarchical count of S1 (``synth -run :fine`` with the hierarchy kept)
showed where the cells are:

==============================  ================
Block                           Generic cells
==============================  ================
32 tracker entries              32 x 1,209
hn_retry                        11,761
hn_ctx                          5,161
hn_databuf                      4,665
hn_mem_issue                    3,438
hn_tracker (compare, select)    2,934
two 8-deep async FIFOs (W, R)   2 x 2,500
four rxdat input queues         4 x 1,366
==============================  ================

Each tracker entry costs about 1,100 cells, so the depth moves the count by
that much an entry. The rule is to set ``TRACKER_DEPTH`` within 24 to 48 to
come nearest 31,000, so it is now 24. At 24 the block is still twice the
planned size, and the remaining excess is in the structure of the tracker
entries (each decodes the shared event buses itself), in flops without a
reset (each costs a tie cell) and in the port queues. That is open work on
the RTL, listed in the README.
