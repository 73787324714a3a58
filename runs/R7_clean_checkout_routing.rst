R7: the flow of run record P18 from a clean checkout, to detailed routing
=========================================================================

R7 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone of
commit b6e8046, started at 14:39 with an empty build folder, an empty HOME and
only PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE in the environment. During its
placement stage the clone was moved to commit e89579d, which changed only
flow/cts.tcl (the tree's sharing by channel), so the clock-tree stage and all
later ones ran e89579d's scripts, and every stage's stamp matches e89579d. It
has neither the reset trees (run record P17) nor the chain order (P19), which
landed after it started. Other runs used up to eight further threads beside
it.

Flow
----

=====================  ==========  ==============================================
Stage                  Minutes     Result
=====================  ==========  ==============================================
Synthesis              2           68,074 logic cells, 1,346,100 um2
Floorplan, grid        1
Global placement,      4
scan stitching
Placement              33          setup -0.44 ns (TNS -1.58 ns) at slow; 167 and
                                   154 cells passing through a channel moved at
                                   the two legalisations after the repairs; 52%
Clock tree             6           260 tree buffer copies, no clock net over 8
                                   loads; 3,942 hold buffers; setup -1.96 ns;
                                   latest clock pin 4.69 ns at slow; 56%
Global route, repair   44          overflow 2,798 (1,963 over the macros);
                                   routed-estimate setup -7.65 ns before repair,
                                   -5.24 ns (TNS -2,148 ns) after 31 minutes of
                                   it; 2,249 diodes at the SRAMs, 919 then 749
                                   antenna violations; 57%
Detailed route         47          47,102, 8,476 and 7,199 markers after
                                   passes 0 to 2; 113 nets over the antenna
                                   ratio
ECO                    35          repairs on extracted timing, then stopped
                                   in its detailed route (below)
=====================  ==========  ==============================================

A global route without repair on R7's placement database (the flow's
settings, eight rounds) overflowed by 689, against 2,368 for E11 and 2,697 for
E7 (run record P18). In the routing stage, E7 overflowed by 7,194 and E4 by
5,499. The 2,798 left lie mostly at the west mouth of channel 3 and over the
top macro (424 in one 100 um square at the column's top west corner), on 65
nets with guides over a macro: 11 wire-buffer nets of the tracker's response
flags, which the router sends round congestion west of the column, inner nets
of the data buffer's gated trees, and a few logic nets.

The detailed router left 47,102 markers after pass 0, 8,476 after pass 1 and
7,199 after pass 2, where E4 left 49,928, 10,146 and 8,346 and R6 50,720,
11,455 and 9,923. So the lower global-route overflow gained little in the
first three passes. Its pin access took 9 minutes and each pass 14 to 17
minutes on eight threads. Of the 7,199 markers 4,340 are shorts and 2,821
spacing, 3,696 on Metal2 and 2,605 on Metal4, and they are spread over the
whole logic area west and north of the column (about 700 of them round the
column's top). Markers spread that way are what a router leaves when it is
stopped early, not where the global route overflowed, so the next step is to
let it run on (setting ``DRT_END_ITERATION``).

ECO stage
---------

The ECO stage timed the routed database on extracted parasitics at 1.12 and
0.88 times nominal capacitance (2.7 minutes) and repaired it. Its own reports
give, before and after the repairs, on the extracted timing before the
reroute:

==============================  ==============  ============
Extracted timing                Before          Repaired
==============================  ==============  ============
Setup WNS at slow, ns           -5.225          -4.893
Setup endpoints failing         1,879           2,175
Hold at slow, endpoints         495             0 (+0.051)
Hold at fast, endpoints         1,453 (-0.955)  0 (+0.050)
Slew, capacitance and fanout    105, 14, 46     6, 0, 4
pins over
==============================  ==============  ============

It then stopped in the first pass of its detailed route, 35 minutes in::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.48, 39.48) end=(0.96, 38.64), layer Metal3 on net rn3_txdat_flit[10]
    make: *** [Makefile:168: build/merced_hn/6_eco.odb] Error 1

on 50 nets: port nets of the request ports' txdat and txrsp flits, and nets
that end at an SRAM pin. The stage had taken the wires off every net whose
pins changed and every net on a cell that moved or changed size (9,559 nets).
A first guess, that the buffer insertion leaves part of a split wire on the
nets it makes, was wrong: a rerun of the stage on R7's routed database that
also cleared every net made after its snapshot cleared the same 9,559 nets and
stopped the same way 35 minutes in (36 DRT-1010 lines, for example
``sram_hold_net_395`` from (912.39, 802.45) to (912.96, 804.30) at the pin edge
of the bank 0 slice 1 macro). R7's routed database itself has no diagonal
piece on any of its 102,277 wires when its segments are decoded, so the router
writes its pin access to ports and SRAM pins in a form that it cannot read
back. The stage now takes the wires off every net with a block port or an
SRAM pin as well (4,941 nets on R7's database, counted in a scratch session),
so that those are routed again from their guides. That version has not run.

What was not run
----------------

R7 stopped in its ECO stage, so fill, GDS, ``signoff run`` and the project's
own checks did not run. It has no sign-off verdict, and its figures are the
flow's own.
