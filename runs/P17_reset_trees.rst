P17: reset release trees
========================

Sign-off failed recovery at the slow corner by up to 1.89 ns in E4 (347
endpoints, regions 12, 6 and 9) and 1.93 ns in R6 (1,626 endpoints). The
worst path in E4 ran from ``region_reset[6]`` through its test-mode mux
(``sg13g2_o21ai_1``, 0.57 ns edge) into a string of ``sg13g2_buf_1`` and
``sg13g2_buf_2`` fanout buffers that repair_design had put on the region net,
some of them driving 400 to 617 fF with edges of 1.3 to 1.9 ns. The release
took 7.7 ns of the 7.5 ns period. In E7's placement we counted 2,702 such
buffers on the reset nets (2,625 of them ``sg13g2_buf_1``), and the RESET_B
pins sat anywhere from 1 to 14 buffers below their driver.

The fix
-------

flow/reset_trees.py runs at the placement stage after the clock-gate copies
and before place.tcl's repairs (specification, section Resets). It takes out
any plain buffers on a reset net, splits the loads by position into groups of
at most RESET_TREE_FANOUT (8) within RESET_TREE_LEAF_SPAN (200 um
half-perimeter), puts an ``sg13g2_buf_2`` at the centre of each group and
gathers the buffers the same way with ``sg13g2_buf_8`` up to a root buffer
beside the driver. The tree's buffers and nets, and the net from the driver to
the root, are marked dont_touch in OpenDB, so they hold in every later
session without a command in the stages. OpenDB then refuses any new
connection to them (a first version stopped with ODB-0369 when it marked each
buffer as it was made), so the marks are set after global_connect and before
legalize. With a buffer name that the kit lacks (sg13g2_buf_9) the step prints
an ERROR line and exits with status 1 before it writes a database. On E7's
input it built 18 trees:

.. code-block:: text

   u_databuf.rst_n: 1593 loads (1593 resets), 4 stages, 296 buffers, 0 buffers taken out
   u_port0.rst_n: 1434 loads (1434 resets), 4 stages, 216 buffers, 0 buffers taken out
   ...
   core_rst_n: 16 loads (16 resets), 2 stages, 9 buffers, 0 buffers taken out
   reset trees: 18 nets, 2490 buffers added, 0 taken out

The input of the placement stage has no buffers on the reset nets yet, so
none were taken out. A leaf span of 100 um gave 3,105 buffers instead of 2,490.

We redid E7's placement stage with the step of commit ba93e29 (the next
commit changed only its header, its log and a second global_connect that
connected nothing), ``make -o build/merced_hn/3_1_gplace.odb
place`` (33 min on four threads, of which the trees took 34 s), its clock-tree
stage (8 min), and then a global route of the tree database without repair
(same layer adjustments and eight congestion rounds as the flow, 7 min),
timed with estimate_parasitics -global_routing at the flow's corner
capacitance. E7's own databases were timed the same way by the same script.
After the placement stage and again after the clock-tree stage, every RESET_B
pin of the 18 nets sat below tree buffers only (13,977 pins at 4 stages, 969
at 3, 16 at 2), with 2,490 tree buffers and 2,508 dont_touch nets of at most
8 loads, so repair_design, the setup repairs, the chain removal, the tree's
hold repair (3,623 hold buffers) and every legalisation kept the trees.

Results
-------

The worst release path after the tree, at the slow corner on the placement
estimate, now reads:

.. code-block:: text

   region_reset[12]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)   0.78    5.07
   _101808_/Y (sg13g2_inv_1)                         0.20    5.28
   _101809_/Y (sg13g2_o21ai_1)                       0.25    5.53
   reset_tree6_root/X (sg13g2_buf_8)                 0.41    5.94
   reset_tree6_2_0/X (sg13g2_buf_8)                  0.38    6.31
   reset_tree6_1_2/X (sg13g2_buf_8)                  0.32    6.64
   reset_tree6_0_14/X (sg13g2_buf_2)                 0.34    6.98
   slack (MET)                                              3.70

which is 1.45 ns from the mux to the pin, where E7's worst at this stage had
ten fanout buffers and 5.4 ns (slack +0.13 ns).

========================================  ========================  ========================
Slow corner unless said                   E7                        P17
========================================  ========================  ========================
Placement: recovery WNS                   +0.863 ns                 +4.356 ns
Placement: removal WNS, fast              +0.516 ns                 +0.447 ns
Placement: setup WNS / TNS / endpoints    -0.440 / -1.6 ns / 8      -0.448 / -1.8 ns / 8
Tree: recovery WNS                        +0.134 ns                 +3.704 ns
Tree: removal WNS, fast                   +0.287 ns                 +0.148 ns
Tree: setup WNS / TNS / endpoints         -1.428 / -387 ns / 1,114  -1.976 / -633 ns / 1,409
Routed estimate: recovery WNS / TNS       -2.747 / -332 ns          +1.680 / 0 ns
Routed estimate: recovery endpoints       993                       0
Routed estimate: removal WNS, slow        +1.494 ns                 +0.402 ns
Routed estimate: removal WNS / TNS, fast  +0.323 / 0 ns             -0.387 / -46.2 ns
Routed estimate: removal endpoints, fast  0                         209
Routed estimate: setup WNS / TNS          -8.734 / -5,459 ns        -7.424 / -6,991 ns
Routed estimate: setup endpoints          4,301                     4,534
Global-route overflow                     7,241                     6,900
Buffers on the reset nets, area           2,702, 20,040 um2         2,490, 27,379 um2
Cells, area after placement               90,889, 2,348,261 um2     90,680, 2,355,927 um2
Cells, area after the tree                101,785, 2,554,238 um2    101,245, 2,556,640 um2
========================================  ========================  ========================

"Placement" is 3_place.odb on the placement estimate with ideal clocks, "Tree"
is 4_cts.odb on the placement estimate, and "Routed estimate" is 4_cts.odb
after the global route. Recovery at fast and removal at slow pass with over
0.4 ns in every column. Setup leaves the RESET_B pins out. E7's row in the
table of runs gives -7.79 ns on the routed estimate from the routing stage
itself, whose global route follows its SRAM antenna diodes; ours has none. The clock-tree
stage's own report read E7 at -1.76 ns where our session reads -1.43 ns, and
P17 at -1.98 ns. P17's worst setup path ends at an SRAM data input whose
clock arrives 2 ns before the launching flop's, and none of the ten worst
passes through a tree net, so we take the 0.2 to 0.5 ns of setup lost after
the tree to come with the clock tree built on the changed placement rather
than with the release paths.

Recovery is met with 1.68 ns on the routed estimate. Its worst path takes
3.5 ns from the mux to the pin (E7: 8.7 ns), most of it in the two inner
levels of port 0's tree, whose routed nets carry 0.75 and 0.27 pF:

.. code-block:: text

   _101833_/Y (sg13g2_o21ai_1)                       0.203    6.141
   reset_tree1_root/X (sg13g2_buf_8)                 0.426    6.567
   reset_tree1_2_2/X (sg13g2_buf_8)                  1.571    8.138
   reset_tree1_1_23/X (sg13g2_buf_8)                 1.101    9.239
   reset_tree1_0_181/X (sg13g2_buf_2)                0.386    9.625
   slack (MET)                                                1.680

Removal at the fast corner now fails. The release is fast, and the data
buffer's gated registers are clocked up to 1.25 ns after their region flop
at the fast corner:

.. code-block:: text

   region_reset[6]$_DFF_PN0_/CLK                     1.915
   reset_tree0_0_189/X (sg13g2_buf_2)                2.769
   u_databuf.g_bank[1].g_slot[0].data[36]$_DFF_PN0_/CLK  3.162 + 0.050 uncertainty - 0.055 removal
   slack (VIOLATED)                                  -0.387

The flow's hold repair cannot mend it, because the tree's nets are
dont_touch, and it runs on the placement estimate at the clock-tree stage,
where removal still passes (+0.148 ns). A uniform delay at the root would buy
removal with about 2.5 times as much recovery at the slow corner (the delay
cell's Liberty gives 0.3 ns at fast and 0.75 ns at slow), which by these
figures leaves about 0.2 ns on each side. A delay ahead of only those leaves
whose registers are clocked late costs those registers' recovery, which their
late clock already pays for.

We tried that once in a scratch session on P17's tree database, outside the
flow: after the same global route, each of the 53 leaf buffers with a load
under 0.1 ns of removal slack at fast got one to three
``sg13g2_dlygate4sd3_1`` ahead of it (0.3 ns each at fast), 83 cells in all,
followed by legalize and a second full global route.

===========================================  ==================  ==================
Routed estimate after the tree               P17                 P17, leaf delays
===========================================  ==================  ==================
Recovery WNS, slow                           +1.680 ns           +2.046 ns
Removal WNS / TNS, fast                      -0.387 / -46.2 ns   +0.102 / 0 ns
Removal endpoints, fast                      209                 0
Setup WNS / TNS, slow                        -7.424 / -6,991 ns  -6.662 / -7,130 ns
===========================================  ==================  ==================

Recovery and setup moved too. The second global route reroutes every net,
so part of that is routing noise, and this one run does not separate the
two. The flow does not do this yet: the clock-tree stage would need
the step with a removal margin that covers the growth from its placement
estimate to the routed one (0.5 ns here), and the run of the placement and
clock-tree stages with it has not been made.

What was not run
----------------

- No detailed route, extraction or ``signoff run``, so the sign-off figures in
  signoff/pending (E4 and R6) stand.
- The routing stage (flow/groute.tcl) was not run on the trees. Its
  repair_design and repair_timing kept them in the earlier stages, but
  repair_antennas has to connect a diode to a violating net, and OpenDB
  refuses that on a dont_touch net (ODB-0373). Whether the stage then stops
  is untried. The routing stage now takes the marks off before its repairs
  (4,998 marks on the trees of R7's placement input, counted in a scratch
  session), so neither it nor the ECO stage meets them; no run has gone
  through those stages with the trees yet.
- scripts/check_floorplan.py on the new 3_place.odb without --global holds
  the chains, macros, ports and legal placement, and fails on one item: the
  expected final utilization (61.8%), because it adds the growth allowance
  to a database that already carries it. E7's 3_place.odb fails the same item
  at 61.6%. ``make check-floorplan``, on the global placement, passes.
