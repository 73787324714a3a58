P14: layer RC from extraction, clock-gate copies and wider strips
=================================================================

R5 left three gaps between the flow's figures and sign-off's: the routed
estimate read setup -3.60 ns where sign-off read -6.64 ns, the clock tree cost
1.3 ns because the data buffer's and the tracker's clock gates sit ahead of
their registers, and global routing overflowed by 6,098, most of it upright
over the macro column. P14 is the set of runs that decided commits 886cc52
and 5dbd748. Each is named by its clone and ran beside run R6 on three to six
threads, from a clean clone unless said.

Layer RC
--------

R5's own RC check extracted the routed layout and found the table's
capacitance 8 to 32% low on Metal2 to Metal5 (the table held minimum-width
wires with neighbours one track apart, while the routed wires have more
coupling). Resistance was within 3%. R5's global routes, timed again with the
extracted values in place of the table's, read as follows.

==========================  ================  ================  ============
R5 global routes, slow      Table of R5       Extracted values  Sign-off R5
==========================  ================  ================  ============
Setup WNS                   -3.60 ns          -5.73 ns          -6.64 ns
Setup TNS                   -2,807 ns         -10,301 ns        -9,593 ns
Hold WNS                    -0.74 ns          -1.03 ns          -0.83 ns
Slew and capacitance pins   25                414               456 (slew)
==========================  ================  ================  ============

So the flow had been repairing a design 2 ns easier than the real one, and
its repair_design on the routed estimate never saw the slew misses that
sign-off reports. Commit 886cc52 puts R5's extracted values in the table:

=======  =====================  ======================
Layer    Resistance (kohm/um)   Capacitance (pF/um)
=======  =====================  ======================
Metal2   4.531e-04              1.485e-04 (was 1.363)
Metal3   4.488e-04              1.807e-04 (was 1.307)
Metal4   4.410e-04              1.900e-04 (was 1.330)
Metal5   4.418e-04              1.951e-04 (was 1.327)
=======  =====================  ======================

Sign-off notes that the kit's extraction rules are nominal only, and times
the slow corner at 1.12 times the extracted capacitance and the fast corner at
0.88 times. The table holds the nominal values, which is what the RC check
compares against. Loading 1.12 and 0.88 times the table per corner in the flow
is the next step and has not been run.

Strips and gate copies
----------------------

The overflow over the macros is upright wire from the tracker and the
western port region into the channels, and across the top macro pair: 259
nets (in E1) each cross a macro pair on a layer that has no capacity there,
since the SRAMs' own Metal4 supply pins and obstructions cover 93% of Metal4
over them. A wider cell-free strip beside the buffer macros gives those nets
upright tracks.

The data buffer's slot gates and the tracker entries' static gates each
clock registers across the column or 1,000 um of the tracker, so their trees
have up to eight levels and the gate's own clock pin is 1.6 ns ahead of its
registers (run P13). flow/gate_clones.py copies such a gate once for each
400 um square holding eight or more of its registers, before the placement
repairs, so that repair_design buffers the enable nets to the copies. The
copies share the gate's clock, enable and scan-enable nets.

All runs below are the same frozen RTL through synthesis to the groute stage.

==========================  ==========  ==========  ==========  ==========  ==========
Run                         R6          E1          E6          E4          E4, repair
==========================  ==========  ==========  ==========  ==========  ==========
Layer RC table              old         old         extracted   extracted   extracted
Strip beside the column     50 um       100 um      50 um       100 um      100 um
Gate copies                 none        none        none        146 of 73   146 of 73
                                                                gates       gates
Setup after tree, before    -1.91 ns    -2.23 ns    -2.42 ns    -1.33 ns    -1.33 ns
repair (slow)
Global-route overflow       6,098       5,681       6,841       5,499       5,499
Routed estimate, setup      -3.60 ns    -4.11 ns    -5.14 ns    -4.68 ns    -4.74 ns
Routed estimate, TNS        -2,807 ns               -5,505 ns   -4,414 ns   -1,513 ns
Routed estimate, hold       -0.74 ns    -0.62 ns    -1.05 ns    -0.89 ns    -0.89 ns
Hold TNS                                            -185 ns     -2,937 ns   -3,052 ns
Design area (flow report)   2,552,933   2,541,257   2,593,149   2,550,181   2,561,932
                            um2         um2         um2         um2         um2
==========================  ==========  ==========  ==========  ==========  ==========

R6 and E1 are timed with the old table and read about 2 ns better than they
are, so only E6 and E4 compare on timing. With the same table, the copies and
the wider strips gain 1.1 ns after the tree and 0.46 ns on the routed
estimate, 20% less overflow and 1.6% less area. The wider strip alone (E1
against R6, old table) took overflow from 6,098 to 5,681 but cost 0.32 ns
after the tree and 0.51 ns on the routed estimate, because the cells beside the
column moved out by another 50 um. Upright overflow over the macros was 3,599
in R6 and 3,001 in E4, so most of it remains.

The copies made hold worse on the routed estimate: 397 endpoints at the fast
corner (scan inputs of the port receive slots and the AXI read FIFO rows,
removal at port registers), TNS -2,937 ns against -185 ns. The tree stage
repairs hold on the placement estimate only, and the groute stage's hold
repair stays off (it stalled in R3), so these remain for a hold repair after
routing.

Setup repair on the routed estimate
-----------------------------------

E4's groute stage was run again with GRT_REPAIR_ENDPOINTS at 30:

.. code-block:: text

   groute       wns_ns       tns_ns
   before       -4.428      -4401.6
   after        -4.390      -1420.5
   repair_timing 21.5 min on 30% of the violating endpoints, 3 passes each

The worst path did not move. It runs from u_req_arb.pick_select[0] through
the arbiter's flit mux to u_req_arb.pick_flit[48], and loses 1.2 to 1.5 ns in
each of three gates that drive about 0.3 pF of routed wire (sg13g2_nand2b_2,
sg13g2_a21oi_2, sg13g2_nand3_1); the mux gathers the four ports' flits from
along the whole west edge. The rerouting of the repaired nets then took WNS
back to -4.74 ns. Commit 5dbd748 takes the copies, the 100 um strips and the
30% repair.

Detailed route and partial sign-off of E4
------------------------------------------

E4 went on through detailed routing (six threads, three passes), fill and GDS,
and then through ``signoff run --only`` with parasitics, slack, clocks,
electrical, equiv, rtl, structure, antenna, routing and placement, after R6's
own ``signoff run`` had ended (SIGNOFF PARTIAL, 37 minutes). DRC and LVS were
not run on it.

==========================  ======================  ======================
Check                       R6 (flow of c107b37)    E4 (flow of 5dbd748)
==========================  ======================  ======================
Router markers, passes 0-2  50,720 / 11,455 /       49,928 / 10,146 /
                            9,923                   8,346
Setup, slow                 -6.64 ns, 5,481         -5.35 ns, 1,837
                            endpoints, TNS -9,593   endpoints, TNS -1,575
Setup, typ                  -1.37 ns, 136           -0.52 ns, 8
Hold, slow / fast           -0.83 / -0.74 ns        -0.61 / -0.59 ns
Hold endpoints, slow, fast  503 and 1,020           889 and 4,747
Recovery, slow              -1.93 ns, 1,626         -1.89 ns, 347
Removal, output hold        met                     -0.15 ns, -0.20 ns at
                                                    rn2_rxreq_lcrdv (fast)
Slew pins, slow             456 (7.09 ns)           105 (4.43 ns)
Capacitance pins, slow      194                     33
Antenna nets                147                     126
Shorts (routing check)      3,117                   2,577
Port-register skew, slow    0.62 ns, 168            0.75 ns, 1,198
Clock-pin slew, typ         1,806 ps, 465 pins      1,017 ps, 105 pins
equiv, rtl, structure,      pass                    pass
placement
Utilization (own check)     56.11%                  56.31%
==========================  ======================  ======================

The routed estimate of the groute stage now reads within 0.6 ns of sign-off
(-4.74 against -5.35 ns), against 3 ns before (-3.60 against -6.64 ns). The
equivalence check proves the netlist with the gate copies equal to the
synthesized one, and the rtl check passes on it. The copies' shallower trees
cut the clock-pin slew, but the port registers now spread further from the
mean arrival (1,198 over 0.5 ns). The copies moved the hold misses: the worst is 0.2 ns
smaller, but more endpoints miss (889 against 503 at slow, 4,747 against 1,020
at fast), most on scan inputs of the port receive slots, and two new kinds
appear (removal at port registers, and output hold at
rn2_rxreq_lcrdv). E4's own RC check passes on every layer (Metal2 +0.3%,
Metal3 +0.1%, Metal4 +0.6%, Metal5 +0.7% against the extraction), and its
1,000 longest nets are 80.4% off on the placement estimate and 13.3% on the
global-route estimate (R6: 83.6% and 30.8%), so the net part still fails. The
stage margins still fail on all 500 worst endpoints (from -4.62 ns).

Hold repair on the routed estimate
----------------------------------

repair_timing -hold (margin 0.05 ns) on E4's groute database, on the routed
estimate and without rerouting, ended in 15 minutes, where R3's had made no
progress in 70:

.. code-block:: text

   [INFO RSZ-0046] Found 10706 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 6423 hold buffers.

==========================  ==================  ==================
E4 routed estimate          Before              After
==========================  ==================  ==================
Hold WNS / TNS              -0.89 / -3,052 ns   -0.63 / -29 ns
Setup WNS / TNS             -4.74 / -1,513 ns   -4.98 / -3,781 ns
Design area (flow report)   2,561,932 um2       2,666,847 um2
==========================  ==================  ==================

The worst hold endpoint stayed at u_port3.u_rxdat.g_slot[2].stored[155] (scan
input), and the 6,423 delay cells cost 0.24 ns of setup and 4% of area, so
GRT_HOLD_REPAIR stays 0. The misses left sit on the port registers, whose
clock arrivals E4 spreads wider than R6 (port-register skew 0.75 ns), so the
tree is the first place to look.

Not run
-------

- E6 and E1 were not routed in detail. E4 had no DRC, LVS, bench, gatesim,
  power or crossings run, so the flow of 5dbd748 has no full sign-off yet.
  E4 placed on three threads, routed globally on four and in detail on six,
  so ``make signoff`` at eight threads will not repeat its figures exactly.
- More congestion rounds (30 instead of 8) on R6's tree were stopped after 15
  rounds and 22 minutes without a figure.
