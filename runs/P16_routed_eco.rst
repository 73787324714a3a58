P16: ECO stage on the routed database
=====================================

The flow now has a stage between detailed routing and fill, ``make eco``
(flow/eco.tcl, settings under ECO in flow/config.mk). It reads 6_droute.odb
and writes 6_eco.odb, from which the final stage fills and writes the views.
It times the routed layout on OpenRCX parasitics, with the nominal capacitance
scaled by 1.12 at the slow corner and 0.88 at the fast corner as sign-off does
(adjust_rc, checked on the first net of each SPEF), read by read_spef -corner.
It then buffers SRAM inputs over their slew limit, runs repair_design, buffers
the nets that repair_design leaves over the slew or capacitance limit, and
repairs hold at both corners with HOLD_MARGIN. Inside one incremental global
route it legalises, removes the wires of every net whose pins changed or whose
cells moved, and routes them again, followed by a detailed route (capped only
if ECO_DRT_END_ITERATION is set) and up to ECO_ANTENNA_ROUNDS rounds of
check_antennas, repair_antennas and detailed_route.

Every figure of the summary (reports/eco/eco.txt) is read back from a tool
report in the same folder: report_check_types with and without -violators for
setup at slow, hold at slow and fast, and slew, capacitance and fanout; the
router's -output_drc file; and the check_antennas report. Columns are before,
after repair_design and the buffers (design), after hold repair (hold), and
after the reroute and a fresh extraction (after). A missing report, or one
without the lines it must have, stops the stage with an error. The readers
were run under tclsh on saved reports, and they fail on an empty file, a
missing file and a report of the wrong kind. The SRAM A_DIN slew at typ is read
by flow/eco_typ.tcl in a session that loads only the typical Liberty, with
the nominal SPEF of the stage, once on the input and once on the output. With
a missing SPEF it exits with status 1.

Test on E4
----------

We ran the stage on a copy of run E4's routed database and technology folder
(run record P14) in a build folder of its own, on four threads, with the
router capped at its first pass and no antenna round, because E4 enters with
8,346 router markers:

.. code-block:: text

   make -o build/merced_hn/6_droute.odb build/merced_hn/6_eco.odb \
        ECO_DRT_END_ITERATION=0 ECO_ANTENNA_ROUNDS=0

The run was stopped during the router's pin access, so there is no "after"
column: the figures below are the stage's own reports on the extracted
parasitics before the reroute, with the changed nets estimated from
placement. Sign-off had read E4 at -5.35 ns setup and -0.59 ns hold at fast
(4,747 endpoints). The stage's first column differs a little from that
(-5.51 ns, -0.63 ns, 8,052 endpoints) because the flow also times the scan
paths in functional mode and reads its own copy of the Liberty.

==============================  ==========  ==========  ==========
E4, extracted parasitics        Before      Design      Hold
==============================  ==========  ==========  ==========
Setup WNS, slow                 -5.508 ns   -5.508 ns   -5.507 ns
Setup TNS, slow                 -1,850 ns   -1,986 ns   -2,305 ns
Setup endpoints, slow           2,123       2,140       2,462
Hold WNS / TNS, slow            -0.677 /    -0.677 /    +0.051 /
                                -234 ns     -235 ns     0 ns
Hold endpoints, slow            1,370       1,377       0
Hold WNS / TNS, fast            -0.629 /    -0.629 /    -0.181 /
                                -1,616 ns   -1,618 ns   -6.4 ns
Hold endpoints, fast            8,052       8,039       118
Slew pins over, all corners     106         2           2
Capacitance pins over           35          0           0
Fanout pins over                36          4           4
SRAM A_DIN worst slew, typ      1.337 ns,   not read    not read
                                5 of 416
Design area (flow report)       2,561,932   (not        2,643,366
                                um2, 56%    reported)   um2, 58%
==============================  ==========  ==========  ==========

The four fanout pins left are clock buffers of the ports' txdat trees at 16
sinks, which the stage does not touch. The two slew pins left are one scan
input and its antenna diode at 2.73 ns against 2.51 ns.

Run times on the shared machine: load and extraction with the three SPEFs
4 min, the buffers and repair_design 1 min, hold repair 3 min, each set of
reports about 10 s, legalisation and wire removal about 5 min, the
incremental global route about 12 min (15,304 nets without wires). Pin access of the detailed
route had not ended after 7 minutes; in an earlier trial it reached 20,000 of
about 55,000 groups in 16 minutes. The typical-corner session took 1 min 22 s.

SRAM data inputs
----------------

At the slow corner 26 SRAM inputs were over their 0.595 ns limit, five of them
(A_DIN of the data buffer macros) also over 0.476 ns at typ. Each ends a long
wire, by the routed lengths in E4's final DEF:

- five are driven straight by a one-x gate (sg13g2_a22oi_1, sg13g2_o21ai_1)
  over 420 to 620 um, because their delay cell is gone. flow/sram_hold.py
  places 829 delay cells, the placement repair resizes 32 of them into
  buffers, and the setup repair on the routed estimate removes 13 (829 cells
  named sram_hold_* in 4_cts.odb, 816 in 5_groute.odb). A_DIN[39] of
  u_bank1_slice2, for example, is driven by sram_hold_782 in 3_place.def and
  by _055974_ in the final DEF;
- thirteen are driven by their delay cell from 265 to 400 um away, since
  global placement pulled the cells out of the pin channels;
- eight are driven by a repair buffer 1.0 to 1.2 mm away.

A buffer at the driver (our second trial) cures only the first group, so the
stage puts an sg13g2_buf_4 beside each such pin. The long wire then ends at a
standard-cell input, whose limit is 2.5 ns. None of the 26 pins is on the slew
list of the design column.

Hold and setup
--------------

Hold repair found 9,120 endpoints under the 0.05 ns margin over both corners
and left 118 at fast, 116 of them in the receive data slots of ports 1 and 3. Setup WNS does not
move, but TNS grows at both repair steps. The new setup failures sit on
tracker, configuration and data-buffer registers whose own short paths took
delay cells, and on the data buffer's bypass registers after repair_design.
A hold repair with a setup margin of 0.6 ns (about one delay cell at the slow
corner) left 1,852 endpoints failing at fast and cost setup TNS just the same
(-1,986 to -2,334 ns), so ECO_HOLD_SETUP_MARGIN is 0.

Tool lines
----------

.. code-block:: text

   eco: u_databuf.macro_data\[279\] gets sram_drive_0 at 1180.32 918.54
   [INFO RSZ-0034] Found 22 slew violations.
   [INFO RSZ-0035] Found 32 fanout violations.
   [INFO RSZ-0036] Found 30 capacitance violations.
   [INFO RSZ-0038] Inserted 37 buffers in 83 nets.
   eco: scan_in[6] is driven by a port and keeps its driver
   [INFO RSZ-0046] Found 9120 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 394 hold buffers.
   Design area 2643366 um^2 58% utilization.
   eco: wires removed from 15304 nets
   [WARNING GRT-0115] Global routing finished with congestion.
   eco: SRAM A_DIN worst slew at typ 1.337 ns, 5 of 416 pins over the limit

What failed or was not checked
------------------------------

- The second extraction of a session (the "after" column) was tried on its
  own, on E4's input. The first attempt stopped at the stage's own check
  ("eco: slow SPEF scaled by 1.272720091630791 instead of 1.12"), because
  adjust_rc keeps its last factor (0.88) across a new extraction. The stage
  now sets the factor back to 1 after each pair of corners, and the second
  extraction, SPEF read and reports then gave the first one's figures exactly
  (setup -5.508 ns and 2,123 endpoints, hold at fast 8,052 endpoints). The
  antenna reader counted E4's 126 nets, as the detailed-route stage's report
  does.
- No trial reached the end of the detailed route, so the stage has not
  written 6_eco.odb on E4. There are no routed figures, no router marker or
  antenna counts after the ECO and no SRAM slew at typ after it. A run to
  convergence with three antenna rounds was not made. The settings were then
  set to cap the ECO's route after its third pass, as the routing stage is
  capped, until a floorplan routes without overflow; that setting is untried
  too.
- The first trials ran the incremental global route with its default number
  of rip-up rounds, which had not ended after 15 minutes, so the stage now
  takes GRT_CONGESTION_ITERATIONS (8), as the global-route stage does. One
  trial stopped at the first detailed_route with STA-0562 ("detailed_route
  -dr_iter is not a known keyword or flag") when the router's options came
  from a Tcl list. We did not find the cause, and the call now writes its
  options out; the last trial got past it into pin access.
- Setup TNS is not held: it goes from -1,850 to -2,305 ns before the reroute.
  A setup recovery after hold repair was not tried.
- repair_design reports nothing left while the timer still lists 45 slew and
  28 capacitance pins on the extracted parasitics, among them the reset bypass
  gate (test_mode and rst_core_n), whose output is constant under case
  analysis and reaches 18 loads. That it skips such nets for the case analysis
  is our reading, not a checked fact. The extra buffer step takes the list to
  2 and 0.
- RSZ-0032 counts 394 hold buffers while the area grows by 81,000 um2, about
  5,000 delay cells; the instance count of the stage's summary was not reached.
- No signoff run was made on the ECO's output. The upstream causes (delay
  cells pulled away from the SRAM pins by placement and removed by setup
  repair) are unchanged in the placement and global-route stages.
