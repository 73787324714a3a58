R6: sign-off of the frozen RTL from a clean checkout
====================================================

R6 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone of
commit c107b37 (RTL of 801e459), started with an empty build folder, an empty
HOME and only PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE in the environment.
Nothing was carried over from an earlier run. The experiments of run record
P14 ran beside it on up to seven further threads. While its ``signoff run``
ran, only a detailed route (6 GB) and an RC extraction ran beside it, and no
second ``signoff run``, since R4 was lost to the OOM killer that way.

Flow
----

=====================  ==========  =============================================
Stage                  Minutes     Result
=====================  ==========  =============================================
Synthesis              2           68,074 logic cells, 1,346,100 um2
Floorplan, grid        1
Global placement,      8
scan stitching
Placement              21          setup -0.07 ns at slow before the tree
Clock tree             7           setup -1.91 ns before and -1.42 ns after
                                   repair; hold +0.05 ns at both corners
Global route           10          overflow 6,098; routed estimate setup
                                   -3.60 ns, hold -0.61 / -0.74 ns
Detailed route         62          50,720 / 11,455 / 9,923 markers after
                                   passes 0 to 2; 147 antenna nets
Fill, GDS              2
``signoff run``        110         SIGNOFF OPEN
Own checks, views      27          see below
=====================  ==========  =============================================

Every figure of the stages and of sign-off equals run R5's, which had
restarted at the clock tree from R4's placement: global-route overflow, router
markers, slack, DRC and LVS counts and power all agree, and
``--record`` rewrote runs/signoff.csv unchanged. At a fixed thread count the
flow repeats exactly, so R5's figures now stand on a full build from a clean
checkout. ``make picture`` on R6's final DEF drew doc/images/routed.png byte
for byte as it stood from R5.

Sign-off
--------

The verdict is SIGNOFF OPEN: 22 checks pass, every failing item is under a row
of signoff/pending, and frozen, rebuilt, levels, faults and record have nothing
to judge. The run took 1 h 50 min on eight cores, drc 6,617 s of it.

============  ===================================================================
Check         R6
============  ===================================================================
pass          lock, design, size, structure, placement, bench, grid, crossings,
              coverage, equiv, parasitics, corners, macros, power (118.01 mW),
              gatesim, ir, mutants, exceptions, constrained, sdc, rtl, goals
slack         setup -6.64 ns at slow (5,481 of 36,764 endpoints, TNS -9,593
              ns), -1.37 ns at typ; hold -0.83 ns slow, -0.79 ns typ, -0.74 ns
              fast at scan inputs behind the data buffer's gated clocks; recovery
              -1.93 ns (1,626 of 14,968); shift mode the same hold misses
electrical    slew 456 pins at slow (7.09 ns, at most 2.51), capacitance 194
              pins (934 fF), four clock buffers of the ports' txdat trees at a
              fanout of 16
clocks        clk_core port-register skew 0.62 ns (168 of 6,128 over 0.5 ns);
              clock-pin slew 1,806 ps at typ (465 of 17,868 pins)
antenna       147 nets (worst ratio 286.85, at most 200)
routing       3,117 shorts; Metal4 shorts 4,007, Metal2 spacing 2,459, Metal2
              shorts 1,394, Metal5 shorts 827, Metal4 spacing 791
drc           M2.b 2,007, M4.b 483, M5.b 95, M3.b 75, M4.e 69, V4.b 21, M5.e 9,
              M2.a 8; the SRAMs are black boxes and density is not checked
lvs           1,342 shorts
============  ===================================================================

Lines of the run's output, shortened:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -6.6401 ns (at least 0),
        u_tracker.g_entry[7].u_entry.valid$_DFF_PN0_/Q to u_snoop.failed[0]$_DFF_PN0_/D;
        5481 of 36764 endpoints miss, by 9593 ns in all
   fail hold/func/fast_1p32V_m40C: -0.73777 ns (at least 0),
        u_databuf.g_capture[1].captured[119]$_DFF_PN0_/Q to
        u_databuf.g_bank[1].g_slot[0].data[122]$_DFF_PN0_/SCD; 1020 of 36726 endpoints miss
   fail rule/M2.b: 2007 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.'
   SIGNOFF OPEN merced_hn (not signed off): 22 passed; open: routing, antenna, drc, lvs,
        slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The rtl check passes on R6's netlist; 4 of 56,906 compare points rest on
20,000 random cycles instead of a proof, as signoff notes.

The mutants check passes with the same four control survivors as before (94,
98, 100 and 102), 16 of 20 against a bar of 14.

Own checks and views
--------------------

==============  ===================================================================
Check           R6
==============  ===================================================================
scan shift      PASS: 8 chains of 1,607 to 2,323 flops (17,868 flops), every bit
                shifted through in 6,977 cycles
four-state      PASS
utilization     PASS: 56.11% (cells 2,026,855 um2, macros 526,078 um2, core
                4,549,920 um2)
clock tree      PASS (the SDC sets no clock-path slew limit): clk_core insertion
                4.07 to 5.50 ns at slow (skew 1.43 ns), clk_mem 1.73 to 1.94 ns
TopMetal2       PASS: nothing drawn on TopMetal2
RC correlation  FAIL: capacitance -8.2% on Metal2, -27.7% Metal3, -30.0% Metal4,
                -32.0% Metal5; 1,000 longest nets 83.6% off on the placement
                estimate and 30.8% on the global-route estimate
stage margins   FAIL: all 500 worst endpoints (from -5.83 ns) beyond the 8% and
                4% margins
==============  ===================================================================

``make views`` wrote the abstract LEF, the Liberty models at slow, typical and
fast (each written in a session with only its corner loaded), the extracted
SPEF, the netlist, SDC and GDS. make ends with an error, as it does while any
check fails, here rc-correlation and stage-margins. The layer RC failure led to
commit 886cc52, and the timing and overflow figures to commit 5dbd748 (run
record P14); neither has had a full ``make signoff`` yet.
