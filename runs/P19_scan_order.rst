P19: Scan chains ordered by clock group
=======================================

Up to run E7, flow/scan.py stitched each clock domain's scan flops in one
serpentine by location (bands of 12 rows) and cut that order into seven core
chains and one memory chain. Neighbours on the die are often on different
branches of the clock tree (the data buffer's and the tracker's gated clocks,
and the root clock), whose latencies differ by up to about 1 ns. Sign-off in
shift mode found the hold misses of run R6 at scan inputs behind the data
buffer's gated clocks (503 endpoints at slow, -0.83 ns). On E7's global
placement, 11,989 of the 17,860 shift paths joined two different clock nets:

.. code-block:: text

   flops 17868 clock nets 221 shift paths 17860
   shift paths across clock nets 11989
   kinds {('sg13g2_slgcp_1', 'port'): 750, ('sg13g2_slgcp_1', 'sg13g2_slgcp_1'): 10490,
          ('port', 'sg13g2_slgcp_1'): 749}

The change
----------

flow/scan.py now groups each domain's flops by the net on their clock pin at
stitching time (a clock gate's output, or the root clock for ungated flops).
Each group is split again by pin channel and by square of GATE_CLONE_SPAN
(400 um), with squares of fewer than GATE_CLONE_MIN_SINKS flops joined to the
nearest larger one, which is how flow/gate_clones.py later shares a gate's
registers among its copies. The groups are visited in serpentine order of
their centres (bands of 400 um), and each group's flops in serpentine order by
location, entered at the end nearer the previous flop. The band height of a
group is the whole number of rows nearest sqrt(3A/n) for n flops over an area
A, which took the scan wire from 769 mm (12 rows) to 730 mm. The order is cut
into chains of equal length as before, and the rule against a chain ending on
a synchronizer's first stage is kept.

The root clock's 4,164 core flops span the whole core. As one group they
would be swept across the die in a single pass, and every chain would jump
between that pass and the gated groups. Cut into 400 um squares they are
stitched among the gated groups around them, at no cost in clock crossings,
because every square is on the same net. The gplace stamp now carries the
three GATE_CLONE settings, and the floorplan stamp flow/channels.py, which
scan.py imports.

Figures
-------

Both orders were applied to E7's 3_0_gplace.odb (global placement before
stitching). A shift path is the SCD pin of a flop and the flop whose Q feeds
it, and its length is the Manhattan distance between the two cell centres.
The figures after the gate copies come from flow/gate_clones.py run on each
stitched database with the flow's settings (400 um, 8, by channel).

===============================================  ============  ============
E7's global placement                            By location   By clock
                                                 (E7)          group (P19)
===============================================  ============  ============
Clock groups, core / memory                      1 / 1         359 / 28
Shift paths across clock nets, at stitching      11,989        377
of which gate to gate / gate to root / root to   10,490 / 750  329 / 24
gate                                             / 749         / 24
Shift paths across clock nets, after copies      12,031        393
Scan wire, at stitching                          347 mm        730 mm
Scan wire, after copies (legalized)              364 mm        736 mm
Chain lengths, core / memory                     7 x 2,323 /   7 x 2,323 /
                                                 1,607         1,607
===============================================  ============  ============

The gate copies add 16 crossings, where a channel or square of the copies
does not match a group of the stitching. The scan wire doubles because the
groups of one register file (the four rxdat slots of a port, the rows of a
FIFO) overlap on the die and each is swept on its own. That is about 3% of
the 13.3 m of E7's global route. ``make check-floorplan`` passes on the stitched
database:

.. code-block:: text

   macros 8, ports 2663, chains {'core': [2323, 2323, 2323, 2323, 2323, 2323, 2323], 'mem': [1607]}
   check_floorplan: all targets held

Placement and clock tree
------------------------

The stitched database went through the placement and clock-tree stages of
this branch (``make -o build/merced_hn/3_1_gplace.odb cts THREADS=4``, 42
minutes on four threads). For a baseline with the same flow, E7's own
3_1_gplace.odb (stitched by location) went through the same two stages in a
build folder of its own (column Base, 40 minutes). Shift-mode hold was then
read in a separate OpenROAD session with the flow's libraries at both
corners, constraints/shift.sdc with the clock tree marked as built, the corner
RC of the technology set-up and ``estimate_parasitics -placement``, on
4_0_tree.odb (the tree built, before its hold repair) and on 4_cts.odb. E7's
and T2's databases were read in the same way. E7 built its tree with stages
100 um apart and its gate copies without the channel rule, and T2 is E7's
placement with the tree at 300 um. Base and P19 differ only in the chain
order.

=======================================  =========  =========  =========  =========
Shift mode, placement estimates          E7         T2         Base       P19
=======================================  =========  =========  =========  =========
Chain order                              location   location   location   clock
                                                                          group
Tree spacing (um), copies by channel     100, no    300, no    300, yes   300, yes
Before hold repair, slow: WNS (ns)       -0.834     -0.726     -0.474     -0.520
Failing endpoints, slow                  6,553      5,278      1,514      2,520
at SCD / at D                            517 /      554 /      577 /      7 /
                                         5,783      4,633      653        2,461
Worst SCD slack, slow (ns)               -0.834     -0.726     -0.474     -0.219
Before hold repair, fast: WNS (ns)       -0.366     -0.314     -0.273     -0.275
Failing endpoints, fast                  7,811      6,568      4,976      4,783
at SCD / at D                            881 /      807 /      1,111 /    21 /
                                         6,571      5,585      3,587      4,677
Hold buffers of the tree stage           3,936      3,200      3,658      2,135
After the tree stage, slow: WNS (ns),    -0.176,    -0.139,    -0.078,    +0.069,
failing endpoints                        85         32         206        0
After the tree stage, fast: WNS (ns),    -0.034,    -0.037,    -0.023,    +0.023,
failing endpoints                        293        704        191        0
Setup after the tree, slow, func (ns)    -1.76      -1.81      -1.77      -1.73
Design area after the tree (um2)         2,554,237  2,523,836  2,531,926  2,506,991
=======================================  =========  =========  =========  =========

The scan inputs are where the order shows. Before the repair 577 of them fail
at slow in Base and 7 here, and the worst of them moves from -0.474 ns to
-0.219 ns. The tree stage then needs 1,523 fewer hold buffers than Base, and
no hold endpoint fails in shift mode at either corner after it (Base: 206 and
191, none of them at a scan input). Setup after placement was -0.39 ns at slow
(E7 -0.44 ns).

The D pins, whose checks the timer keeps with ``scan_en`` held high, went the
other way. Before the repair 2,461 of them fail at slow against Base's 653,
and the worst endpoint of P19 (-0.520 ns) is a D pin of a port 2 response
slot, whose clock pin is also the latest of the tree (4.45 ns). The repair
cleared them all, but we have not found why the order moved them, since the
stage keeps E7's global placement and only the scan nets differ.

Not run
-------

Global and detailed routing, extraction and sign-off were not run on this
order, so the R6 misses, which sign-off found on the routed layout, are not
shown to be gone. The scan shift simulation (scripts/scan_shift.py) was not
run. The chain structure is checked by check_floorplan only. The stitched
database was made from E7's 3_0_gplace.odb by the stage's own scan.py command,
not by a rebuild from the netlist, and ``make check-floorplan`` was run with
that file held (``-o``). The cause of the D-pin hold misses before the repair
was not found.
