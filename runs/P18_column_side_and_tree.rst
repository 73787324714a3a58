P18: the column against the east edge, a taller column, and the tree's spacing
==============================================================================

After P15 the column stayed as in E4, and E7 (the landed flow with the corner
capacitance) overflowed global routing by 2,697 after placement and 7,127
after the tree. P18 is the next round. Every run started from E7's
synthesized netlist (RTL of 801e459), ran on four threads and was judged by a
global route without repair (layer adjustments 0.65, 0.5 and 0.15, eight
congestion rounds) on the database of each stage. No run went to detailed
routing.

What we counted first
---------------------

The SRAM abstracts were read to see whether any upright track crosses a
macro. On the 256x48 macro the Metal4 obstructions are upright stripes 2.3 um
wide every 5.6 um, and the supply pins VDD!, VDDARRAY! and VSS! (2.8 um wide)
fill the gaps between them, leaving 0.26 um on either side, less than one
spacing. Metal2 and Metal3 are covered. So no signal track of Metal2 to Metal4
crosses a macro, as the floorplan assumes, and Metal5 is the only layer over
them.

In E7's clock-tree database 5,007 of the 7,101 overflow lie in gcells of zero
capacity over the macros. Of the rest, 2,042 are horizontal overflow at the
channel mouths (507 in one 100 um square at the east mouth of channel 2) and
the remainder vertical overflow in a band just above the column top on its
west side. The nets over the macros were, after the tree, 54 nets of
repair_design's wire buffers, 14 gated clock nets of the data buffer and the
register tree, 15 of its fanout buffers and a few logic nets. Some of the
wire-buffer nets have both pins west of the column (for example ``net1``, a
tracker response flag from y 1,769 to 1,024 um at x 380 um), and the router
sent them through a channel and across a macro because the direct way was full.

Candidates
----------

E (run E8), the column against the east edge (settings ``MACRO_COLUMN_SIDE = east``,
``MACRO_COLUMN_TOP = 0.62``, a context channel of 200 um, buffer channels of
166 um, the AXI pins on the east edge above the column and ``clk_mem`` just
west of it). The core west of the column is one region, so no net has to go
between a west and an east side. F was E with each channel held to its own
cells (``CHANNEL_DEPTH = 3``, run record P15, run E9). G (run E10) kept E7's column in the
middle and raised its top to 0.66 of the core, which gave four channels of
200 um instead of 147 um.

========================  ==========  ==========  ==========  ==========
Figure                    E7          E           F           G
========================  ==========  ==========  ==========  ==========
Overflow, global          106 (E4)    1,075
placement
Setup at placement, ns    -0.46       -0.64       -5.90 [1]   -0.83
Overflow, placement       2,697       12,148                  5,087
of it at zero capacity                9,153                   3,877
Setup after the tree, ns  -1.76       -1.73
Overflow, after the tree  7,127       18,989
Hold buffers of the tree  3,936       4,126
========================  ==========  ==========  ==========  ==========

[1] F was stopped in its second setup repair at that figure (TNS -1,622 ns),
because E had already failed; it was not routed.

E failed by its one mouth a channel. In the middle, each channel has two
mouths. Against the edge every net of a channel leaves by its west mouth, and
cells that serve a channel are placed on the straight line to it, which now
crosses the macros above it: after placement 220 nets had guides over the
macros (75 of them wire-buffer nets and 26 fanout-buffer nets of
repair_design, 20 ``txdat`` flit nets from the channels towards the ports),
almost all of them upright. G failed the same way: with taller channels more
logic is placed in them, and more nets leave them upright across a macro.
Neither floorplan is taken.

Flow changes that were taken
----------------------------

Clock-gate copies by pin channel. ``flow/gate_clones.py`` gave a gate with
registers spread over more than 400 um one copy for each 400 um square, and
squares do not follow the channels. With ``GATE_CLONE_BY_CHANNEL = 1`` the
registers in each channel get their own copy, however few, and the rest keep
the squares. On E7's placement 38 gated nets had registers in a channel and
elsewhere, against 17 with the rule, and each of those 17 has one or two
registers on a channel's edge. The data buffer's capture gates now have one
copy a channel (three) where they had four and six by squares.

Tree stages 300 um apart (run T2, on E7's placement, commit 76f1a4a with the new spacing). Between buffers 300 um
apart the wire adds about 4 ps at the layer RC, so the stages were spaced by
the buffers' delay, not the wire's. Against ``CTS_BUFFER_DISTANCE = 100``:

===================================  ==========  ==========
E7's placement                       100 um      300 um
===================================  ==========  ==========
Longest register-tree path, buffers  17          9
Latest clock pin at slow, ns         4.71        4.01
Hold buffers                         3,936       3,200
Setup after the tree, ns             -1.76       -1.81
Overflow after the tree              7,127       6,374
Inner tree buffers over 8 loads      4           110
===================================  ==========  ==========

The flow's fanout step gives every inner buffer over eight loads copies on
its input net, so after it no clock net has more than eight loads in either
run.

Both changes together on a new placement (run E11, commit 9cbf4af): setup
-0.44 ns at placement and -1.77 ns after the tree, overflow 2,368 and 6,039
(4,404 of them at zero capacity), 3,658 hold buffers and 56% of the core in
cells and macros after the tree. So overflow after the tree is 15% lower than
E7's, and the column still does not route.

Cells passing through a channel
-------------------------------

In E11's placement 192 cells in a channel had no pin neighbour in it or on its
macros, and 189 of them were repair_design's wire buffers (135 sg13g2_buf_8,
52 sg13g2_buf_4). repair_design puts them on the straight line between a
driver and its loads, and where that line crosses the column the legaliser
drops them into a channel, so both their nets leave the channel by a mouth or
cross a macro. The flow's ``legalize`` now moves such a cell, before each
legalisation, to the nearest place beside the column (outside the strips) or
above it, whichever is nearest to its pin neighbours in all
(``CHANNEL_PASS_CLEAR``). Clock-tree cells stay where the tree put them.

Run E12 applied it once to E11's placement database and legalised
(23 s), with no repair after it:

================================  ==========  ==========
E11's placement                   Before      E12
================================  ==========  ==========
Cells moved                                   217
Cells in a channel without a      192         10
neighbour in it
Setup WNS at slow, ns             -0.44       -0.46
Overflow                          2,368       705
of it at zero capacity            1,330       473
Wire length, um                   12,132,799  12,003,645
================================  ==========  ==========

Tree nets that leave a channel
------------------------------

After E11's tree, 114 clock nets had loads in a channel and outside it, or in
two channels: 74 under the data buffer's gates, 29 leaves of the register
tree. The clock-tree stage now shares out the sinks of each buffer that drives
sinks by channel and by the area outside, with at most eight in a share, and
gives each further share a copy of the buffer on the same input net, at the
centre of its share. Inner nets are split by position only, with the copies
beside the driver, so the branches above keep their balance. A copy adds a
load to the net above, and the passes repeat up the tree until no clock net
has more than eight loads.

Run E13 applied this and the pass-through rule to E11's clock-tree database,
with no repair after it:

================================  ==========  ==========
E11's clock tree                  Before      E13
================================  ==========  ==========
Tree buffer copies                            135 (119, 16, 0 in three passes)
Clock nets leaving a channel      114         54
Clock nets over 8 loads           0           0
Setup WNS at slow, ns             -1.77       -1.81
Setup TNS at slow, ns                         -482
Overflow                          6,039       2,671
of it at zero capacity            4,404       1,787
================================  ==========  ==========

The 54 nets left are inner nets of the trees, which are not shared out by
channel. A first version that shared out inner nets too placed copies deep in
the channels and took eight passes up to the root; setup fell to -3.23 ns
before repair, so it was dropped.

The landed flow with the reset trees and the chain order
--------------------------------------------------------

Run E14 is commit 2de367d, which adds the reset release trees (run record P17)
and the scan chains in clock-group order (P19) to R7's flow, from R7's
synthesized netlist to the clock tree on four threads, with a global route
without repair on each stage's database and the routed-estimate timing on the
tree's. Run E15 is E14 with the request ports on Metal3 and Metal5 over the top
half of the west edge (``PORT_PIN_SPAN = 0.5``, ``PIN_WEST_LAYERS = Metal3
Metal5``), to shorten the request arbiter's gather.

=====================================  ==========  ==========  ==========
Figure                                 R7          E14         E15
=====================================  ==========  ==========  ==========
Setup at placement, ns                 -0.44       -0.40       -0.36
Overflow, placement                    689         1,003       3,925
Wire length at placement, mm           11,879      12,339      12,765
Setup after the tree, ns               -1.96       -1.99
Hold buffers of the tree               3,942       2,216
Overflow, after the tree               2,798 [2]   3,674
Routed-estimate setup, ns              -7.65       -8.39
Routed-estimate hold at fast, ns       -0.97       -0.89
Routed-estimate removal at fast, ns    +0.04       -0.49
Routed-estimate recovery at slow, ns   -3.43       +2.14
=====================================  ==========  ==========  ==========

[2] In R7's routing stage, after its antenna diodes at the SRAMs, as are its
routed-estimate figures (before the stage's repair).

The reset trees and the chain order cost about 300 overflow after placement
and 900 after the tree, and 460 mm of wire. Run E18 placed E14 without the
reset trees (``RESET_TREE_FANOUT = 0``): overflow 1,049 and 12,294 mm of wire
after placement, so the chain order accounts for all of it (360 overflow and
410 mm, about the 380 mm more scan wire that run record P19 counts), and the
trees for none. E15 was stopped after placement:
with the ports in the top half the congestion there rose fourfold, so the
ports stay over the whole edge.

Upright capacity in the estimate
--------------------------------

E14's worst routed-estimate paths were short nets north of the column that the
global router had sent round long detours: a sg13g2_nand4_1 at (1,216, 1,992)
drove 0.27 pF, about 1,400 um of wire, to its one load 234 um below it, with a
4.8 ns edge, and two more such gates put 8.8 ns into one path. The router gave
Metal2 only 35% of its tracks (adjustment 0.65), so the estimate had few
upright tracks outside Metal4. The same global route on E14's tree with
Metal2 at 0.45 (run E16) and 0.30 (run E17):

==================================  ==========  ==========  ==========
Metal2 adjustment                   0.65 (E14)  0.45 (E16)  0.30 (E17)
==================================  ==========  ==========  ==========
Overflow                            3,712       481         210
Wire length, mm                     13,424      12,519      12,283
Routed-estimate setup at slow, ns   -8.39       -4.80       -5.18
Routed-estimate TNS, ns             -5,716      -4,154      -4,089
Hold at fast, ns                    -0.89       -0.27       -0.44
Removal at fast, ns                 -0.49       +0.24       +0.39
==================================  ==========  ==========  ==========

The flow now gives Metal2 0.45 in the routing and ECO stages. The detailed
router has more Metal2 wire to place, so its run time and markers must be
read on the next routed run.

Not run
-------

No candidate went to detailed routing, and E11's clock latency and port skew
were not measured by sign-off. F and G were not routed after the tree. E12
was judged on one placement database, without the repairs that follow each
legalisation in the flow, and not after the tree. E13 was judged on one
clock-tree database without the tree's repair. Neither went to detailed
routing.
