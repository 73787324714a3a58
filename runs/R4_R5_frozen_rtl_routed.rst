R4 and R5: the frozen RTL routed, streamed and signed off
=========================================================

R4 and R5 are the first runs that take the frozen RTL (801e459) through
detailed routing, fill, GDS and ``signoff run``. Both are
``make signoff SIGNOFF_ARGS=--record`` with an empty HOME.

- R4: a clean clone of commit 0a77f9a on eight threads. Before make reached the
  groute stage, the clone's working tree was moved to commit b749f72 (the
  antenna round with -allow_congestion) and then ad4debe; those commits change
  nothing that the earlier stages read, so synthesis to the clock tree are
  those of 0a77f9a, and every stamp matched. The OOM killer ended its
  ``signoff run`` after 63 minutes, while its DRC decks ran beside R5's: R4 has
  no drc, levels, goals or faults verdict and wrote no runs/signoff.csv. Its
  own checks ran to the end.
- R5: a clean clone of commit 743018a (the SRAM clock pins on their own
  buffers) on seven threads, whose build folder took R4's databases up to
  placement. Their inputs are identical in both commits (the stamps hold the
  content of every script and setting), so make restarted at the clock tree.
  Its clone moved to commit 4efaf16 (sign-off configuration only) before its
  ``signoff run`` began.

Flow
----

================================  ====================================  ====================================
Stage                             R4 (SRAMs on the macro tree)          R5 (SRAMs on own buffers)
================================  ====================================  ====================================
Synthesis                         68,074 logic cells, 1,346,100 um2     the same netlist
Placement                         setup -0.07 ns slow, hold -0.10 ns    R4's placement
                                  slow before the tree; 24 min
Clock tree                        setup -1.31 ns; hold +0.10 ns slow,   setup -1.42 ns; hold +0.05 ns slow,
                                  +0.04 ns fast; 7 min                  +0.05 ns fast; 7 min
Global route                      overflow 6,650; 14 min for the stage  overflow 6,098; 12 min for the stage
Routed estimate, before repair    setup -4.68 ns, hold -1.02 / -0.97    setup -4.88 ns, hold -0.51 / -0.60
                                  ns (slow / fast)                      ns
After repair_design and antennas  setup -3.22 ns, hold -1.05 / -0.98    setup -3.60 ns, hold -0.61 / -0.74
                                  ns; 71 buffers; 983 violations, 223   ns; 68 buffers; 967 violations, 234
                                  jumpers, 1,029 diodes                 jumpers, 1,011 diodes
Detailed route, passes 0 to 2     52,458 / 11,629 / 9,847 markers, 57   50,720 / 11,455 / 9,923 markers, 65
                                  min; 160 antenna nets (router's       min; 147 antenna nets
                                  check)
Fill, GDS                         1 min, 1 min                          1 min, 1 min
================================  ====================================  ====================================

The worst path on R5's routed estimate runs from u_req_arb.pick_select[0]
through a hold delay cell that the tree stage's hold repair put on it (0.68 ns)
and through wires of 0.17 to 0.23 pF with 1.1 ns slews to
u_req_arb.pick_flit[25] (-3.60 ns). The next are the data buffer's slot clock
gates, whose GATE pins are clocked 1.6 ns ahead of their registers (run record
P13), and the SRAM write enables.

Sign-off
--------

====================  ========================================  ========================================
Check                 R4                                        R5
====================  ========================================  ========================================
structure             fails: rn*_txdat_flit[163] is listed as   passes (commit 4efaf16)
                      a constant output but not found constant
rtl                   passes every compare; fails only because  the same, on the same netlist
                      the pending row is now stale (4 of
                      56,906 points rest on 20,000 random
                      cycles)
setup, slow           -6.77 ns, 4,241 of 36,764 endpoints       -6.64 ns, 5,481 endpoints
setup, typ            -0.96 ns, 130 endpoints                   -1.37 ns, 136 endpoints
hold, slow            -1.40 ns (scan input), 1,234 endpoints    -0.83 ns (scan input), 503 endpoints
hold, fast            -0.94 ns, 3,925 endpoints                 -0.74 ns, 1,020 endpoints
recovery, slow        -1.17 ns, 435 endpoints                   -1.93 ns, 1,626 endpoints
removal, output hold  removal -0.34 ns fast, output hold -0.20  pass
                      ns fast
clock skew            port registers 0.94 ns slow (7            0.62 ns slow (168 registers)
                      registers)
clock-pin slew        1,798 ps at typ, 472 pins                 1,806 ps at typ, 465 pins
electrical            slew 419 pins (7.01 ns), capacitance      slew 456 pins (7.09 ns), capacitance 194
                      188, fanout 4 clock buffers at 16         (934 fF), fanout 4 clock buffers at 16
antenna               160 nets (worst ratio 297.95, at most     147 nets (worst 286.85)
                      200)
routing               3,095 shorts; Metal4 shorts 4,092,        3,117 shorts; Metal4 shorts 4,007,
                      Metal2 spacing 2,301                      Metal2 spacing 2,459
lvs                   1,334 shorts                              1,342 shorts
drc                   not run (killed)                          2,767 markers: M2.b 2,007, M4.b 483,
                                                                M5.b 95, M3.b 75, M4.e 69, V4.b 21, M5.e
                                                                9, M2.a 8, all at router markers;
                                                                density not checked
other checks          bench, coverage, mutants, equiv,          the same pass, and structure and goals
                      gatesim, crossings, placement, macros,
                      grid, power, ir, sdc, corners,
                      constrained, exceptions pass
====================  ========================================  ========================================

R5's verdict is SIGNOFF FAIL: 21 checks pass; routing, antenna, drc, lvs,
slack, clocks and electrical are open under their pending rows; rtl fails only
because its pending row no longer has anything under it (the row is removed
since). Its ``signoff run`` took 2 h 3 min on seven cores, the DRC decks
6,775 s of it. Power reads 118.01 mW (R2: 110.49 mW).

The hold misses left at sign-off sit on scan inputs (SCD) behind the data
buffer's and the context unit's gated clocks, where the flop that launches and
the one that captures hang on different gated trees; hold was repaired only on
the placement estimate of the tree stage, since the repair on the routed
estimate stalled in R3 and is switched off. The four clock buffers with a
fanout of 16 drive the ports' txdat gated trees.

Own checks
----------

==============  ==========================================  ==========================================
Check           R4                                          R5
==============  ==========================================  ==========================================
scan shift      PASS: 8 chains of 1,607 to 2,323 flops,     PASS, the same chains
                17,868 flops
four-state      PASS                                        PASS
utilization     FAIL: 55.94% against at least 56% (cells    PASS: 56.11% (cells 2,026,855 um2)
                2,019,268 um2, macros 526,078 um2, core
                4,549,920 um2)
clock tree      PASS (no clock-path slew limit in the       PASS; clk_core slow insertion 4.07 to 5.50
                SDC); clk_core slow insertion 3.95 to 6.29  ns, skew 1.43 ns; clk_mem 1.73 to 1.94 ns
                ns, skew 2.35 ns; clk_mem 1.70 to 1.97 ns
TopMetal2       PASS                                        PASS
RC correlation  FAIL: C -8.2% Metal2, -27.7% Metal3,        FAIL: C -8.2%, -27.7%, -30.0%, -32.0%;
                -29.9% Metal4, -31.8% Metal5; 1,000         nets 83.6% and 30.8% mean error
                longest nets: placement 83.7% mean error,
                global route 30.8%
stage margins   FAIL: all 500 worst endpoints (from -5.82   FAIL: all 500 (from -5.83 ns) beyond both
                ns) beyond the 8% and 4% margins
==============  ==========================================  ==========================================

Hand-off views
--------------

R5's ``make signoff`` then ran ``make views``: abstract LEF (0.4 MB), Liberty
models at slow, typical and fast (2.0 MB each, each written in a session that
loaded only its corner; a clock-to-output arc of the first output reads 2.23 ns
in the slow view and 0.97 ns in the fast one), the extracted SPEF, the final
netlist, SDC and GDS. make ended with an error, as it does while any check
fails.
