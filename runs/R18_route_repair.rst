R18: the present RTL to GDS with the route repair
=================================================

R18 lays out the RTL of commit 81cc401 from synthesis in a clean checkout of commit 6f391b4, on
R17's thread counts (power grid on ten threads, placement on three, tree and routing stage on ten,
detailed route, ECO stage and fix round on twelve), and builds its final layout from the route
repair of commit 80458eb (``make reroute``), whose database is trial X4's (eight threads). Fill
and GDS were written by ``flow/final.tcl`` and ``flow/gds.py`` on three threads in a scratch
clone whose stage databases up to the fix round are R18's. No stage before the route repair reads
a file that changed between 6f391b4 and 80458eb.

Layout
------

==================================  ===========================  ===========================
Stage                               R18                          R17
==================================  ===========================  ===========================
synthesis                           74,048 logic cells           74,048
placement, last line of the log     -0.80 ns, TNS -69.21 ns      -0.80 ns, TNS -69.21 ns
clock tree, before / after repair   -1.966 / -1.791 ns           -1.966 / -1.791 ns
routing stage, repair               -4.156 to -3.234 ns          -4.156 to -3.234 ns
global route, first overflow        197 (48.38%)                 197 (48.38%)
detailed route, passes 0 to 4       55,543 to 22 violations      55,543 to 22
ECO stage, after the reroute        -3.121 ns (1,154 endpoints)  -3.121 ns (1,154)
ECO stage, router markers           34, then 56 after the        34, then 56
                                    antenna round
ECO stage, antenna nets             145, then 10                 145, then 10
==================================  ===========================  ===========================

So R17 repeats to the end of its ECO stage. Placement took 47 minutes, the tree and routing stage
30, the detailed route 32 and the ECO stage 68 (18:27).

Fix round
---------

The fix round (28 minutes) put in 1,121 port buffers, repaired slew, capacitance, fanout and hold
with 0.1 ns more hold asked of each output, locked 112,823 unchanged cells and routed 4,960 nets
again. Its summary (``reports/fix/fix.txt``), on its own extraction of each database:

.. code-block:: text

                                   before   design    setup     hold    after
   Setup, slow WNS (ns)            -3.121   -3.116   -3.116   -3.116   -3.139
   Setup, slow endpoints             1154     1004     1004     1004     1367
   Hold, slow WNS (ns)             -0.086   -0.084   -0.084    0.060   -0.157
   Hold, slow endpoints                 4        4        4        0       54
   Hold, fast WNS (ns)             -0.141   -0.163   -0.163   -0.073   -0.087
   Hold, fast endpoints                24      130      130        2      108
   Slew violators                      85        0        0        0       88
   Capacitance violators                7        0        0        0        3
   Router markers after each route: 58, 114 (passes capped at 4)
   Antenna nets after each route: 157, 4 (1 repair rounds)

Of the 114 markers that the round's capped passes left after its antenna round, 80 lie within
x 600 to 700 and y 1,400 to 1,500 um, at the macro column's top west corner (shorts and spacing on
Metal2 to Metal5 between the ``rn1_rxdat_flit`` port nets, their neighbours and the supply), and
26 around x 737 to 742 um inside bank 1 slice 2 (y 1,342 to 1,461 um): ``net1706``, from a wire
buffer above the column to a NAND gate in the channel below that macro, runs on Metal4 straight
across it, on the macro's VDD pin (x 737.2 to 737.9 um) and 0.2 um from its VSS pin. The SRAM's
Metal4 obstructions are stripes with gaps beside its supply pins, so the global router counts room
for Metal4 there, and the detailed router's capped passes ended on that guide. Up to commit
6f391b4 the final layout was built from this database.

Route repair
------------

Trials on R18's databases, each in a folder of its own:

- X1: the router run again on the detailed route (22 markers) with every wire kept, to
  convergence, three threads: 22, 22, 22, 22, 4, 4, 2 and 0 markers after passes 0 to 6 (13
  minutes of routing). Its antenna round then routed 215 diodes to 0 markers as well.
- X2: the same on the ECO database (56 markers in its last report): 22 after pass 0, 16 after
  pass 4, and after 34 passes still 16, having risen to 48 on the way. Stopped.
- X3: commit dda83ed's stage on the fix round's database, eleven threads. The 24 nets that the
  round's last report names (``net1706``, the port nets and three clock nets among them) lose their
  wires; the global router gets no room on Metal2 to Metal4 over each of the eight macros but for
  10 um along its pin edge, and routes them again (4 overflow); the router then runs with every
  other wire kept, to convergence. Markers after passes 0 to 3: 974, 35, 30, 0. The antenna check
  then found 8 nets, whose 9 diodes routed from 641 markers to 0 in four passes, and left 1
  antenna net. 14 minutes in all. The same stage on the ECO database went from 852 markers after
  pass 0 to 0 after pass 3; it was stopped in its antenna round to free the cores. X3's layout had
  a full sign-off (section Trial X3's full sign-off): routing, drc and lvs clean, but hold at slow
  -0.308 ns on 134 endpoints, where the fix round's database without the repair reads -0.097 ns
  on 31 (judging run R18-FIX).
- X4: commit 80458eb's stage, which leaves the clock nets out of the nets that lose their wires,
  on the fix database with eight threads: 21 nets routed again; markers 774, 39, 36, 17, 17 and 0
  after passes 0 to 5, then 8 antenna nets whose 9 diodes routed from 878 to 0 markers, and 1
  antenna net; 20 minutes.

X4's database is R18's ``6_reroute.odb``.

Sign-off
--------

``signoff run signoff/merced_hn.toml -j 12 --record`` (signoff 1.6d) ran in the project on R18's
final layout (20:30 to 21:30); ``make picture`` and ``make views`` of it ran on one and two threads
beside it. Verdict line:

.. code-block:: text

   SIGNOFF OPEN merced_hn (not signed off): 25 passed; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. code-block:: text

   PASS  routing      0 violations, 0 opens, 0 shorts
   PASS  drc          862 KLayout rules, 0 violations (3,318 s)
   PASS  lvs          compared 278446 instances, 112132 nets and 2663 ports
   PASS  rtl          7 of 7 items
   PASS  power        123.41 mW;  ir 0.23%;  cell area 2,179,873 um2
   OPEN  antenna      net3791 on Metal3, ratio 226.86 (at most 200)
   OPEN  slack        setup func slow -3.4868 ns, 1,273 of 38,100 endpoints, TNS -890 ns
                      setup func typ -0.65556 ns, 4 endpoints
                      hold slow -0.095511 ns (30), typ -0.047943 ns (30), fast -0.049974 ns (43),
                      both modes
   OPEN  clocks       port skew 0.626 ns at slow (869 of 6,137 over 0.5 ns), 0.527 ns at typ (34),
                      clock-pin slew 459.98 ps at typ on 25 of 18,460 pins
   OPEN  electrical   slew 38 pins at slow (2.683 ns), 1 at typ and fast (an SRAM data input);
                      capacitance 3 pins at slow (357.9 fF), 1 at typ (320.5 fF); fanout 1 pin

Beside R14's full run (e828572's RTL): setup at slow -3.487 against -2.254 ns (1,273 against 852
endpoints), worse; setup at typ fails on 4 endpoints (R14: met), worse; hold inside the block
fails at every corner by up to 0.096 ns (R14: met, +0.060 ns at slow), worse; output hold met
(R14: -0.018 ns on 41 outputs), better; electrical 38 slew pins against 4, worse, and 3
capacitance pins against 9, better; antenna 1 net against 5, better; port skew 0.626 against
0.594 ns and clock-pin slew 459.98 against 209.6 ps, worse; routing, drc and lvs clean in both.
Power is 123.41 mW (R14: 114.35) and the cell area 2,179,873 um2 (R14: 2,092,630), from the
larger netlist of the mends. Layer RC and stage margins were not run on R18, so they cannot be
set beside R14's.

Trial X3's full sign-off
------------------------

``signoff run signoff/merced_hn.toml -j 12 --record`` (signoff 1.6d) ran in the project on trial
X3's final layout (19:31 to 20:17; ``make picture`` and ``make views`` of it on one and two
threads beside it); its runs/signoff.csv was replaced by R18's. Verdict: SIGNOFF OPEN, 25 checks passed; open: antenna, slack, clocks, electrical; not
applicable: frozen, rebuilt, levels, faults, record (whose figures it wrote to runs/signoff.csv).

.. code-block:: text

   PASS  routing      6 of 6 items passed      (0 violations, 0 opens of 110,339 nets, 0 shorts)
   PASS  drc          3 of 3 items passed      (862 KLayout rules)
   PASS  lvs          11 of 11 items passed    (278,450 instances, 112,132 nets, 2,663 ports)
   PASS  rtl          7 of 7 items passed
   PASS  equiv, structure, crossings, gatesim (24 of 24), placement, macros, grid, power
         (123.43 mW), ir (0.23%), parasitics, corners, sdc, constrained, exceptions, bench
         (16 of 16), coverage (100% / 99.53%), mutants (30 of 30 / 17 of 20), design, size,
         lock, goals (5 of 5)
   OPEN  antenna      net3791 on Metal3, ratio 226.86 (at most 200)
   OPEN  slack        setup func slow -3.5488 ns, 1,508 of 38,100 endpoints, TNS -984.2 ns
                      setup func typ -0.70261 ns, 4 endpoints
                      hold slow -0.3078 ns (134), typ -0.20949 ns (189), fast -0.17349 ns (326),
                      both modes
                      output hold met (+0.054 ns at fast), recovery and removal met
   OPEN  clocks       port skew 0.636 ns at slow (1,196 of 6,137 port registers over 0.5 ns),
                      clock-pin slew 459.97 ps at typ on 25 of 18,460 pins
   OPEN  electrical   slew 38 pins at slow (2.683 ns), 1 at typ and fast (an SRAM data input);
                      capacitance 3 pins at slow (354.6 fF), 1 at typ; fanout 1 pin (9, at most 8)

X3 beside R14's full run (e828572's RTL): setup at slow -3.549 against -2.254 ns (1,508 against 852
endpoints), worse; setup at typ fails on 4 endpoints (R14: met); hold inside the block fails at
every corner (R14: met, +0.060 ns at slow), worse; output hold met (R14: -0.018 ns on 41 outputs),
better; electrical 38 slew pins against 4, worse, and 3 capacitance pins against 9, better;
antenna 1 net against 5, better; port skew 0.636 against 0.594 ns and clock-pin slew 459.97
against 209.6 ps, worse; routing, drc and lvs clean in both. Power is 123.43 mW (R14: 114.35) and
the cell area 2,179,862 um2 (R14: 2,092,630), from the larger netlist of the mends. Layer RC and
stage margins were not run, so they cannot be set beside R14's.

The worst setup path runs from the input ``rn1_rxdat_flit[85]`` through three hold delay cells
(``sg13g2_dlygate4sd3_1``) that drive 224, 259 and 134 fF (5.8 ns in all) to its port register.
The worst hold paths run from ``u_ctx.mask_data`` to ``u_mem_issue.stream_mask``.

Judging run without the route repair
------------------------------------

R18-FIX: the final layout built from the fix round's database (no route repair) in a scratch
clone, judged by ``signoff run --only slack,routing,electrical -j 3`` in a folder of its own.
Routing fails with 54 router violations and 20 shorts, all at the two places above (Via4 spacing
of ``rn1_rxdat_flit[84]`` to VDD at (624.89, 1458.83) um, Metal2 spacing of
``rn1_rxdat_flit[87]`` to the macro at (608.69, 1461.41) um, Metal4 shorts of ``net1706`` to VDD
and VSS inside bank 1 slice 2, and shorts among the port nets, a clock leaf and two clock delay
nets). Slack: setup at slow -3.484 ns on 1,282 endpoints (TNS -901.3 ns), at typ -0.654 ns on
8; hold at slow -0.097 ns (31 endpoints), typ -0.049 ns (30), fast -0.050 ns (43). Electrical as
X3.

So X3's repair cleared routing, DRC and LVS but cost hold: at slow -0.308 against -0.097 ns and
134 against 31 endpoints, and 0.065 ns of setup. Of the 24 nets that it routed again, three are
clock nets (``delaynet_170_clk_core`` and ``delaynet_254_clk_core`` of the tree's root and the
leaf net ``clknet_7_26__leaf_clk_core_regs_share58``), which ran longer with no room over the
macros. R18's repair (X4) keeps their wires.

What did not run
----------------

The own checks (scan shift, four-state simulation, utilization, clock tree, TopMetal2, layer RC
correlation and stage margins) were not run on R18 or X3; only ``make picture`` and ``make views``
were, on each.
