R10: the clean checkout through the ECO stage
==============================================

R10 continues run R9 in R9's folder, on eight threads. The stages up to the clock tree are
R9's: their stamps, which hold the content of every input, are the same at commit a866b5b,
so ``make`` kept them. The routing, detailed-route and ECO stages are those of a866b5b,
followed by fill and GDS. New against R9 are the detailed route that stops after pass 4
(commit 51ce583, because R9's pass 5 had run on one thread for over an hour) and a global
route of the whole block after the routing stage's repairs in place of the incremental one.

Routing stage
-------------

R9's routing stage had repaired setup from -4.82 to -2.68 ns on the routed estimate and then
ended at -4.84 ns. A probe that loaded R9's database and routed it again gave -2.97 ns, so
R10 routes the block afresh after the repairs instead of incrementally. It gained nothing:

=============================================  ==============  ==========
Point in the stage                             Setup WNS (ns)  Overflow
=============================================  ==============  ==========
first global route                             -4.815          217
after repair_design and setup repair (16 min)  -2.681
second global route, same session              -4.78           215
after the antenna round (241 jumpers, 1,216    -4.90
diodes)
=============================================  ==============  ==========

Probes on R10's own database then showed where the loss comes from. Read back in a new
session, the routes that the stage stored give -4.90 ns. A global route in that session
gives -2.94 ns, and a second global route in the same session -3.84 ns, with the same
settings. ``-critical_nets_percentage 10`` gave exactly the same figures. So a second
``global_route`` in one session routes worse than the first, and the stage's route after its
repairs was always a second one. On the stored routes the worst path has a
``sg13g2_nand4_1`` in the snoop unit's forward control that drives 0.20 pF at 3.5 ns of
slew (2.79 ns of delay), and on the first new route the worst path is another, the data
buffer's write enable of bank 0 (-2.94 ns). Commit e9d699f moves that route into a session of its own
(``flow/groute_route.tcl``). Trial G1 ran that commit's routing stage on R9's clock tree on
six threads: the repairs gave the same -2.681 ns, and the route in its own session -3.56 ns
(overflow 227), which the antenna round (246 jumpers, 1,191 diodes) left at -3.56 ns, against
R10's -4.90. No detailed route has used it yet.

Detailed route
--------------

Passes 0 to 4 left 49,618, 15,921, 13,436, 433 and 117 markers (R9: 49,800, 15,639, 13,655,
406 and 98) in 67 minutes.

ECO stage
---------

The ECO stage's summary (``reports/eco/eco.txt``):

.. code-block:: text

                                         before       design        setup         hold        after
   Setup, slow WNS (ns)                     -3.827       -3.507       -2.224       -2.224       -3.153
   Setup, slow TNS (ns)                     -977.1      -1297.6       -249.2       -267.1       -643.0
   Setup, slow endpoints                      1517         1693          467          508          995
   Hold, slow WNS (ns)                      -0.977       -0.977       -0.977        0.055       -0.145
   Hold, slow endpoints                        189          189          190            0           16
   Hold, fast WNS (ns)                      -0.399       -0.399       -0.399        0.050       -0.067
   Hold, fast endpoints                        303          304          313            0           35
   Slew violators                               53            0            6            6           31
   Capacitance violators                         5            0            5            5           13
   Instances                                103222       103324       103411       104193       104777

   Nets rerouted: 99616 (every net)
   Router markers after each route: 108, 223 (passes capped at 5)
   Antenna nets after each route: 89, 7 (1 repair rounds)
   Stage time: 160 min
   SRAM A_DIN worst slew at typ, after: 1.015 ns, 13 of 416 pins over the limit

Extracted, R10 entered the ECO at -3.83 ns where V11 entered at -4.61 ns (R8's database).
The repair on every violating endpoint with five passes took 18.9 minutes to -2.22 ns, and
hold met at both corners. The whole-block reroute gave back 0.93 ns (V11: 0.97 ns), and
setup ended at -3.15 ns with 995 endpoints, hold at -0.15 ns at slow (16 endpoints) and
-0.07 ns at fast (35). The global route's antenna round (458 diodes) left 89 nets over the
ratio after the first detailed route, against 458 in V11, and the round after it 7 nets.
Its 126 diodes took the markers from 108 to 223 (V11: 622 diodes, 168 to 355). The worst
setup endpoints are ``u_port0.txdat_flit[168]`` (-3.15 ns), the clock gate of data-buffer
slot 0 of bank 1 (-2.87 ns), ``u_databuf.read_stage_whole`` and the request arbiter's
``pick_flit``.

Checks
------

``make -k -j 4 scan-shift fourstate utilization clock-tree topmetal2 rc-correlation
stage-margins pin-table picture RUN=R10 THREADS=3`` in R10's folder:

==============  ======  =================================================================
Check           Result  Figures
==============  ======  =================================================================
scan shift      PASS    8 chains of 1,607 to 2,323 flops, 17,868 flops
four-state      PASS
utilization     PASS    56.54% (target at least 56%)
clock tree      PASS    both modes
TopMetal2       PASS    nothing drawn on TopMetal2 or TopVia2
layer RC        FAIL    every layer within 5%; 1,000 longest nets 65.4% (placement) and
                        17.0% (global route) mean error
stage margins   FAIL    491, 423 and 118 of the 500 worst endpoints beyond the margins of
                        placement, the tree and global route
==============  ======  =================================================================

``signoff run signoff/merced_hn.toml --only slack,clocks,electrical --out ... -j 3``:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -2.9743 ns (at least 0), u_databuf.byte_bypass[10]$_DFF_PN0_/Q
        to u_port0.txdat_flit[168]$_DFF_PN0_/D; 803 of 36920 endpoints miss, by 540.1 ns in all
   fail hold/func/slow_1p08V_125C: -0.067214 ns, 2 of 36866 endpoints miss
   fail hold/func/typ_1p20V_25C: -0.027704 ns, 1 of 36866 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.02337 ns, 5 of 36866 endpoints miss
   fail slew/func/slow_1p08V_125C: 31 pins over; worst 4.397 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 9 pins over; worst fanout18340/X 657.3 fF (at most 300)

The clocks check (54 minutes) failed on port-register skew, 0.67 ns at slow with 833 of
6,130 port registers beyond 0.5 ns (V11: 0.68 ns on 2), and on clock-pin slew, 316 ps at typ
on 105 pins (V11: 421 ps on 279). Against V11's sign-off, setup at slow went from -3.78 to -2.97 ns (1,519 to 803 endpoints)
and hold at fast from -0.16 to -0.02 ns (230 to 5 endpoints).

Full sign-off
-------------

``make signoff THREADS=4 SIGNOFF_ARGS=--record RUN=R10``, run with ``-o`` on the synthesis
netlist, final database and GDS so that nothing was rebuilt, ran in R10's folder after
that folder's checkout had been moved forward to commit c7a530b. Between a866b5b and c7a530b
only the routing and ECO scripts, documents, run records, mutant proofs and pending rows
change. The sign-off configuration, limits and lock are the same. The run gave this
verdict:

.. code-block:: text

   SIGNOFF OPEN merced_hn (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack,
   clocks, electrical; not applicable: frozen, rebuilt, levels

The checks that the partial run had not judged found:

- ``routing``: 112 router markers in the final database. It counts 44 shorts (Metal2 5,
  Metal3 16, Metal4 30, Metal5 33 short items) and spacing on Metal2 (10), Metal3 (1), Metal4
  (9) and Metal5 (4), with 4 Via4 cut-spacing items. All of them lie within x 600 to 660 um and
  y 1,450 to 1,500 um, at the macro column's top west corner, where V11's markers lay too.
- ``drc``: 25 markers, all at those places: M2.b 8, V4.b 6, M4.b 5, M5.b 3, M4.e 2 and M5.e 1.
  There is no minimum-area marker (V11: 116,429).
- ``lvs``: 16 shorts, among them VDD and VSS each with two signal nets.
- ``antenna``: 7 nets, the worst ``pick_flit[46]`` on Metal4 at ratio 492 (at most 200).
- ``ir``: VDD 0.25% (2.99 mV), VSS 0.16% (1.94 mV); passes.
- ``power``: 116.5 mW at typ on the workload (clock network 31.5, registers 51.1,
  combinational 25.5, SRAMs 8.5 mW); passes.

Slack, clocks and electrical gave the partial run's figures again. The run took 147 minutes to
its verdict. The project's own checks gave the figures above again, and ``make views`` wrote
the hand-off views (Liberty at slow, typ and fast, each in a session of its own). ``make``
then exited with an error, because layer RC and stage margins fail. ``runs/signoff.csv`` is
the record that the run wrote.

Release run
-----------

``signoff run signoff/merced_hn.toml --release -j 4 --out ...`` ran in R10's folder at commit
c7a530b, after the full run and on its own, since two sign-off runs side by side need more than
the machine's memory. It took 102 minutes:

.. code-block:: text

   SIGNOFF FAIL merced_hn (not signed off): 23 passed; failed: routing, antenna, drc, lvs,
   slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Under the release bars an open item fails, so the seven checks that the full run left open
fail here. Their figures are the full run's. The 23 that pass are the full run's 22 and
``record``, which finds every figure of ``runs/signoff.csv`` measured again within its
tolerance. This verdict is release 1.0's.

Still open
----------

Every open check above stands in signoff/pending with R10's figure. The routing stage's route
in a session of its own (e9d699f), the ECO's extraction in a session of its own (9c9db69) and the
removal of rebuffer chains (1552c41) came after R10's commit, so R10 does not contain them.
