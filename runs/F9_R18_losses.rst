F9: causes of R18's losses and the fix round's mends
====================================================

R18, the layout of the present RTL, is slower than R14 on setup at slow and typ, on hold inside the
block, on port-register skew, clock-pin slew and slew pins, and it has one pin over the fanout
limit. This record traces each loss to the stage that made it, on R18's own databases, and tries
mends from that stage on. The fix round of trial F12 and the tree stage's moved delay cells of trial
T7 are part of the flow from commit 8eb894e on. The other trials of the tree stage and of the
placement are recorded here and are not part of the flow. No new layout of the present RTL has been
built from a clean checkout with these mends, so the README's figures are still R18's.

Every probe ran on a copy of R18's stage databases with the flow's libraries, corners and SDC. The
trials ran in scratch clones of commit 0aa59d7, each from the R18 database that its first changed
stage reads: the fix round from ``6_eco.odb``, the tree stage from ``3_place.odb``, global placement
from ``2_pdn.odb``.

Causes
------

**Worst setup path.** Sign-off's worst path of R18 runs from the input ``rn1_rxdat_flit[85]``
through three hold delay cells to ``u_port1.u_rxdat.g_slot[2].stored[85]``:

.. code-block:: text

   4.1000    7.7604 ^ input external delay
   0.3597    8.1201 ^ rn1_rxdat_flit[85] (in)                     304.5 fF
   1.7525    9.8727 ^ hold23251/X (sg13g2_dlygate4sd3_1)          222.9 fF
   2.2512   12.1239 ^ hold18265/X (sg13g2_dlygate4sd3_1)          259.3 fF
   1.8041   13.9280 ^ hold22780/X (sg13g2_dlygate4sd3_1)          133.8 fF
                                      -3.4868   slack (VIOLATED)

The same path holds at fast with +1.557 ns to spare, so the cells give far more delay than hold
needs. Three things stack up on it:

- The port's registers stand far from its pin. The pin is at (0, 1608.5) um and the four slot
  registers at about (367, 1005) um. Port 1's rxdat cells spread from y 849 to 1582 um (10th to
  90th percentile) against pins from 1296 to 1879 um. The cells sit there from global placement on,
  pulled by the queue's read path towards the data buffer's write queues in pin channel 2.
- At the tree stage those registers are clocked late. On ``4_0_tree.odb`` (placement estimate, both
  corners loaded as the flow loads them) the input budget's reference register is clocked at 2.60 ns
  at slow and the four slot registers of that bit at 3.28 to 3.54 ns, so hold at the input fails
  by 0.22 to 0.47 ns there, and the tree stage's hold repair put in ``hold18265``.
- The hold repair places each delay cell midway between the driver and its loads. ``hold23251`` (fix
  round) stands at (92.2, 1485.5) um, halfway between the pin and ``hold18265`` (185.3, 1311.7) um,
  and ``hold22780`` (fix round) at (270.2, 1171.8) um, halfway between ``hold18265`` and the register.
  Each weak cell then drives half of a long wire. The fix round needed 0.12 ns more at fast on this
  input (-0.118 ns after its port buffers), and its two cells give 1.16 ns at fast after its route
  (0.52 and 0.64 ns on the round's own extraction).

**Hold inside the block.** The worst hold path, ``u_ctx.mask_data[23]`` to
``u_mem_issue.stream_mask[23]``, is launched through the gated branch of ``u_ctx.mask_clock`` and
captured on the register tree, whose trees split at the clock port. The fix round met hold on its
own estimate (+0.060 ns at slow) and lost it in its route (-0.157 ns on 54 endpoints). On the
round's own extractions, before and after:

================================  ===============  ===============
``stream_mask[23]``, slow         ECO database     fix database
================================  ===============  ===============
launch clock arrival              3.386 ns         3.246 ns
capture clock arrival             4.017 ns         4.092 ns
hold slack                        +0.058 ns        -0.157 ns
================================  ===============  ===============

The round routed every port and SRAM net again, the ``clk_core`` port net among them, which feeds
both the gated trees and the register tree, and no other net of these two clock paths.

**Fanout.** ``wire6538`` (sg13g2_buf_4) drives nine SRAM hold cells of bank 0 slice 2. The
placement stage's long-wire repair put it in, and no later repair split it. Sign-off counts loads
without antenna diodes, and the flow's fix round did not.

**Slew.** 35 of R18's 38 slew pins at slow lie on the two nets of ``test_mode``. The fix round's
``port_buffer22758`` (sg13g2_buf_2) drives 20 reset bypass gates across the die on 0.73 pF of wire
(23 pins over, worst 2.683 ns). repair_design leaves that net alone because the case analysis holds
it constant. The port net kept the 109 antenna diodes of those gates, 0.92 pF in all (12 pins over).
The other three are SRAM data inputs. One of them, ``u_ctx.u_ctx_a.u_macro/A_DIN[37]`` (0.625 ns,
limit 0.595), was within its limit before the fix round and over it after the round routed its net
again.

**Capacitance and output setup.** ``u_port0.txdat_flit[4]`` stands at (18, 1281) um, 656 um south
of its pin at (0, 1937) um, in port 1's quarter, and drives 357.9 fF to its port buffer beside the
pin. Port 0's txdat registers spread from y 1361 um (10th percentile) while its pins start at
1931 um.

**Clock tree.** On R18's placement (tree stage, placement estimate, slow):

- The builder clusters the clock gates of its macro tree up to four across 1,569 um
  (``CTS-0029``), and it pushes tree buffers out of the macro column to its east edge, from where
  long nets run back west: ``clkbuf_4_2_0_clk_core`` at (1320, 1603) um drives
  ``clkbuf_leaf_4_clk_core`` at (156, 820) um, a net that routes over 3,558 um (637 fF). That branch
  clocks ``u_port2.u_rxdat.g_slot[2].stored[104]``, the latest port register at sign-off (4.112 ns
  against a mean of 3.486 ns).
- ``u_databuf.bypass_data[56]``'s leaf buffer ``clkbuf_2_2_0_u_databuf.bypass_clock_clone3`` stands
  on the column's east edge at (1358, 866) um and its seven registers west of the column at x 456 to
  489 um. The placement's gate copies put four east registers under the west copy, and the builder
  centred that tree in the column. The net routes over 1,759 um (405 fF): 227 ps of slew at slow on
  the tree's estimate, 460 ps at typ in sign-off.
- The register tree's top buffer ``clkbuf_regs_0_clk_core`` was legalised into pin channel 3 at
  (918, 1270) um, and its two nets routed over 905 and 1,003 um, three times their estimate. The
  register tree moved from +0.078 ns against the mean at the tree stage to +0.230 ns on the final
  layout, and the branches split at the clock port, so the 5% derate applies to the whole 3.3 to
  4.1 ns of each clock path.

Fix round mends (trials F9, F11, F12)
-------------------------------------

Each trial ran the fix round on R18's ECO database on six threads, then the route repair, and
``signoff run --only slack,routing,antenna,electrical,clocks`` (-j 6) on its final layout. F9's
round:

- keeps the wires of port, SRAM and clock nets unless it changes their pins or moves their cells
  (``FIX_KEEP_PIN_WIRES``);
- moves each new delay cell beside its loads and repairs hold once more (``HOLD_CELL_REACH``, in
  the ECO stage too);
- splits a net over the fanout limit without its diodes (``FIX_FANOUT_LIMIT``);
- gives an input with more logic loads than that limit a sg13g2_buf_8 port buffer
  (``FIX_PORT_WIDE_BUFFER``).

F11 adds to F9 that an input port's antenna diodes follow its logic loads onto the port buffer's
output, so that the port net no longer runs to them. F12 adds to F11 that an output whose register
stands more than 200 um from its pin gets a sg13g2_buf_8 port buffer beside the register
(``FIX_PORT_BUFFER_REACH``; 286 of the 1,121 port buffers). F12's round is the flow's from commit
8eb894e on.

The rounds' summaries (``reports/fix/fix.txt``, on each round's own extraction after its route) and
the route repairs:

================================  ================  ================  ================  ================
Fix round and route repair        R18               F9                F11               F12
================================  ================  ================  ================  ================
setup at slow after the route     -3.139 ns         -3.168 ns         -3.087 ns         -3.099 ns
setup endpoints, TNS              1,367, -974.2 ns  1,152, -836.1 ns  1,161, -828.2 ns  1,160, -825.9 ns
hold at slow after the route      -0.157 ns (54)    +0.064 ns         +0.050 ns         +0.061 ns
hold at fast after the route      -0.087 ns (108)   +0.005 ns         +0.007 ns         +0.011 ns
slew / capacitance violators      88 / 3            18 / 5            10 / 8            0 / 2
nets routed again                 4,960             1,238             1,238             1,238
router markers, two routes        58, 114           22, 44            32, 54            22, 44
antenna nets, two routes          157, 4            47, 3             48, 2             24, 2
round's time                      28 min, 12 thr.   40 min            37 min            49 min
route repair: markers, antenna    0, 1              0, 1              0, 2              0, 0
================================  ================  ================  ================  ================

Sign-off of each final layout (R18 from its full run):

==================================  ================  ================  ================  ================
Item                                R18               F9                F11               F12
==================================  ================  ================  ================  ================
setup at slow (ns)                  -3.487            -3.010            -2.927            -2.934
setup endpoints, TNS (ns)           1,273, -890.0     1,051, -744.0     1,060, -735.2     1,064, -732.9
setup at typ                        -0.656 ns (4)     met               met               met
hold at slow, typ, fast             -0.096, -0.048,   met               met               met
                                    -0.050 ns
output setup at slow                met               -0.409 ns (1)     -0.142 ns (1)     met
output hold                         met               met               met               met
slew pins, slow/typ/fast            38 / 1 / 1        7 / 0 / 0         8 / 0 / 0         0 / 0 / 0
capacitance pins, slow/typ/fast     3 / 1 / 0         4 / 4 / 1         8 / 4 / 3         2 / 1 / 0
fanout pins                         1                 0                 0                 0
antenna nets                        1                 1                 2                 0
routing                             clean             clean             clean             clean
port skew at slow / typ (ns)        0.626 / 0.527     0.693 / 0.581     0.686 / 0.577     0.691 / 0.581
clock-pin slew at typ               459.98 ps         457.82 ps         457.8 ps          458.85 ps
==================================  ================  ================  ================  ================

.. code-block:: text

   F12:
   OPEN  slack        setup/func/slow_1p08V_125C: -2.9335 ns, u_databuf.stage_source[0]$_DFF_PN0_/Q
                      to u_databuf.command_bank$_DFFE_PN0P_/D; 1064 of 38100 endpoints miss, by
                      732.9 ns in all
   OPEN  electrical   capacitance/func/slow_1p08V_125C: 2 pins over; worst
                      u_rsp.stage_tag[40]$_DFF_PN0_/Q 680.7 fF (at most 600),
                      u_port2.txdat_flit[168]$_DFF_PN0_/Q 330.2 fF (at most 300)
   FAIL  antenna      pending/*: nothing fails under the pending row merced_hn:antenna: remove the row
   PASS  routing      6 of 6 items passed

In every trial the worst path is now the data buffer's staged sender, and the input paths are off
the top of the list. F9 and F11 left port 0's outgoing data registers driving their port buffers
beside the pins: ``u_port0.txdat_flit[14]`` at (23, 1246) um drove 486.7 fF to its buffer at
(30, 1967) um in F9, which gave the output setup miss, the worst capacitance pin and two of its
seven slew pins. With the buffer beside the register (F12) output setup is met and no pin is over
its slew limit. The antenna row of signoff/pending stays, since it is R18's. Port skew in F9 to F12
is 0.06 to 0.07 ns worse than R18's: the same register is clocked 0.10 ns later, on clock nets
that kept the ECO stage's routes, and that was not traced further. DRC, LVS and the rest of
sign-off were not run on the trials.

Trials not taken into the flow
------------------------------

- F10: F9 with a setup repair in the fix round that only resizes (``-skip_buffering
  -skip_gate_cloning``, every violating endpoint, three passes). It took the estimate from -3.116 to
  -2.230 ns (475 cells resized, 612 pin swaps), routed 3,334 nets again, and after its route read
  -4.205 ns (TNS -1,084 ns), worse than F9. It was stopped before its route repair. As in F3 and F4,
  the nets that the repair touches route longer than their estimate.
- T4 to T7: the tree stage on R18's placement, then the routing stage, three threads each (T4
  four). The stage figures come from each run's own reports. Clock-pin slew comes from probes at
  slow with one corner loaded, on the placement estimate after the tree and on the global-route
  estimate after the routing stage.

  ======================================  =========  =========  =========  =========  =========
  Tree stage and routing stage            R18        T4         T5         T6         T7
  ======================================  =========  =========  =========  =========  =========
  gate clusters of 8 within 200 um                   yes
  register-tree top beside its load                  yes        yes        yes
  leaf buffers moved across the column               yes        yes        yes
  delay cells moved beside their loads                                     yes        yes
  setup after the tree stage (ns)         -1.96      -1.73      -1.92      -1.79      -1.79
  clock pins over 150 ps, tree stage      60         34         34         34         60
  ``bypass_data[56]`` slew, tree stage    227 ps     83 ps      83 ps      83 ps      227 ps
  routing stage repair, WNS (ns)          -4.156 to  -3.671 to  -3.920 to  -3.843 to  -3.878 to
                                          -3.234     -4.225     -3.770     -3.653     -2.922
  routing stage repair, TNS after (ns)    -1,633     -1,778     -1,508     -1,428     -1,339
  setup at the end of the stage (ns)      -3.58      -4.74      -4.81      -3.32      -3.23
  hold at slow / fast, end of the stage   -0.24 /    -0.46 /    -0.42 /    -0.38 /    -0.45 /
  (ns)                                    -0.32      -0.39      -0.57      -0.49      -0.17
  overflow, first / last route            197 / 227  312 / 289  220 / 197  201 / 217  206 / 205
  worst clock-pin slew, routing stage     552 ps     443 ps     443 ps     445 ps     565 ps
  ======================================  =========  =========  =========  =========  =========

  T4 (the full mend of the tree's clustering and buffer sites) took port registers more than
  0.5 ns from the mean at slow from 74 to 0 after the builder and from 633 to 51 on the
  global-route estimate. At the routing stage, though, the gated trees sat 0.24 ns after the
  register tree, and setup fell by 1.2 ns. T5 and T6 mend the bypass data's clock-pin slew but
  leave the port skew as it was. T7 moves only the delay cells of the tree stage's hold repair
  (1,684 of its 1,903) beside their loads. Its second repair found no hold miss, and it ends the
  routing stage 0.35 ns better on setup than R18, with the hold that the ECO stage repairs 0.21 ns
  worse at slow and 0.15 ns better at fast. T7's move is part of the flow (``HOLD_CELL_REACH``,
  flow/load.tcl). T4 to T6 are not.

  T7 went on with commit 8eb894e's detailed route and ECO stage (six threads). The ECO stage read
  -2.773 ns (TNS -799.1 ns) on the extraction of its detailed route, where R18 read -3.438 ns
  (TNS -1,118.7 ns), and its setup repair reached -2.114 ns on its estimate (R18: -2.173 ns). Its
  hold repair found 2,826 endpoints, moved 849 delay cells beside their loads, and its second
  repair found no hold miss. The stage's whole-block route was still running when this record was
  written, so its figures after the route are not known.
- P20: one placement region and group for each port in its quarter of the west strip during global
  placement, with the read muxes of each queue. Port 1's rxdat cells then lay at y 1329 to 1665 um
  and its input nets fell from 109.5 to 59.2 mm, global-route overflow fell from 197 to 94, but
  setup fell at every stage: -1.17 against -0.80 ns at placement, -2.33 against -1.79 ns after the
  tree, -4.04 against -3.23 ns after the routing stage's repair. The tree stage added 2,158 hold
  cells instead of 1,903, and the input budgets' reference register came 0.6 ns later, which is not
  explained yet. The installed placer also counts every blockage into each region's fixed area, so
  the trial had to stand fixed filler cells in for the blockages during global placement.

Still open
----------

Against R14's figures, the present fix round (F12) on R18's ECO database leaves setup at slow
(-2.934 against -2.254 ns), port-register skew (0.691 against 0.594 ns at slow, 0.581 against
0.361 ns at typ) and clock-pin slew (458.85 against 209.6 ps). Their causes above lie in the
placement of the ports' registers and in the tree stage, and the trials there have not yet found a
mend that keeps setup. None of these trials built a layout from a clean checkout, and DRC, LVS,
the own checks and the rest of sign-off did not run on them.
