F5 and F6: a fix round without setup repair, and port buffers
==============================================================

Trials F3 and F4 met hold at every corner with the fix round, but lost about 2 ns of setup when
the round routed the nets that its setup repair had changed (run record F1). F5 and F6 run the
round on the same database, run R11's ECO database, without the setup repair and without the
removal of rebuffer chains. They repair slew, capacitance, fanout and hold only, and F6 also puts
a buffer between each switching port and its logic.

F5: slew, capacitance, fanout and hold only
-------------------------------------------

F5 is the fix round of commit 0469f19 with ``FIX_ROUND=1 FIX_REPAIR_ENDPOINTS=0 ECO_CHAIN_LENGTH=0``
on make's command line, on six threads. Its summary (``reports/fix/fix.txt``, 100 minutes):

.. code-block:: text

                                            before       design        setup         hold        after
   Setup, slow WNS (ns)                     -2.156       -2.036       -2.036       -2.036       -2.081
   Setup, slow TNS (ns)                     -539.9       -479.3       -479.3       -479.2       -545.9
   Setup, slow endpoints                       904          808          808          808          872
   Hold, slow endpoints                          5            8            8            0            0
   Hold, fast WNS (ns)                      -0.204       -0.202       -0.202        0.050       -0.028
   Hold, fast endpoints                         81           90           90            0           21
   Slew violators                               37            0            0            0          110
   Capacitance violators                         7            0            0            0           12

   Buffers beside SRAM inputs: 19
   Nets rerouted: 5160 (changed nets, port and SRAM nets)
   Router markers after each route: 111, 222 (passes capped at 4)
   Antenna nets after each route: 120, 4 (1 repair rounds)
   SRAM A_DIN worst slew at typ, after: 0.411 ns, 0 of 416 pins over the limit

The repairs changed few nets (6 buffers from ``repair_design``, 19 beside SRAM inputs, 4 at
drivers left over the limits and 219 hold buffers), so the route kept nearly all of setup: -2.04
ns before it and -2.08 ns after, where F4 went from -1.71 to -3.77 ns. The flow's slew count
includes the antenna diodes' inputs on the violating nets, which sign-off reports as one pin each.

``signoff run --only slack,electrical,antenna`` on F5 (six threads, 6 minutes):

- setup at slow -1.919 ns on 709 endpoints (TNS -455 ns), the best so far (R11: -2.00 ns), worst
  from ``u_tracker.g_entry[17].u_entry.collecting`` to ``u_rsp.upper_mask[16]``;
- hold met at every corner in both modes, worst +0.0057 ns at fast at a context SRAM's data input;
  setup at typ +0.44 ns, output setup and hold, recovery and removal met;
- slew 13 pins at slow (3.32 ns at ``_074977_/C1``, at most 2.507) and none at typ or fast;
  capacitance 11, 8 and 2 pins at slow, typ and fast (439 fF at ``fanout18308/X``);
- 4 antenna nets (ratios up to 225.3, at most 200);
- ``port_buffers``: 1,148 ports meet logic with no buffer or pad between.

The last item is not new. R10's full sign-off counts 1,147 such ports, and R11, F3 and F4 count
1,148. A probe on F5's final database finds 1,046 output ports driven straight from their port
registers, whose output also feeds the next register's scan input (for example
``rn0_txdat_flit[5]``), 41 input ports with a register beside their hold cell, and a few more at
inverters. The electrical check had been open for slew and capacitance, and this item had not
been read.

Full sign-off of F5
-------------------

``signoff run`` on F5 (eight threads, beside R13's ECO and trial F6):

=============  =======================================================================
Check          F5
=============  =======================================================================
slack          setup at slow -1.919 ns (709 endpoints); every other item passes
electrical     as above, with ``port_buffers``
antenna        4 nets
routing        107 violations, all but two at the macro column's top west corner
lvs            9 shorts (R10: 16)
drc            15 markers (M4.b 7, V4.b 4, M2.b, M3.b, M4.e, M5.b), at the router's
               violations (R10: 25)
clocks         port-register skew 0.74 ns at slow (762 of 6,130 over 0.5 ns), clock-pin
               slew 533 ps at typ (105 pins)
rtl            **fails**: 3,566 of 18,043 registers' next states and 38 SRAM inputs differ
               from the RTL, 43 RTL registers without a partner
=============  =======================================================================

Lock, design, size, structure, placement, bench, grid, crossings, equiv, coverage, parasitics,
macros, corners, power, gatesim (24 of 24 items), IR drop, mutants, exceptions, constrained and
sdc pass. The ``rtl`` check compares the final netlist with the RTL, register by register. R10
passes it, and ``signoff run --only rtl`` on R11's final layout, the database that F5 starts from,
passes it too (7 of 7 items, 24 minutes). The SRAM inputs named are ``A_ADDR[1]`` of all six
data-buffer macros and ``A_DIN[32]`` to ``A_DIN[47]`` of two of them.

Two probes on the databases (scripts outside the repository) found no logic change. F5 has exactly
the 18,235 sequential cells of R11 and of the detailed route, by name. For every input pin of a
cell other than a buffer or delay cell, and for every output port, a walk back through buffers and
delay cells to the first other driver gives the same driver in F5's final database as in R11's, on
all 219,537 pins, clock nets included. So the fix round added and moved buffers only, and the
difference that the check reports is not explained by the netlist. F6, the same round with port
buffers on the same database, and R13 pass the check (7 of 7 items each), and
``signoff run --only rtl`` on F5's own files, run alone afterwards, passed as well (7 of 7 items,
1,392 seconds). So the check gave two verdicts on the same layout. The full run's verdict is
SIGNOFF FAIL (21 checks pass; failed ``rtl`` and ``record``, whose recorded setup slack is R10's),
and the ``rtl`` row of signoff/pending is a ``tool:`` row.

F6: port buffers
----------------

Commit dbbda1a makes F5's settings the round's defaults and adds ``flow/port_buffers.tcl``: before
the repairs, each output port whose net reaches logic gets an ``sg13g2_buf_2`` that drives the port
alone, and each input port gets one in front of its logic loads. Ports held by tie cells do not
switch and get none, and the input hold cells already count as buffers. A probe on F5's database
inserted 1,151 buffers in a second. With placement estimates the worst output slack went from
+2.13 to +1.80 ns, and the legalizer placed every buffer.

F6 is the fix round of dbbda1a with ``FIX_ROUND=1`` on four threads, on R11's ECO database
(130 minutes):

.. code-block:: text

                                            before       design        setup         hold        after
   Setup, slow WNS (ns)                     -2.156       -2.036       -2.036       -2.036       -2.073
   Setup, slow TNS (ns)                     -539.9       -479.3       -479.3       -479.2       -554.4
   Hold, slow endpoints                          5            8            8            0            0
   Hold, fast WNS (ns)                      -0.204       -0.202       -0.202        0.050       -0.032
   Hold, fast endpoints                         81           90           90            0           24
   Slew violators                               37            0            0            0           87
   Capacitance violators                         7            0            0            0            7

   Port buffers: 1151
   Nets rerouted: 5164 (changed nets, port and SRAM nets)
   Router markers after each route: 122, 246 (passes capped at 4)
   Antenna nets after each route: 144, 3 (1 repair rounds)

``signoff run --only slack,electrical,antenna,rtl`` on F6 (six threads):

- ``port_buffers`` passes;
- setup at slow -1.919 ns on 731 endpoints (TNS -460 ns), as in F5; hold met at every corner in
  both modes;
- output setup at slow misses by 0.029 ns at ``rn0_txdat_flit[21]``, whose port register now
  drives 381 fF of wire to the buffer at the pin;
- slew 86 pins at slow (F5: 13), worst 3.28 ns at ``_074977_/C1`` as in F5. Of the 87 lines in the
  slow report, 82 are antenna diodes' inputs on the violating nets, so the count follows the diodes
  of a few nets rather than new nets. Capacitance 7, 4 and 1 pins at slow, typ and fast;
- 3 antenna nets;
- ``rtl`` passes (7 of 7 items, 26 minutes).

The port buffers sit at the pins, and some port registers lie hundreds of micrometres from theirs,
so the register now drives the long wire into one buffer input. Placed at the placement stage,
the buffers and the registers would be placed together.

What changed
------------

- Commit dbbda1a: port buffers in the fix round (``FIX_PORT_BUFFER``), and the round without setup
  repair or chain removal (``FIX_REPAIR_ENDPOINTS`` = 0, ``FIX_CHAIN_LENGTH`` = 0).
- Commit 9dc4577: the fix round is part of the default flow (``FIX_ROUND`` = 1).
- Not run: the own checks and views on F5 and F6, and a full sign-off of F6 or of the default flow
  from a clean checkout.
