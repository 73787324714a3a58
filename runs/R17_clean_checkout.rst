R17: the present RTL from a clean checkout
==========================================

R17 lays out the RTL of commit 81cc401 with the flow of commit 779727d, from synthesis, in a
clean checkout of commit e7205b5, whose RTL, flow and settings have the same content. R16 and its
rebuild got as far as the ECO stage before their folders were lost with the machine. Each stage
ran on R16's thread count, so that R16's figures could be checked on the way: power grid on ten
threads, placement on three, tree and routing stage on ten, and the detailed route and every later
stage on twelve.

Layout
------

==================================  ===========================  ===========================
Stage                               R17 (e7205b5)                R16 (779727d)
==================================  ===========================  ===========================
synthesis                           74,048 logic cells           74,048
placement, last line of the log     -0.80 ns, TNS -69.21 ns      -0.80 ns, TNS -69.2 ns
clock tree, before / after repair   -1.966 / -1.791 ns           -1.966 / -1.791 ns
routing stage, repair               -4.156 to -3.234 ns          -4.16 to -3.23 ns
global route, first overflow        197 (48.38%)                 197 (48.38%)
detailed route, passes 0 to 4       55,543 to 22 violations      55,543 to 22
ECO stage, setup at slow            -3.438 ns (1,623 endpoints)  -3.438 ns (1,623)
                                    to -2.173 ns (457)           to -2.173 ns (457)
ECO stage, hold at fast             2,093 to 7 endpoints         2,093 to 7
                                    (worst -0.057 ns)            (worst -0.057 ns)
ECO stage, global route overflow    257 (49.08%)                 not reached
ECO stage, detailed route           53,062 to 34 violations      not reached
ECO stage, antenna nets             145 after its route          not reached
==================================  ===========================  ===========================

Every figure that R16 reached came out the same, as far as R16 had gone, so the flow repeats at
a fixed thread count from a clean checkout. The machine of this run was slower than the one of
R16's rebuild: placement took 69 minutes (15:40 to 16:49, against 41), the tree and routing stage
41 (against 27) and the detailed route 59 (17:30 to 18:29, against 31).

The ECO stage (18:32 to 20:21, 111 minutes) repaired setup and hold on the extracted detailed
route, then routed the whole block again: globally with an overflow of 257, and in detail in
five passes from 53,062 to 34 violations. Its antenna round found 145 nets over the ratio,
repaired them and routed again, which left 10 antenna nets and 56 router violations (14 metal
spacing and 42 shorts). Most of those lie on Metal4 around the data buffer's bank 1 slice 2 macro
(x 600 to 800 um, y 1,100 to 1,500 um), not at the top west corner where R16's detailed route
left its 22. The stage's own summary, on its extraction of each database:

.. code-block:: text

                                   before   design    setup     hold    after
   Setup, slow WNS (ns)            -3.438   -3.330   -2.173   -2.173   -3.121
   Setup, slow endpoints             1621     1535      426      455     1154
   Hold, slow WNS (ns)             -0.261   -0.297   -0.640    0.053   -0.086
   Hold, fast WNS (ns)             -0.329   -0.332   -0.332   -0.057   -0.141
   Hold, fast endpoints              2091     2149     2151        7       24
   Slew violators                     110        0        3        3       85
   Capacitance violators                8        0        0        0        7
   Router markers after each route: 34, 56 (passes capped at 5)
   Antenna nets after each route: 145, 10 (1 repair rounds)

R14's ECO stage on e828572's RTL ended at -2.66 ns with hold failing on 3 slow and 10 fast
endpoints and 0 router markers (run record R14). R17 loses 0.95 ns of setup to the whole-block
reroute, against 0.63 ns in R14 (-2.029 to -2.660 ns), and leaves 56 markers to the fix round. Why the reroute costs
so much more here was not examined. The fix round started at 20:21 from R17's ECO database and
was stopped with the run, before its first route, so R17 ends with ``6_eco.odb``.

What did not run
----------------

The fix round, the fill and GDS, the hand-off views, the full ``signoff run`` and the own checks
have not run on this RTL. So the setup, hold, electrical, antenna, skew, slew, layer RC and stage
margin figures of the present RTL at sign-off are not known, and none can be set beside R14's.
