R2: make signoff from a clean checkout
======================================

Commit 9bf9c06 was cloned into an empty folder and built with
``make signoff THREADS=6 SIGNOFF_ARGS=--record``: synthesis, floorplan, grid,
placement, clock tree, global and detailed routing, fill, GDS, then
``signoff run signoff/merced_hn.toml -j 6 --record`` and the project's own
checks. The RTL is that of commit 3f89182 (63,557 logic cells,
``TRACKER_DEPTH`` 24), so this is the retimed RTL before the registered picks
of commit 2f6a727. The placement stage had the 1.0 ns slew limit and the 5%
repair (run P6). Nothing was copied in from earlier builds.

Stages
------

==============  =========  ============================================================
Stage           Wall time  Result
==============  =========  ============================================================
Synthesis       2 min      63,557 logic cells, 1,277,160 um2
Floorplan, grid 3 min      core 1,709 x 2,397 um, pin channels 128.5 um
and global
placement
Placement       11 min     P6: WNS -7.58 ns, TNS -9,070 ns, 54% utilization
Clock tree      6 min      WNS -7.76 ns before repair, -6.12 ns after (0.1% capped)
Global route    7 min      8 rounds, overflow 11,128 (Metal4 7,290), usage 58.4%;
                           WNS -11.98 ns on routed estimates, hold -0.78 ns at fast
Detailed route  64 min     passes 0 to 2: 61,157, 14,824, 13,859 markers (9,461 shorts)
Fill, GDS       2 min      ``final.odb``, ``final.def``, ``final.gds`` (KLayout)
==============  =========  ============================================================

The overflow is twice R1's, because the netlist has more cells and the slew
limit added 14,271 buffers. As in R1 it sits over the buffer macros. The
congestion report shows gcells over the macros with capacity 0 and usage 2,
crossed by about 130 nets per macro: control nets of the data buffer that
reach all three pin channels (``mask_write_index``, the bypass clock), SRAM
input nets whose hold cell was placed across the macro, and clock nets. Two
global-route trials on this database, one with a region adjustment of 1.0 on
Metal2 and Metal4 over the macros and one with obstructions there, gave the
same resources and the same overflow (11,128), so the capacity over the
macros was already zero and the router keeps the overflow rather than detour
round the 596 um wide column within eight rounds. Of the 13,859 markers,
5,821 are on Metal4 over the column, where the macros' Metal4 obstructions
leave only 3.3 um gaps.

Own checks
----------

=================  =======  ===================================================
Check              Result   Figure
=================  =======  ===================================================
Scan shift         pass     8 chains of 1,607 to 2,197 flops, 16,982 flops,
                            every bit shifted through
Four-state         pass     no control output unknown after reset
Utilization        pass     59.18% (target 56%)
Clock tree         pass     ``clk_core`` insertion 3.34 to 5.32 ns at slow
                            (spread 1.98 ns), ``clk_mem`` 1.75 to 2.01 ns;
                            the SDC sets no clock-path slew limit
TopMetal2          pass     nothing drawn
Layer RC           fail     C -8.3% on Metal2, -28.5% Metal3, -31.1% Metal4,
                            -33.8% Metal5; R within 3%
Net delay          fail     1,000 longest nets: placement estimate 84.8% mean
                            error, global route 35.4%
Stage margins      fail     500 of 500 endpoints beyond the 8% and 4% margins
=================  =======  ===================================================

The whole ``make signoff`` took 4 h 12 min, and make ended with an error
because stage-margins and rc-correlation failed (make -k ran every check).

Sign-off
--------

``signoff run`` took 2 h 6 min on six cores (the DRC's extra rules most of
it). Verdict SIGNOFF FAIL: every failure was under a pending row except four
rows under which nothing failed any more (gatesim, ir, goals and record),
which have been removed.

Passed: lock, design, size, structure (48 constant outputs and 54 unread
inputs listed under ``[[allow]]``), bench, coverage, crossings (all eight
entries), equiv, placement, parasitics, corners, grid, power, exceptions,
constrained, sdc, macros, ir (static, 34 TopMetal1 pin shapes a rail),
gatesim, mutants and goals. The first lines of the open checks::

    antenna     1,174 nets break an antenna rule (261.23 on _00115_, at most 200)
    electrical  slew func slow 1,494 pins over (6.911 ns, at most 2.507);
                capacitance func slow 433 pins over (1,208 fF, at most 600)
    slack       setup func slow -21.178 ns (5,626 of 34,972 endpoints);
                hold func slow -1.1475 ns, context_write_data[2] to u_ctx_a A_DIN[2];
                recovery func slow -1.7611 ns; removal fast -0.470 ns;
                output hold slow -0.195 ns (snp_rxrsp1_lcrdv)
    lvs         1,309 shorts
    clocks      port skew clk_core 1.355 ns at slow (at most 0.5);
                clock-pin slew 1,450.5 ps at typ (at most 150), memory_valid
    routing     Metal2 spacing 2,481, Metal4 spacing 1,516, Metal2 shorts 1,267, ...
    drc         M2.b 2,112, M4.b 636, M5.b 193, M4.e 179, V4.b 90, M3.b 56, ...
    rtl         2,647 of 17,131 registers' next states differ from the RTL;
                798 netlist registers have no RTL partner

The rtl item is new. Its points list names netlist registers after the
outermost net that their output drives (``axi_araddr[10]`` for the register
``u_axi.u_mem.ar_line[4]``, ``mask_write_enable`` for a data buffer register),
because the synthesis script names flops after their output nets once the
design is flat. The check then finds no partner for 798 registers, and we
have not yet traced how many of the differing next states follow from that.
gatesim ran the bench on the same netlist and passed. The fix is to name the
flops before flattening.

``--record`` wrote 18 figures to runs/signoff.csv (setup slack -21.178 ns,
power 110.49 mW, wire length 10,757,000 um, cell area 1,898,300 um2).

What follows
------------

- Routing over the column: keep nets from crossing the macros. Place each
  SRAM's hold cells on its pin side and fix them there, give the channel logic
  of each slice its own copy of the shared control, and let global routing
  run more rounds once the demand over the column has gone.
- Hold at the SRAM inputs after routing: the clock tree put the buffer
  macros' clocks about 2 ns before the registers' (setup skew 2.09 ns in the
  tree's report), and no hold repair runs after global routing.
- Antennas: 1,174 nets, as in R1; the repair rounds need the congestion gone
  first.
