R8: the landed flow from a clean checkout, routed and signed off without its ECO stage
======================================================================================

R8 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone of commit
bbc91e9, started at 18:46 with an empty build folder, an empty HOME and only PATH,
PDK_ROOT, FLOW_HOME and PYTHON_EXE in the environment. It is the first clean run with
the reset release trees (run record P17), the scan chains in clock-group order (P19),
Metal2 at 0.45 in the global route (P18) and six detailed-route passes. Up to seven
further threads ran beside it (an ECO trial and mutant checks, then the probes below).

Its ECO stage was stopped two minutes in, because the ECO stage of that commit had just
failed on R7's routed database in a way that would not end within the session (see
ECO stage below). The routed database then went to fill and GDS as it was:
``6_eco.odb`` was made a link to ``6_droute.odb`` and the run went on with ``make -o
build/tech/setup.tcl -o build/merced_hn/synth.v -o build/merced_hn/6_eco.odb signoff``
in the same folder. So R8 has no hold, slew or antenna repair after routing, and its
sign-off figures are those of the routed layout before any ECO.

Flow
----

=====================  ==========  ==============================================
Stage                  Minutes     Result
=====================  ==========  ==============================================
Synthesis, floorplan,  3           68,074 logic cells, 1,346,100 um2
grid
Global placement,      9           140 clock-gate copies for 72 of 219 gates;
gate copies, reset                 18 reset trees, 2,490 buffers
trees, scan
Placement              35          setup -0.42 ns (TNS -2.0 ns) at slow; 52%
Clock tree             5           266 tree buffer copies, no clock net over 8
                                   loads; 2,216 hold buffers; setup -1.99 ns;
                                   clock pins 0.82 (SRAM) to 4.48 ns at slow; 55%
Global route, repair   39          overflow 490; 12,554 mm; routed-estimate
                                   setup -4.59 ns before repair, -4.62 ns (TNS
                                   -1,592 ns) after 28.6 minutes of it; 2,249
                                   diodes at the SRAMs and 1,153 more; 56%
Detailed route         89          pin access 10 minutes; 51,546, 15,775,
                                   14,269, 406, 115 and 103 markers after passes
                                   0 to 5 (21, 19, 19, 9, 5 and 3 minutes); 148
                                   nets over the antenna ratio
ECO                    2           stopped (below)
Fill, GDS              4
=====================  ==========  ==============================================

The global route overflowed by 490 where R7's overflowed by 2,798, and the detailed
router, allowed three more passes than in R7, fell from 14,269 markers to 406 in its
fourth pass. Of the 103 left, 91 are shorts, 8 spacing and 4 cut spacing, and 76 lie in
one 200 um square at (600 to 800, 1,400 to 1,600) um, the column's top west corner,
where R7's global route had also overflowed most. Nets there are roots and leaves of the
data buffer's slot clocks (``clknet_0_u_databuf.g_bank[0].g_slot[0].slot_clock`` and
its copies), a register-tree leaf, ``u_databuf.port_staged`` bits and the supply
stripes (59 of the markers touch VDD or VSS).

ECO stage
---------

Run V8 applied the ECO stage of commit bbc91e9 to R7's routed database on four threads
beside R8. Its repairs ran as in R7, and the wires were taken off 13,817 nets (those
that the repairs changed and every net with a block port or an SRAM pin). The router
then read the layout without the DRT-1010 stop that had ended R7's ECO, so that rule
works, but its first pass ended after 1 h 53 min with 1,823,249 markers::

    Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
    Metal Spacing        0      0  33209      0   4647      0  24234      0   3291
    Min Area             0      0 239143      0  72559      0  41035      0   2034
    Short                0     16  42011     87 411449    136 340480    190 593594

That many markers are not left by 13,817 rerouted nets in a layout that had 7,199, so
the cause is in how the stage hands the layout to the router, not in congestion. It was
stopped in its second pass. Probes on R8's routed database, each one detailed pass on three threads
(V9, scripts outside the repository), narrow it down:

==================================================  ========  ============
Probe on R8's routed database                       Markers   Pass time
==================================================  ========  ============
Router run again on the database as it is           102       
The same after an incremental global route          102
Wires taken off the 4,864 nets with a block port    4,481     13 min
or an SRAM pin, incremental global route
Wires taken off every signal net (100,030),         51,546    53 min
incremental global route
==================================================  ========  ============

So the router reads its own routing back cleanly, rerouting the port and SRAM nets from
the incremental global route's guides leaves an ordinary first-pass count, and a reroute
of everything gives exactly the routing stage's first pass (51,546 markers, after which
R8's own route converged to 103). What V8 adds to these is the repairs and legalisation of
the ECO, and a database that was routed with Metal2 at 0.65 while the ECO's global route
gives it 0.45, so that every guide differs from the wires that it keeps. Run V10 then tried the stage on R8's own
routed database, where the settings agree, on four threads. On extracted timing it found
setup at -4.61 ns (1,521 endpoints) and hold at -1.075 ns at slow (401) and -0.416 ns at
fast (586), and its repairs met hold at both corners with 73 hold buffers and 67 buffers
for slew and capacitance (setup -4.50 ns). It took the wires off 8,873 nets, and its first
detailed pass had 525,182 markers at 30% of the die after 36 minutes, as V8 had at that
point, so it was stopped. The markers therefore follow the ECO's own edits, not the
Metal2 setting: the same router on the same database rerouted 4,864 nets cleanly when
no cell had changed. The next step is to compare, on V10's database before the router,
the wires kept on nets next to moved or new cells with their guides, and, as a fallback
that V9 shows to behave like the routing stage, to take the wires off every net after
the repairs and route the whole block again from the guides (about 80 minutes on eight
threads).

Sign-off
--------

``signoff run signoff/merced_hn.toml -j 8 --record`` on R8's GDS took 1 h 51 min, 6,538 s of it in the drc
check. Its summary lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  structure    7 of 7 items passed, 101 s
   PASS  placement    3 of 3 items passed, 198 s
   PASS  bench        16 of 16 items passed, 201 s
   OPEN  antenna      0 of 1 items passed, 283 s
   PASS  crossings    8 of 8 items passed, 295 s
   PASS  equiv        6 of 6 items passed, 336 s
   PASS  coverage     3 of 3 items passed, 340 s
   OPEN  electrical   0 of 19 items passed, 800 s
   OPEN  slack        27 of 36 items passed, 813 s
   PASS  power        4 of 4 items passed, 996 s
   PASS  gatesim      24 of 24 items passed, 1006 s
   PASS  ir           2 of 2 items passed, 1528 s
   OPEN  routing      4 of 13 items passed, 1594 s
   OPEN  lvs          10 of 11 items passed, 2181 s
   OPEN  clocks       13 of 16 items passed, 2475 s
   PASS  mutants      2 of 2 items passed, 2492 s
   PASS  rtl          7 of 7 items passed, 3503 s
   OPEN  drc          3 of 7 items passed, 6538 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... setup_slack_ns=-4.4755 hold_slack_ns=-0.99646 power_mw=117.43 ...
   SIGNOFF OPEN merced_hn (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

=================================  ===================  ======================
Item                               R6 (c107b37)         R8 (bbc91e9, no ECO)
=================================  ===================  ======================
Setup at slow, ns                  -6.64 (5,481)        -4.48 (1,312, TNS
                                                        -1,216)
Setup at typ, ns                   -1.37 (136)          met
Hold at slow / typ / fast, ns      -0.83 / - / -0.74    -1.00 / -0.61 / -0.37
                                                        (120 / 182 / 375)
Recovery and removal               -1.93 ns at slow     met
Output hold at fast, ns                                 -0.05 (9)
Shorts (routing check)             3,117                47
LVS shorts                         1,342                14
Antenna nets                       147                  148
Slew pins over at slow             456                  54 (6.75 ns)
Capacitance pins over at slow      194                  7 (426 fF)
Fanout over 8                      4 clock buffers      1 logic gate (9)
Port-register skew at slow, ns     0.62                 0.55 (2 of 6,130)
Clock-pin slew at typ, ps          1,806 (465 pins)     415 (287 pins)
DRC                                2,767 markers        11 markers (M5.b 4,
                                                        M4.b 3, V4.b 3, M2.b 1)
=================================  ===================  ======================

The four worst setup endpoints are the ``txdat_flit[168]`` registers of the four
request ports, from ``u_databuf.bypass_data``. The stage-margins report of this run
(doc/reports) shows that the global-route estimate now tracks the routed timing: 499 of
the 500 worst endpoints within its 4% margin (worst 0.341 ns beyond 0.300), while the
placement and clock-tree estimates are 2.4 and 1.9 ns optimistic on average. The layer
RC report holds every layer except Metal2, whose extracted capacitance is 8.3% above the
table now that the global route gives Metal2 more of its tracks.

Own checks
----------

The project's own checks ran on R8's final database, in a folder of their own beside the
sign-off run (``make -k scan-shift fourstate utilization clock-tree topmetal2
CHECK_DIR=build/merced_hn/checks_own``), and ``make reports RUN=R8`` wrote the two
tables in doc/reports. ``make signoff`` ran the same checks again after the sign-off run.

============================  ================================================
Check                         R8
============================  ================================================
Scan shift                    PASS, 8 chains of 1,607 to 2,323 flops, 17,868
                              flops, every bit shifted through
Four-state simulation         PASS
Utilization                   PASS, 56.08% (target at least 56%)
Clock tree                    PASS (the SDC sets no clock-path limit);
                              ``clk_core`` insertion 2.56 to 5.22 ns at slow
TopMetal2                     PASS, nothing on TopMetal2 or TopVia2
Layer RC correlation          FAIL, Metal2 capacitance 8.3% low; nets 68.7%
                              and 15.1% mean error
Stage margins                 FAIL, placement 0 and clock tree 32 of 500
                              held; global route 499
============================  ================================================

The power figure (117.43 mW) comes from the bench's activity at the typical corner, and
the static drop is 0.26% on VDD and 0.19% on VSS.

What was not run
----------------

The ECO stage did not finish on R8 or in V10, so no hold, slew, capacitance or antenna
repair was made after routing, and the hold, electrical and antenna figures above are those of the
routed layout before repair. R8 is therefore not a release candidate, and
``signoff run --release`` was not run on it. ``make views`` wrote every hand-off view from
R8's final database (GDS, netlist, abstract LEF, Liberty and SPEF at slow, typ and fast,
each corner in a session of its own, and SDC for both modes); they are not committed.
