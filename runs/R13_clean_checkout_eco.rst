R13: the ECO stage of a clean checkout
======================================

R13 is a clean checkout of commit 0469f19 on eight threads, run as ``make signoff``. Its stages up
to the detailed route are R12's, whose stamps the commit keeps (R12's folder, with R9's stages to
the clock tree). So R13 ran the ECO stage of the present flow: the diodes off their nets for
``repair_design``, the rebuffer chains removed, the setup repair on every violating endpoint with
five passes, hold repair, and then a reroute of the whole block.

ECO stage
---------

The repairs repeated R12's exactly, and the whole-block reroute gave most of them back. The stage's
summary (``reports/eco/eco.txt``, 272 minutes):

.. code-block:: text

                                            before       design        setup         hold        after
   Setup, slow WNS (ns)                     -3.292       -2.572       -1.988       -1.988       -3.002
   Setup, slow TNS (ns)                     -972.8       -917.7       -166.3       -217.7       -766.2
   Setup, slow endpoints                      1542         1475          387          533         1080
   Hold, slow endpoints                        253          255          268            0           23
   Hold, fast endpoints                        409          413          424            0          134
   Slew violators                               40            0            5            5           77

   Nets rerouted: 99475 (every net)
   Router markers after each route: 53, 106 (passes capped at 5)
   Antenna nets after each route: 104, 9 (1 repair rounds)
   SRAM A_DIN worst slew at typ, after: 1.095 ns, 10 of 416 pins over the limit

The route lost 1.01 ns of setup, against 0.19 ns in R11 (-2.35 to -2.16 ns). Its pass 3 spent
1 hour 57 minutes on one thread at the last tenth of the die (R11: 11 minutes for the pass), so the
stage took 272 minutes instead of 161. The router's markers are fewer than in any earlier ECO
(106; R11: 199).

Sign-off
--------

The make was stopped when the final stage began, since a full sign-off would not have ended in
the time left and two sign-off runs do not fit in the machine's memory. The final stage and GDS
were then built on their own, and ``signoff run --only rtl,slack,electrical,antenna`` (three
threads) found:

- setup at slow -2.87 ns on 872 endpoints (TNS -665 ns), worst from ``u_databuf.channel_bank[2]``
  to ``u_port0.txdat_flit[168]``;
- hold -0.055, -0.141 and -0.215 ns at slow, typ and fast, on 10, 35 and 82 endpoints;
- output hold at fast -0.002 ns on one port;
- slew 28, 15 and 10 pins at slow, typ and fast, capacitance 6, 3 and 2 pins;
- 9 antenna nets;
- ``rtl`` passes (7 of 7 items).

R13 is worse than R11 and F5 in setup and hold, so the flow's default, with the fix round left out,
does not reproduce R11's timing. The whole-block reroute varies by about 1 ns between two netlists
that differ only in the ECO's buffering. R13's ECO database is kept for a fix round.

What was not run
----------------

The own checks, the views and the sign-off checks other than the four named above were not run on
R13.
