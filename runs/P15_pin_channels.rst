P15: self-contained pin channels
================================

R6 and E4 overflowed global routing by 6,098 and 5,499, and routed setup fell
5 to 6.6 ns below the placement figure. P15 is the set of runs that decided
the floorplan of the closure work. Each is named by its clone, ran on four
threads, and stopped at global routing unless said.

Where the overflow comes from
-----------------------------

We routed E4's databases of each stage again with the same global router
settings and nothing else (layer adjustments 0.65, 0.5 and 0.15, eight
congestion rounds).

===========================================  ==========
E4 database                                  Overflow
===========================================  ==========
Global placement (before any repair)         106
Placement, after repairs and gate copies     2,129
Clock tree, after its hold repair            5,520
===========================================  ==========

So the netlist as the global placer leaves it routes. The overflow comes
with the cells that the later stages add. In the clock-tree database 72% of
the overflow (3,944) lies in gcells of zero capacity, which are the macros,
and 110 nets have global-route guides on Metal2 to Metal4 more than 20 um
inside a macro: repair_design's wire and fanout buffers (57), the trees'
leaf and branch nets (31, most of them the data buffer's gated clocks) and a
few logic nets. These are nets with pins on two sides of a macro. The
global router counts no upright capacity there, so each such net overflows
along the whole macro, and the detailed router later shorts it.

In E4's placement the channels held about 2,500 cells each, and 583 nets had
pins in two or more channels.

The fix
-------

We keep the column and make each channel self-contained (specification,
section Pin channels). flow/channel_groups.py walks the netlist from each
channel's macro pins, through nets of at most 16 loads and leaving the scan
pins out. A cell within three nets of one channel joins it unless another
channel reaches it within five. At a depth of four the slice's write queue and
bypass join too, and about 1,200 nets would leave each buffer channel, more
than its two mouths carry (878 to 902 usable horizontal tracks).

Three ways of holding the members in their channels failed first:

- The channels as exclusive fences in global placement. The placer diverged
  twice (``[ERROR GPL-0307] RePlAce divergence detected`` and
  ``[ERROR GPL-0305] RePlAce diverged during gradient descent calculation``),
  and its log gave each channel a negative utilization (-9.1% to -6.5%).
- Fences made only after global placement. The first legalisation then moved
  every shared cell out of the channels: average displacement 34 um, largest
  2,299 um, HPWL up by 33%, and 283 cells left outside the rows, because a
  region's edge lay inside a row (``DPL-0017``) and the context channel's
  region overlapped the cell-free strips.
- A rule that let every new cell join the channel that all its loads lie in.
  repair_design's wire-buffer chains towards a channel then joined it link by
  link and were pulled into it, leaving the long wire unbuffered: in C1 the
  legalisation after the first setup repair took WNS from -3.06 to -8.52 ns,
  on a path whose gate drove 0.28 pF with a 4.15 ns edge from the tracker to
  the context channel.

The walk's depth is set by the mouths. On B's placement the busier mouth of
a buffer channel carries 243 to 316 nets at a depth of three, 661 to 749 at
four and 550 to 656 at five, against 439 to 451 usable tracks a mouth.

What landed: before global placement the members are set in their channel
and held there (FIRM), and each channel is a hard placement blockage, so the
placer spreads every other cell outside the column. After global placement
the blockages go, and each channel becomes an exclusive region, cut to whole
rows and sites and clear of the strips, whose group is its members. Before
each legalisation a new cell joins a channel only when it stands in it (10 um
of the halo included) and all its loads lie in it, and a diode when the cells
on its net do. Every other cell in a channel is moved out.

Candidates
----------

Each candidate ran from synthesis to the clock tree with the flow of commits
203715e and 62f34fb, and its databases were routed globally without repair.
A first trial on E4's pins and RC table was stopped after its placement
showed the chain fault above.

=========  ==========================================================
Candidate  Floorplan
=========  ==========================================================
A          Channels of depth 3 as above; request ports in the north half
           of the west edge on Metal3 and Metal5; estimates at 1.12 and
           0.88 times the nominal capacitance at slow and fast
B          A with the context pair at the top of the column
C          B with a 204 um context channel and 128.5 um buffer channels,
           so that each mouth keeps to about 85% of its tracks
D          C with buffer channels of depth 5 and 249.5 um, the column to
           0.72 of the core height
=========  ==========================================================

====================================  ===========  ===========  ===========  ===========
                                      E4           A            B            C
====================================  ===========  ===========  ===========  ===========
Context pair                          bottom       bottom       top          top
Channel heights (um)                  147          147          147          204, 128.5
Setup at placement, slow (ns)         -0.36        -5.37        -2.02        -1.71
Setup after the tree, slow (ns)       -1.48        -6.20        -3.43        -3.67
Overflow, placement                   2,129        42,554       46,968       14,747
Overflow, tree before hold repair     5,212        50,434       53,907       --
Overflow, tree after hold repair      5,520        --           --           24,439
====================================  ===========  ===========  ===========  ===========

Overflow is that of the same global route (no repair) on each stage's
database. E4 used the nominal RC table at both corners, A to C the corner
capacitance (1.12 and 0.88 times nominal), which makes their setup figures
harsher by about the difference that sign-off sees (E4: -4.74 ns on the
routed estimate against -5.35 ns at sign-off).

In B's tree, 592 nets have global-route guides more than 20 um inside a
macro, against 110 in E4, and 257 nets have pins on both the west and the
east side of the column below its top, against 28. Most are repair_design's
wire buffers (172 of the 257): a chain between the western and the eastern
shared logic, or from the tracker down to a channel, is inserted on the
straight line across the column, and the legalisation moves each link that
falls in a channel to the nearest free row on either side. The first
legalisation after the setup repair cost 1.6 to 2.8 ns in A to C (B: -2.00 to
-4.83 ns), and the worst paths end in memory issue, which reads the context
macros, and in the ports' txdat registers, which take the read data.

Channel C's mouths held their own nets (at most 84% of the usable tracks,
table in the specification, section Pin channels), and C overflowed by a
third of B. That is the only change between them, so the mouths did bind.
But the nets between the shared logic on the two sides and the evicted
repair buffers outweigh it.

D did not place. Its column leaves 63% of the free rows for the cells outside
it, and the global placer diverged at target densities of 0.62 and 0.68
(``[ERROR GPL-0305]``), so a column tall enough for the data buffer's shared
logic does not fit the frozen outline at 56% utilization.

Decision
--------

None of the candidates routes better than E4, so the channel rule and the
other options are off by default and E4's floorplan stands (the defaults
were compared with E4's floorplan database: macros, pins and blockages are
the same). The corner capacitance in the estimates (commit af7353a) stays.
The floorplan stays open in signoff/pending (routing). The next candidate
should give the data buffer's shared logic a place of its own that does not
cut the core, and must be judged first by the count of nets across the
column that this record adds to the channel report.

Macros on the core's edges were counted but not run. Their long sides add up
to 5,148 um (six of 596 um and two of 784 um). Unrotated, with their pins
escaping upright, they fit only on the north and south edges, 3,604 um
together, of which the snoop bus and the clock, reset and scan pins need
about 300 um, so at most four buffer macros and the two context macros fit
there. The other two buffer macros must turn on their side (R90) onto the
east edge beside the AXI pins or the south half of the west edge, which
needs a grid for Metal4 supply pins that then run across (the Metal5 straps
run the same way), and each bank's address then reaches three edges.

Clock fanout
------------

The tree builder keeps its leaves to eight sinks but not its inner levels:
in R6 and E4 two buffers of each of ports 1 and 3's txdat trees drove 16
buffers. The clock-tree stage now gives such a buffer copies beside it on the
same input net and shares out its loads by position. Run T1, the stage alone
on E4's placement with the flow of this record, made 4 copies and left no
clock net over eight loads (E4's 4_cts.odb had four at 16). Setup after the
tree read -1.83 ns at slow against E4's -1.48 ns, with the corner
capacitance in place of the nominal table.

The landed flow
---------------

Run E7 is the flow as it lands here (E4's floorplan, the corner capacitance in
every estimate, the tree's fanout copies), from the frozen netlist to the
clock tree and through the routing stage's global route on four threads, with
the same global route without repair on its databases. Its routing stage was
still repairing setup on the routed estimate when the run was stopped.

===========================================  ===========  ===========
                                             E4           E7
===========================================  ===========  ===========
Setup at placement, slow (ns)                -0.36        -0.46
Setup after the tree, slow (ns)              -1.48        -1.76
Overflow, placement                          2,129        2,697
Overflow, tree after hold repair             5,520        7,127
Overflow, routing stage (8 rounds)           5,499        7,194
Setup before the routed repair, slow (ns)    -8.74        -7.79
Clock nets over eight loads                  4            0
repair_design after placement                16,938       17,678
                                             buffers      buffers
===========================================  ===========  ===========

The corner capacitance makes every net at slow 12% heavier, so the repairs
add 740 more buffers, and the overflow grows with them. E7's placement stage
took 36 minutes on four threads against E4's 23 minutes on three, most of it
in repair_design (25 minutes). E7 was not routed in detail.

Not run: detailed routing, sign-off and the own checks of any candidate; the
candidates' routed-estimate setup (no global route with repair was run);
the port pins in the north half on their own, without the channel rule.
