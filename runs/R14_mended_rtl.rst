R14: the mended RTL from synthesis
==================================

R14 lays out the RTL mended for five defects that were found by driving the pins of
``merced_hn``. It is a clean checkout of commit e828572 on this machine, whose build folder was
empty, so every stage runs from synthesis: the technology set-up, synthesis, floorplan and global
placement on six threads, then ``make gds`` on ten.

The mends
---------

Each mend came with a test in the bench that fails on the frozen RTL (801e459) and passes on the
mended one. The failing lines on the frozen RTL:

.. code-block:: text

   forwarded beat 0 for ReadShared from requester 0 ..., sampled on snp_rxdat at edge 1097,
     reached txdat at edge 1112 (15 cycles, at most 6)                               (workload)
   err_axi not raised in time                                                          (errors)
   256 RetryAcks, 0 PCrdGrants, 256 retried reads never completed                       (retry)
   300 RetryAcks, 44 PCrdGrants                                                         (retry)
   CompData beat 1 ... is NDERR after beats with data, for a line that requester 2
     forwarded dirty                                                                   (timeout)
   requester 2's dirty line ... is lost                                                (timeout)
   CleanUnique from requester 2 ... (Comp UC): requester 1's store to bytes 1 to 63 is lost
                                                                                       (timeout)
   requester 2's dirty line, answered after the completion was decided, is lost        (timeout)
   the store is lost, overwritten by requester 2's stale write-back                    (timeout)

- Forwarded beats: the tracker entry held CompData until every snoop response was in, so early
  beats missed the stream path and left through the general pick one every other cycle. They
  now stream as they are written, and CompAck is taken from the first beat. On the issue's input
  (beats sampled at edges 26 to 29, responses at 34) the requester samples them at 41, 43, 45 and
  47 before the mend and at 32, 33, 34 and 35 after it.
- ``err_axi``: the flag was raised when the data buffer took the failing R beat, up to 26 edges
  after the beat was accepted behind a busy write port. A sticky flag is now set at the accepting
  ``clk_mem`` edge and crosses through its own two-flop synchronizer, 3 edges in simulation and at
  most 5 by construction, at both ``clk_mem`` periods. The B path uses it too.
- RetryAck count: 8 bits wrapped at 256. It is now 13 bits, 0 to 4,096.
- Failed requesters: their answers to snoops that leave them out are taken until the entry
  completes, their ReadShared, ReadUnique and CleanUnique complete with NDERR without a snoop,
  and a WriteUnique snooped without a failed requester that finds no dirty line completes with
  NDERR (design review, C7 and C8).

Bench, coverage and mutants
---------------------------

``signoff run --only design,bench,coverage,mutants`` on the mended RTL with its bench (four
threads):

==========================  =====================  =====================  =====================
Figure                      Frozen RTL (B14, R10)  Mends and their tests  With the later tests
==========================  =====================  =====================  =====================
Bench runs                  12 of 12               12 of 12               12 of 12
Simulation time, 12 runs    17.6 s                 17.8 s                 18.4 s
Lines / branches            100% / 99.68%          99.81% / 99.36%        100% / 99.52%
Mutants, all / control      30 of 30 / 17 of 20    29 of 30 / 15 of 20    30 of 30 / 17 of 20
req / beats per kcycle      1000 / 1000            1000 / 1000            1000 / 1000
Snoop / forward latency     4 / 6                  4 / 6                  4 / 6
==========================  =====================  =====================  =====================

The middle column is the merged mends with their first tests. Two more tests then took a failed
requester's dirty line that comes after the completion was decided, and a WriteUnique that finds
no dirty line without the failed requester. Three more caught the survivors 14, 91 and 94: a
PCrdGrant that waits for a ``txrsp`` credit on every port, and on every tracker entry a timeout
behind one requester, after which only that requester's CleanUnique may be refused and its
pass_dirty answer, sampled before the last awaited response with its beats after all responses,
must be the forwarded line. The last column is CI run B23 on c1eb073. One branch stays uncovered
(a timeout that fires after the whole forwarded line and its CompAck are in). Of the survivors, 96
moves a CleanUnique write-back by one cycle, which the interface leaves free. 101 and 108 were
the frozen RTL's 98 and 100, proved equivalent then. On the mended RTL ``make formal`` proves 101
and leaves 108 undecided (below).

The reference model takes the mends (14 traces pass, each mutated trace fails), and ``make model``
passes with the message model following the failed-requester rule: 1,722,823 states in 223 s for
three requesters, 1,172,321 states in 278 s for four, and every fix-off variant still fails.

Equivalence proofs of the survivors
-----------------------------------

``make formal`` (tests/formal/mutant_proofs.py, its mutants renamed to the new draw and 108's
change put on the timeout and refusal branch) on the mended RTL, beside R14's routing:

.. code-block:: text

   mutant check, entry 0, ... which the proof must find: FAIL with abc pdr in 229 s
   mutant 101, entry 13, u_entry.valid stuck at 1 ...: PASS with abc &get -n; &scorr -C 20000;
     &put; pdr in 231 s
   lemma lemma-class, lemma-allocation, lemma-idle, lemma-reads, lemma-done: PASS in 17 to 21 s
   lemma lemma-pick, entry 19, the read-out's pick holds the entry only while it is ready to
     send: UNDECIDED with abc pdr in 2402 s, ... expected PASS
   lemma lemma-false, entry 19, the pick never holds a timed-out entry (false, must fail): FAIL
     with abc pdr in 72 s
   mutant check-shadow: not run, because its assumptions lemma-pick are not proved
   mutant 108: not run, because its assumptions lemma-pick are not proved
   make: *** [Makefile:240: formal] Error 1

So 101 is proved equivalent and 108 is not decided. ``lemma-pick`` reads the entry's
``data_ready``, which the forwarded-beat mend changed. Two reasons given for 108 by reading the
RTL (a CleanUnique or WriteUnique that times out or is refused never sends CompData, the only
reader of the changed bit, and the bit is cleared when the entry retires) are not a proof.

Outline
-------

Synthesis gives 69,442 logic cells and 1,358,670 um2 (frozen RTL: 68,074 and 1,346,100 um2). Sized
from that area at 56% with 25% growth, the die grew from 1,814.40 x 2,540.16 um to 1,820.16 x
2,547.72 um (4,637,258 um2), over the sign-off goal of 4,620,000 um2. The floorplan now keeps the
frozen core (``FROZEN_CORE``), and the floorplan log reads::

   core 1801.92 x 2525.04 um, die 1814.40 x 2540.16 um, planned utilization 56.3%

The floorplan and utilization checks now hold 56% and 1.4:1 themselves. Each was seen to fail on
a copy of the project with ``CORE_UTILIZATION`` 50 and ``ASPECT_RATIO`` 1.5, on R14's global
placement::

   FAIL: CORE_UTILIZATION is 50, not the target of 56%
   FAIL: ASPECT_RATIO is 1.5, not the target of 1.4
   check_floorplan: 2 failures
   utilization: FAIL CORE_UTILIZATION is 50, not 56; ASPECT_RATIO is 1.5, not 1.4; utilization
   below the target; 47.42% ...

and ``check_floorplan: all targets held`` with the committed settings. ``signoff run --early`` on
the same placement passes sdc (23 of 23), constrained (19 of 19) and exceptions (3 of 3).

Layout
------

The stages up to the routing stage ran on this machine in about 95 minutes (``make gds`` from
20:12 on ten threads). Their setup figures at slow, on the stage's own estimates:

==================================  ======================  ======================
Stage                               R14 (mended RTL)        R9 and R12 (frozen RTL)
==================================  ======================  ======================
placement, first repair             -9.77 to -1.85 ns       -8.25 to -2.20 ns (PB0)
placement, last repair              -0.93 to -0.76 ns       -0.62 ns (R9)
clock tree, after its repair        -1.51 ns (TNS -270 ns)
routing stage, repair               -3.22 to -2.69 ns       -4.82 to -2.68 ns (R12)
routing stage, TNS after repair     -844 ns                 -1,648 ns (R12)
routing stage, overflow             103, then 101           227 (R12)
==================================  ======================  ======================

PB0 is the frozen RTL's placement on this machine (four threads) from the same stamps, run to
compare with trial PB below. The routing stage overflows by 101 (Metal3 30, Metal4 26, Metal5 41
in the final route), less than half of R12's 227, on the same outline and column with 0.3 points
more cells.

Trial PB: port buffers at placement
-----------------------------------

Sign-off's ``port_buffers`` item fails on every layout without the fix round's port buffers, and
inserted after routing a buffer at the pin left its register driving 381 fF across the port strip
(trial F6). Trial PB puts the same buffers in at the start of the placement stage, on the frozen
RTL, beside PB0 without them. It is a change in a scratch clone and is not committed.

================================  ==================  ==================
Placement of the frozen RTL       PB0                 PB
================================  ==================  ==================
port buffers                      none                2,561
design area                       2,366,144 um2       2,389,354 um2
first repair                      -8.25 to -2.20 ns   -8.25 to -2.20 ns
last repair                       -0.62 ns            -0.61 ns
after the last legalisation       -2.40 ns (-22.9)    -2.10 ns (-18.1)
================================  ==================  ==================

At placement no input hold cell stands at a port yet, so every signal port gets a buffer, 2,561
against 1,151 in the fix round. The first try spent 15 minutes in the insertion and was stopped:
``add_port_buffers`` looked up each load's timing pin by a search of its whole net, which is
quadratic on the net of ``scan_en``, a port that drives 18,227 scan enables at this stage. The
trial's copy looks every net up once, and the insertion then took seconds. The placement loses
nothing, but the trial was not routed, so its effect on the routed setup and on the ports' output
paths is not known, and the committed flow keeps the buffers in the fix round.

Both placements end 1.5 to 1.8 ns below their last repair after the final legalisation and
mirroring, where R14 lost nothing (-0.76 to -0.74 ns). That step was not examined.

Detailed route, ECO stage and judging run R14-DR
------------------------------------------------

The detailed route ended with 62 violations after its passes. The ECO stage's summary
(``reports/eco/eco.txt``):

.. code-block:: text

                                            before       design        setup         hold        after
   Setup, slow WNS (ns)                     -2.744       -2.735       -2.029       -2.029       -2.660
   Setup, slow TNS (ns)                     -569.5       -531.9       -109.4       -153.9       -482.7
   Hold, slow endpoints                        260          266          264            1            3
   Hold, fast endpoints                        704          709          716            8           10
   Nets rerouted: 101957 (every net)
   Router markers after each route: 0, 0 (passes capped at 5)

R14-DR is the detailed route before the ECO, filled and written to GDS in a folder of its own,
with ``signoff run --only rtl,slack,electrical,antenna`` (four threads): ``rtl`` PASS, 7 of 7
items, 1,903 s, on the mended netlist; setup -2.59 ns; hold and 137 antenna nets open, as
expected before the ECO's repairs.

``lemma-pick`` was run again with 7,200 s and stayed undecided. A bounded check of it
(``abc bmc3``, depth 40) on the same model failed at step 16: entry 19 streams a forwarded line
of a ReadUnique, retires and is allocated again, and the general pick still holds it for three
cycles while ``data_ready`` is low. The model's other entries and cut inputs are free, and
whether the full design can reach this was not decided at first. Reading the trace showed
that it rests on the ``snp_rxdat`` pin driven against the interface: one line forwarded as eight
beats (dataid 0 to 3 twice), the first sampled before the snoop. With each forwarded beat
assumed to be written at most once per transaction, the bounded check passes to depth 40 (304 s)
and PDR is still undecided at 2,100 s. A scratch bench at the pins, with the line forwarded twice
and the responses 20 to 6 cycles late, gave the requester 12 CompData beats (delays 20 and 14),
tripped the assertion at ``hn_rsp.sv`` line 229 (delay 13; without assertions a beat went out for
an entry that had retired), and raised ``err_protocol`` only when the repeats came after
completion (delay 7). With four beats the same bench passes. Before the forwarded-beat mend the
fourth beat closed the collection, so the mended RTL needs a check that drops a repeated beat
with ``err_protocol``. It is not part of this layout.

Fix round and final layout
--------------------------

The run went on through the fix round, fill and GDS on ten threads (``make gds`` ended at 02:06).
The fix round's summary (``reports/fix/fix.txt``), on its own extraction:

.. code-block:: text

                                            before       design        setup         hold        after
   Setup, slow WNS (ns)                     -2.660       -2.670       -2.670       -2.670       -2.416
   Setup, slow TNS (ns)                     -482.7       -423.8       -423.8       -423.8       -444.7
   Hold, slow endpoints                          3            3            3            0            0
   Hold, fast WNS (ns)                      -0.137       -0.162       -0.162        0.050        0.000
   Hold, fast endpoints                         10           13           13            0            0
   Slew violators                               20            0            0            0            4
   Capacitance violators                        11            0            0            0           10
   Port buffers: 1143
   Nets rerouted: 4982 (changed nets, port and SRAM nets)
   Router markers after each route: 0, 0 (passes capped at 4)
   Antenna nets after each route: 126, 5 (1 repair rounds)
   Stage time: 57 min

Full sign-off
-------------

``signoff run signoff/merced_hn.toml -j 8 --record`` (signoff 1.6d) ran on the final layout in the
checkout of e828572, with nothing else on the machine for its first 45 minutes and the second fix
round of trial F7 (six threads) beside it after that, which wrote only files of its own. It took
7,249 s, most of it in ``drc``. The checkout lies outside the project's parent folder, so ``lock``
was not applicable there; the limits file is the same as the locked one, and ``signoff run --only
lock`` in the project passes.

Verdict: SIGNOFF FAIL, 21 checks passed. The three failing checks (routing, drc, lvs) failed only
because their pending rows from release 1.0 had nothing under them any more:

- routing: 0 router violations (release 1.0: 112 with 44 shorts);
- drc: 0 violations (release 1.0: 25), density not checked;
- lvs: clean, with the SRAMs as black boxes (release 1.0: 16 shorts).

Those rows are removed, so the same layout now gives SIGNOFF OPEN. Open:

- slack: setup func slow -2.254 ns on 852 of 36,949 endpoints (TNS -363.7 ns), worst from
  ``u_databuf.channel_bank[1]`` to ``u_port0.txdat_flit[168]``; output hold at fast -0.018 ns on
  41 of 1,118 outputs in both modes (worst ``snp_txsnp_flit[28]``, whose register is clocked
  0.16 ns before the port register that the budget counts from). Hold inside the block is met at
  every corner (slow +0.060 ns, typ +0.012 ns), setup at typ is met (+0.198 ns), and so are
  recovery, removal and ``clk_mem``.
- electrical: ``port_buffers`` passes. Slew 4 pins at slow (2.703 ns, at most 2.507),
  capacitance 9 pins at slow (360.4 fF at ``u_port0.txdat_flit[25]``, a port register driving
  the wire to its port buffer) and 5 at typ; none at fast.
- antenna: 5 nets (worst 255.08 on Metal4 at a port buffer's input).
- clocks: ``clk_core`` port-register skew 0.594 ns at slow (870 of 6,130 port registers over
  0.5 ns), clock-pin slew 209.6 ps at typ on 20 of 17,894 pins.

Passed: design, size, structure, placement, bench, grid, coverage, crossings (9 of 9, with the
AXI failure flag's crossing), equiv, parasitics, corners, macros, power (114.35 mW), ir (0.22%),
gatesim (24 of 24), exceptions, constrained, sdc, mutants, goals (5 of 5; die 4,608,866 um2) and
``rtl`` (7 of 7 items, 4,389 s; 4 of 56,968 compare points rest on 20,000 random cycles). So the
``rtl`` check passes in a full run on the mended netlist.

The bench, coverage and mutant checks of this run are those of e828572's bench, before the tests
that catch mutants 14, 91 and 94: mutants 29 of 30 and 15 of 20 (survivors 14, 91, 94, 96, 101,
108), coverage 99.81% of lines and 99.36% of branches, all above their bars. The later bench
gives 30 of 30 and 17 of 20 with 100% and 99.52% (CI run B23). runs/signoff.csv is this run's
record (generated by ``signoff run --record``).

Own checks and views
--------------------

``make -k`` of the own checks and ``make views`` on the same final layout, after the sign-off:

- scan shift: PASS, 8 chains of 1,608 to 2,327 flops, 17,894 flops, 6,989 cycles, 0 wrong bits;
- four-state: PASS;
- utilization: PASS, 57.56% (cells 2,092,633 um2, macros 526,078 um2, core 4,549,920 um2);
- clock tree: PASS in both modes;
- TopMetal2: PASS;
- layer RC: every layer within 5% of extraction (Metal5 C +3.8%), but the 1,000 longest nets'
  estimates miss by 66.2% on average at placement (1.5% within 10%) and 15.8% at global route
  (38.4% within 10%): FAIL;
- stage margins: of the 500 worst routed endpoints (routed slack from -1.838 ns on nominal
  extraction), 486, 359 and 180 lie beyond the margins of placement (8%), the tree (4%) and
  global route (4%): FAIL.

``make views`` wrote the GDS, the netlists with and without supplies, the SDC of both modes, the
abstract LEF and, for slow, typ and fast, each in a session that loads only that corner, the
Liberty model and the SPEF. ``make picture`` drew doc/images/routed.png from the final DEF, and
``make pin-table`` and the two own checks above wrote doc/reports.

Trial F7: a second fix round
----------------------------

The flow's sessions load the slow and fast corners together. Sign-off counts each port budget
from the register at the mean clock arrival of one corner, and it read R14's output hold at fast
0.07 to 0.12 ns below the flow: the 41 failing outputs stood above +0.05 ns in the fix round's
own figures (a count on its extraction: 0 outputs below +0.05 ns, 42 below +0.1 ns, 254 below
+0.15 ns). Commit e554c2f adds a second round (``make fix2``, ``FIX_ROUND`` = 2): the first
round's repairs once more on its routed database, with ``FIX2_OUTPUT_HOLD`` = 0.1 ns more hold
asked of each output, counted from the same register as the SDC's budgets. F7 ran it on R14's
fix database on six threads:

.. code-block:: text

                                            before       design        setup         hold        after
   Setup, slow WNS (ns)                     -2.416       -2.418       -2.418       -2.418       -2.400
   Hold, fast WNS (ns)                       0.000       -0.113       -0.113        0.050        0.016
   Hold, fast endpoints                          0          219          219            0            0
   Slew violators                                4            0            0            0            3
   Capacitance violators                        10            0            0            0            3
   Instances                                108970       108978       108978       109533       109576
   Output hold raised for the repairs and the figures after them: 0.1 ns
   Nets rerouted: 5369 (changed nets, port and SRAM nets)
   Router markers after each route: 30, 58 (passes capped at 4)
   Antenna nets after each route: 28, 1 (1 repair rounds)
   Stage time: 104 min

The hold columns at fast are read against the raised output requirement. The repair put 555 delay
cells on the ports' paths. The route of its 5,369 nets ended with 58 markers (46 shorts, 12
spacing), all within x 600 to 660 and y 1,460 um: the macro column's top west corner, on
``rn1_rxdat_flit`` input nets, the same corner as release 1.0's markers. The first round's route
of 4,982 nets there ended clean. So the flow keeps one round, and F7's layout is not signed off.

F7's final layout (fill and GDS from the second round, six threads) was judged by ``signoff run
--only slack,electrical,antenna,routing`` (six threads, in a folder of its own):

- slack: hold met at every corner in both modes, output hold included (worst +0.056 ns at fast,
  R14: -0.018 ns on 41 outputs); setup func slow -2.237 ns on 840 endpoints (TNS -369.1 ns;
  R14: -2.254 ns, 852, -363.7 ns);
- electrical: slew 3 pins at slow (2.635 ns, at most 2.507), capacitance 2 pins at slow (355.5 fF
  at ``u_port0.txdat_flit[11]`` and 613.4 fF at a fanout buffer, at most 600) and 1 at typ;
- antenna: 1 net (228.21 at a port buffer's input, R14: 5);
- routing: 27 router violations with 15 shorts, all within x 600 to 633 and y 1,458 to 1,465 um,
  on ``rn1_rxdat_flit`` nets against their neighbours, a clock leaf and the supply stripes.

So the raised output requirement closes output hold in sign-off, and the route is what stands in
the way. Commit 546859d gives the second round a step for that: the nets at the markers that its
capped passes leave, with the nets of every cell within 5 um of a marker, lose their wires and are
routed again, at most twice (``FIX2_CLEAR_ROUNDS``, ``FIX2_CLEAR_REACH``). The step was seen to
fail on a marker report without a marker box, and to find 56 nets at F7's 58 markers.
Trial F8 ran the second round with that step from R14's fix database on ten threads (clone of
546859d, 158 min) and was judged by ``signoff run --only slack,electrical,antenna,routing -j 8``
in a folder of its own. Its repairs and figures up to the capped passes equal F7's (58 markers).
The two clear rounds did not converge: the markers rose to 77 and then 102
(``reports/fix2/fix2.txt``: "Router markers after each route: 30, 58, 77, 102"). Sign-off
counted 23 router violations with 9 shorts in the same corner (x 607 to 632, y 1,457 to 1,481 um),
on Metal2, Metal4 and Metal5 between ``rn1_rxdat_flit`` nets, their neighbours, a clock leaf and
the supply stripes, and read the other classes as F7: setup -2.235 ns (840 endpoints), hold
+0.056 ns, antenna 1 net (228.21), slew 3 and capacitance 2 pins at slow. Clearing and rerouting
the nets at the markers does not remove the crowding at that corner, which the second round's
hold cells add to; the step stays optional and off by default (``FIX_ROUND`` = 1).
