run,date,rtl,tracker_depth,stage_reached,logic_cells,cell_area_um2,wns_ns,tns_ns,hold_wns_ns,overflow,drc,utilization_pct,record
S1,2026-12-24,uncommitted tree of 21:15 (before c8861a8),32,synthesis,79104,1407982,,,,,,,S1_first_synthesis.rst
P1,2026-12-24,same as S1,32,placement (repair_design only),79104,,-28.95,-79347,-0.06,"GPL 11.4% tiles; trial global route 12830",,53,P1_P2_first_placements.rst
S2,2026-12-24,tree of 23:14 (same netlist figures as 6088859),24,synthesis,61992,1236807,,,,,,,S1_first_synthesis.rst
P2,2026-12-24,same as S2,24,placement (repair_design only),61992,1236807,-27.87,-68699,-0.15,not routed,,53,P1_P2_first_placements.rst
B1,2026-12-24,6088859,24,bench (signoff --only design,bench),61992,,,,,,,"all twelve runs pass; req_per_kcycle 1000, beats_per_kcycle 1000, snoop 4, forward 5"
M1,2026-12-24,6088859,24,coverage and mutants,61992,,,,,,,,"coverage 3 of 3; mutants 23 of 30 (bar 26), control passes"
M2,2026-12-25,2940210,24,coverage and mutants (clean clone),61992,,,,,,,,"lines 99.4%, branches 99.2%; mutants 26 of 30 (bar 26), control 19 of 20"
P3,2026-12-25,tree of 04:01 (before 49e419d),24,placement (capped repair),61389,,-14.12,-22814,,,,,P3_P4_retimed_placements.rst
P4,2026-12-25,3f89182,24,placement (capped repair),63557,1277160,-12.85,-18424,-0.15,,,,P3_P4_retimed_placements.rst
R1,2026-12-25,netlist of 738818d (RTL of 2940210),24,routed GDS and full sign-off,61992,1236807,-36.96,-88540,-0.915,5667,8404 router markers,58.27,R1_first_routed_pass.rst
B2,2026-12-25,3f89182,24,bench coverage mutants (CI rehearsal on a clean clone),63557,1277160,,,,,,,"twelve runs pass; req 1000, beats 1000, snoop 4, forward 6; lines 99.37%, branches 98.91%; mutants 24 of 30 (bar 26), control 19 of 20"
P5,2026-12-25,3f89182,24,placement (repair on 5% of the violating endpoints),63557,1277160,-10.61,-15009,,,,53,P3_P4_retimed_placements.rst
B3,2026-12-25,21ccb01 (RTL of 3f89182),24,bench coverage mutants (clean clone),63557,1277160,,,,,,,"twelve runs pass; lines 99.37%, branches 98.91%; mutants 26 of 30 (bar 26), control 19 of 20"
P6,2026-12-25,9bf9c06 (RTL of 3f89182),24,placement (1.0 ns slew limit for buffering; repair on 5%),63557,1277160,-7.58,-9070,,,,54,P6_slew_limit.rst
P7,2026-12-25,RTL of 2f6a727 (flow of 08082dd),24,placement (repair on 50%; one thread),66286,1322185,-2.93,-192,,,,54,P7_P8_registered_picks.rst
P8,2026-12-25,RTL of a9883cb without the per-byte read-out,24,placement (50% repair and a second repair on the legal placement),67959,1337248,-1.00,-17.8,,,,54,P7_P8_registered_picks.rst
P9,2026-12-25,a9883cb,24,placement (50% repair and a second repair on the legal placement),68086,1339206,-1.25,-17.0,-0.06,,,54,P7_P8_registered_picks.rst
R2,2026-12-25,9bf9c06 (RTL of 3f89182),24,make signoff from a clean checkout: routed GDS and full sign-off,63557,1277160,-21.18,,-1.15,11128,13859 router markers,59.18,R2_clean_checkout_pass.rst
B4,2026-12-25,a9883cb,24,make ci on a clean clone with an empty HOME (20 min 15 s),68086,1339206,,,,,,,"lock design bench coverage mutants pass; 1000 1000 4 6; mutants 26 of 30 (bar 26), control 18 of 20; early run passes lock sdc constrained exceptions"
P10,2026-12-25,a9883cb (P9 placement; flow of 6dc2907 tried stage by stage),24,clock tree and global route with strips and repairs on the routed estimate,68086,1339206,-4.10,,0.07,9724 (12293 without strips),,59,P10_column_routing.rst
B5,2026-12-25,6dc2907 (RTL of 801e459),24,make ci on a clean clone with an empty HOME (24 min 33 s on seven cores),68074,1346100,,,,,,,"lock design bench coverage mutants pass; 1000 1000 4 6; mutants 30 of 30, control 16 of 20 (bar 14); early run passes lock sdc constrained exceptions"
R3a,2026-12-25,6dc2907 (RTL of 801e459),24,"placement stage of R3 (make signoff from a clean checkout, 8 threads)",68074,1346100,-0.40,-4.2,-0.10,,,51,P11_rtl_freeze.rst
P12,2026-12-25,a631d78 (RTL of 801e459),24,"placement (50% repair, repair on the legal placement, rebuffer chains, last repair with the last gasp), 3 threads",68074,1346100,-0.07,-0.07,-0.10,,,51,P11_rtl_freeze.rst
R3,2026-12-25,6dc2907 (RTL of 801e459),24,"make signoff from a clean checkout, 8 threads; stopped in the groute stage's hold repair",68074,1346100,-3.98 (routed estimate; -1.31 after the tree),,-1.02 (routed estimate),6688,,,R3_frozen_rtl.rst
B6,2026-12-25,b8e5497 (RTL of 801e459),24,make ci on a clean clone with an empty HOME (27 min 20 s on seven cores beside an eight-thread run),68074,1346100,,,,,,,"lock design bench coverage mutants pass; 1000 1000 4 6; mutants 30 of 30, control 16 of 20 (bar 14); early run passes lock sdc constrained exceptions"
P13,2026-12-25,experiments on R3's databases (RTL of 801e459),24,"clock tree and global route on four to six threads: antenna round with -allow_congestion (3 min, 1,008 diodes); SRAM clock pins on own buffers (routed SRAM clock 4.44 to 4.77 ns against 4.43 to 5.99); feed buffers at the channel mouths (not taken); clock-gate delay and copies (not taken)",68074,1346100,-1.42 (after the tree),,"+0.77 and +0.21 at the two worst SRAM inputs of R3, routed estimate","6073 (SRAM clock buffers); 71583 (feed buffers)",,,P13_clock_and_antenna.rst
R4,2026-12-25,0a77f9a advanced to b749f72 before global routing (RTL of 801e459),24,"make signoff from a clean checkout, 8 threads: routed, GDS; signoff run ended by the OOM killer after 63 min (no drc, levels, goals, faults)",68074,1346100,-6.77,-8107,-1.40,6650,"9847 router markers; 3095 shorts; LVS 1334 shorts",55.94,R4_R5_frozen_rtl_routed.rst
B7,2026-12-26,4efaf16 (RTL of 801e459),24,make ci on a clean clone with an empty HOME (23 min 17 s beside R5's sign-off DRC),68074,1346100,,,,,,,"lock design bench coverage mutants pass; early run passes; control survivors 94 98 100 102 as before"
R5,2026-12-26,743018a (sign-off configuration of 4efaf16; RTL of 801e459),24,"make signoff on a clean clone, 7 threads, restarted at the clock tree from R4's identical placement: routed, GDS, signoff run SIGNOFF FAIL (21 pass; routing antenna drc lvs slack clocks electrical open)",68074,1346100,-6.64,-9593,-0.83,6098,"9923 router markers; 2767 DRC markers; 3117 shorts; LVS 1342 shorts",56.11,R4_R5_frozen_rtl_routed.rst
R6,2026-12-26,c107b37 (RTL of 801e459),24,"make signoff from a clean checkout and an empty build folder, 8 threads: every stage, signoff run SIGNOFF OPEN (22 pass; routing antenna drc lvs slack clocks electrical open under pending rows), own checks and views; every figure equals R5",68074,1346100,-6.64,-9593,-0.83,6098,"9923 router markers; 2767 DRC markers; 3117 shorts; LVS 1342 shorts",56.11,R6_clean_checkout_signoff.rst
B8,2026-12-26,b1d2ad5 (RTL of 801e459),24,make ci on a clean clone with an empty HOME (16 min 50 s with the machine otherwise idle but for two layout pictures),68074,1346100,,,,,,,"lock design bench coverage mutants pass; early run passes lock sdc constrained exceptions; control survivors 94 98 100 102"
P14,2026-12-26,886cc52 and 5dbd748 (RTL of 801e459),24,"E1 (100 um strips, old layer RC) and E6 (extracted layer RC) to global routing; E4 (extracted RC, 100 um strips, 146 gate copies, 30% setup repair on the routed estimate) to GDS and a partial signoff run (no drc or lvs)",68074,1346100,-5.35 (E4 sign-off; E4 routed estimate -4.74; E6 estimate -5.14),-1575 (E4 sign-off),-0.61 (E4 sign-off; 4747 fast endpoints),5499 (E4); 6841 (E6); 5681 (E1),"8346 router markers (E4); 2577 shorts",56.31 (E4),P14_layer_rc_and_gate_copies.rst
B9,2026-12-26,7cbd8bb (RTL of 801e459),24,"signoff run --only lock,design,bench,coverage,mutants on three cores (16 min 23 s beside layout runs); lines 100%, branches 99.68%; mutants 30 of 30, control 16 of 20 (bar 14)",68074,1346100,,,,,,,B9_directed_tests_and_mutants.rst
P15,2026-12-26,203715e and 62f34fb (RTL of 801e459),24,"candidates A to C to the clock tree and routed globally without repair, D stopped in global placement (GPL-0305); none taken",68074,1346100,"-1.71 (C at placement; A -5.37, B -2.02; E4 -0.36)",,,"14747 (C at placement; A 42554, B 46968; E4 2129)",,,P15_pin_channels.rst
G1,2026-12-26,sign-off configuration of 6ef8204 on E4's layout (RTL of 801e459),24,"signoff run --only lock,design,bench,structure,placement,goals: SIGNOFF PARTIAL, 6 pass; goals 5 of 5 (bench_snoop_latency 4, bench_forward_latency 6, req and beats 1000, die_area_um2 4608900)",68074,1346100,,,,,,,
B10,2026-12-26,6ef8204 (RTL of 801e459),24,make ci through .ci/run on a clean clone with an empty HOME (21 min 34 s beside a clock-tree run and an ECO run; the aim is 20 min on an idle machine),68074,1346100,,,,,,,lock design bench coverage mutants pass; early run passes
P16,2026-12-26,0df33b6 and 206b922 for the trial; fd1d1ba final (RTL of 801e459),24,"ECO stage on a copy of E4's 6_droute.odb, 4 threads: extraction at 1.12/0.88, 68 buffers for slew and capacitance, repair_design, hold repair, incremental global route; stopped in the detailed route's pin access, no 6_eco.odb",68074,1346100,"-5.51 (extracted, before reroute; -5.51 before the ECO)","-2305 (before reroute; -1850 before the ECO)","-0.18 at fast, 118 endpoints (-0.63 and 8052 before; slow 0 endpoints)",,"not routed (E4 enters with 8346 markers)",58 (flow design area report),P16_routed_eco.rst
B11,2026-12-26,0bae174 (RTL of 801e459),24,make ci through .ci/run on a clean clone with an empty HOME (19 min 35 s beside a four-thread layout run),68074,1346100,,,,,,,lock design bench coverage mutants pass; early run passes; floorplan targets held
E7,2026-12-26,0bae174 (RTL of 801e459),24,"the landed flow (E4 floorplan, corner capacitance, tree fanout copies) to the routing stage's global route on four threads (stopped in its setup repair), and the same global route without repair on its databases",68074,1346100,-7.79 (routed estimate before its repair; -1.76 after the tree; -0.46 at placement),,,7194 (routing stage; 7127 after the tree; 2697 at placement),,,P15_pin_channels.rst
T2,2026-12-26,76f1a4a with CTS_BUFFER_DISTANCE 300 (RTL of 801e459),24,"clock tree on E7's placement, four threads, and a global route without repair on its database",68074,1346100,-1.81 (after the tree; E7 -1.76),,,6374 (after the tree; E7 7127),,,P18_column_side_and_tree.rst
E8,2026-12-26,"76f1a4a with the floorplan option of 2c65bcf: MACRO_COLUMN_SIDE east, MACRO_COLUMN_TOP 0.62, context channel 200 um (RTL of 801e459)",24,"column against the east edge: clock tree on four threads, and a global route without repair on each stage's database",68074,1346100,-1.73 (after the tree; -0.64 at placement),,,18989 (after the tree; 12148 at placement; 1075 after global placement),,,P18_column_side_and_tree.rst
E9,2026-12-26,E8 with CHANNEL_DEPTH 3,24,stopped in the second setup repair of placement,68074,1346100,-5.90 (during placement repair),-1622,,,,,P18_column_side_and_tree.rst
E10,2026-12-26,9cbf4af with MACRO_COLUMN_TOP 0.66 (RTL of 801e459),24,"column to 0.66 of the core, channels of 200 um: placement on four threads and a global route without repair on it",68074,1346100,-0.83 (placement),,,5087 (placement),,,P18_column_side_and_tree.rst
E11,2026-12-26,9cbf4af (RTL of 801e459),24,"the landed flow with tree stages 300 um apart and gate copies by channel, to the clock tree on four threads, and a global route without repair on each stage's database",68074,1346100,-1.77 (after the tree; -0.44 at placement),,,6039 (after the tree; 2368 at placement),,"56 (after the tree, flow report)",P18_column_side_and_tree.rst
E12,2026-12-26,b6e8046's pass-through rule on E11's placement (RTL of 801e459),24,"the cells passing through a channel moved once and legalised on E11's placement database, no repair, and a global route without repair on it",68074,1346100,-0.46 (placement; E11 -0.44),-2.14,,705 (placement; E11 2368),,,P18_column_side_and_tree.rst
E13,2026-12-26,e89579d's tree sharing and b6e8046's pass-through rule on E11's tree (RTL of 801e459),24,"the tree buffers' sinks shared out by channel and the cells passing through a channel moved, once, on E11's clock-tree database, no repair, and a global route without repair on it",68074,1346100,-1.81 (after the tree; E11 -1.77),-482,,2671 (after the tree; E11 6039),,,P18_column_side_and_tree.rst
B12,2026-12-26,2de367d,24,"CI (.ci/run) on a clean clone with an empty HOME, beside layout runs: make ci passes (check_floorplan all targets held; early sign-off lock, exceptions, constrained, sdc; lock, design, bench, coverage, mutants pass) in 17 min 58 s",,,,,,,,,
E14,2026-12-26,2de367d (RTL of 801e459),24,"the landed flow with reset trees and chain order, from R7's netlist to the clock tree on four threads; global routes without repair on each stage's database, routed-estimate timing on the tree's",68074,1346100,-8.39 (routed estimate before repair; -1.99 after the tree; -0.40 at placement),-5716,-0.89 at fast (routed estimate); removal -0.49 at fast,3712 (after the tree; 1003 at placement),,"55 (after the tree, flow report)",P18_column_side_and_tree.rst
E15,2026-12-26,2de367d with PORT_PIN_SPAN 0.5 and PIN_WEST_LAYERS Metal3 Metal5 (RTL of 801e459),24,E14 with the request ports over the top half of the west edge on two layers: placement on four threads and a global route without repair; stopped,68074,1346100,-0.36 (placement),-1.27,,3925 (placement),,,P18_column_side_and_tree.rst
R7,2026-12-26,"b6e8046, from the clock tree on e89579d (RTL of 801e459)",24,"make signoff from a clean checkout, 8 threads: synthesis to detailed route (three passes); the ECO stage repaired hold at both corners on extracted timing and stopped in its detailed route (DRT-1010), no sign-off",68074,1346100,-5.24 (routed estimate after repair; -7.65 before; -1.96 after the tree; -0.44 at placement),-2148,,2798 (routing stage; 689 at placement),"7199 router markers after pass 2 (47102, 8476 before); 113 antenna nets","57 (routing stage, flow report)",R7_clean_checkout_routing.rst
E16,2026-12-26,2de367d with GRT_ADJUST_METAL2 0.45 (RTL of 801e459),24,"a global route without repair on E14's clock-tree database, Metal2 adjustment 0.45, and its routed-estimate timing",68074,1346100,-4.80 (routed estimate before repair; E14 -8.39),-4154,-0.27 at fast; removal +0.24,481 (E14 3712),,,P18_column_side_and_tree.rst
E17,2026-12-26,2de367d with GRT_ADJUST_METAL2 0.30 (RTL of 801e459),24,as E16 with Metal2 adjustment 0.30,68074,1346100,-5.18 (routed estimate before repair),-4089,-0.44 at fast; removal +0.39,210,,,P18_column_side_and_tree.rst
E18,2026-12-26,2de367d with RESET_TREE_FANOUT 0 (RTL of 801e459),24,E14 without the reset trees: placement on four threads and a global route without repair on it; stopped,68074,1346100,-0.39 (placement),,,1049 (placement),,,P18_column_side_and_tree.rst
B13,2026-12-26,d4bb49c,24,"CI (.ci/run) on a clean clone with an empty HOME, beside an ECO run: make ci passes (check_floorplan all targets held; early sign-off lock, exceptions, constrained, sdc; lock, design, bench, coverage, mutants pass) in 14 min 52 s",,,,,,,,,
B14,2026-12-26,cff3ab5 (RTL of 801e459),24,"signoff run --only lock,design,bench,coverage,mutants on one core (47 min beside proofs and layout runs); lines 100%, branches 99.68%; mutants 30 of 30, control 17 of 20 (bar 14), survivors 94 98 100 (bbc91e9: 16 of 20 with 102)",68074,1346100,,,,,,,B14_control_survivors.rst
V8,2026-12-26,bbc91e9 (RTL of 801e459),24,"ECO stage of bbc91e9 on a copy of R7's routed database, 4 threads: repairs on extracted timing, wires off 13,817 nets, no DRT-1010; first detailed-route pass 1,823,249 markers after 1 h 53 min, stopped in the second",68074,1346100,,,,,1823249 router markers after pass 0,,R8_clean_checkout_signoff.rst
R8,2026-12-26,bbc91e9 (RTL of 801e459),24,"make signoff from a clean checkout, 8 threads; ECO stage stopped, routed database to fill, GDS, signoff run and own checks: SIGNOFF OPEN, 22 pass; open routing, antenna, drc, lvs, slack, clocks, electrical; scan shift, four-state, utilization, clock tree, TopMetal2 pass",68074,1346100,"-4.48 (sign-off; -0.42 at placement, -4.62 routed estimate)",-1216 (sign-off),"-1.00 at slow, 120 endpoints; -0.37 at fast, 375 (no repair after routing)",490,103 router markers after six passes; 47 shorts; 11 DRC markers; LVS 14 shorts,56.08,R8_clean_checkout_signoff.rst
V9,2026-12-26,bbc91e9 (RTL of 801e459),24,"probes on R8's routed database, one detailed-route pass on 3 threads each: as it is 102 markers (with or without an incremental global route); port and SRAM nets rerouted 4,481; every net rerouted 51,546",68074,1346100,,,,,,,R8_clean_checkout_signoff.rst
B15,2026-12-26,0ec9b49,24,"CI (.ci/run) on a clean clone with an empty HOME, beside an ECO trial and R8's views: make ci passes (early sign-off lock, exceptions, constrained, sdc; lock, design, bench, coverage, mutants pass; control survivors 94 98 100) in 17 min 17 s",,,,,,,,,
V10,2026-12-26,bbc91e9 (RTL of 801e459),24,"ECO stage of bbc91e9 on a copy of R8's routed database, 4 threads: extracted setup -4.61 ns, hold -1.075 slow / -0.416 fast; repairs met hold at both corners (73 hold buffers, 67 buffers), setup -4.50; wires off 8,873 nets; first detailed pass 525,182 markers at 30%, stopped",68074,1346100,"-4.50 (extracted, before reroute)",,"0 endpoints at both corners (extracted, before reroute)",,525182 router markers at 30% of pass 0,,R8_clean_checkout_signoff.rst
V12,2026-12-27,0ad3610 (RTL of 801e459),24,"ECO stage's setup repair alone on a copy of R8's routed database with every violating endpoint and five passes, 4 threads: -4.50 to -2.35 ns (TNS -459 ns, 554 endpoints) in 18.8 min, still gaining",68074,,"-2.35 (extracted, before reroute)",-459,,,,,V11_V14_eco_whole_block_reroute.rst
T3,2026-12-27,0ad3610 with the tree change (branch of d313c47),24,"clock-tree and global-route stages on R8's placement, 4 threads, candidates A (gated trees moved into their channel) and B (A and redundant delay buffers taken out): B no slot register past 4.8 ns (R8 57 to 98 a slot), delay buffers 216 to 134, hold buffers 2,216 to 1,814, overflow 490 to 210; routed-estimate setup at the end of the stage -4.89 (R8 -4.95); B taken",68074,,"-4.89 (routed estimate, end of global route)",-1316 (after repair),-0.95 slow (routed estimate),210,,,T3_clock_gate_copies.rst
V13,2026-12-27,d4c67af (RTL of 801e459),24,"ECO stage on a copy of R8's routed database with the repairs inside an incremental global route, 6 threads: stopped 25 min into the setup repair with GRT-0703",68074,,,,,,,,V11_V14_eco_whole_block_reroute.rst
V14,2026-12-27,6a16acb (RTL of 801e459),24,"ECO stage on a copy of R8's routed database, fresh global route with antenna repair, 6 threads beside V11's sign-off and R9's route: stopped in its setup repair (-2.91 ns at 1,440 moves) to give the machine to R9",68074,,,,,,,,V11_V14_eco_whole_block_reroute.rst
V11,2026-12-27,R8's routed database (bbc91e9) and the ECO stage of 0ad3610 (RTL of 801e459),24,"ECO stage on a copy of R8's routed database, 8 threads: setup repair on extracted timing -4.50 to -2.99 ns, hold met at both corners, every wire removed and the block routed from a fresh global route (markers 48,738 to 168 in six passes), antenna round 458 to 26 nets and 355 markers; then fill, GDS, signoff run --record, own checks and views: SIGNOFF OPEN, 22 pass; open routing, antenna, drc, lvs, slack, clocks, electrical; scan shift, four-state, utilization pass",68074,1346100,-3.78 (sign-off; -3.96 extracted after the ECO's route),-1193 (sign-off),"-0.24 at slow (41 endpoints), -0.16 at fast (230)",608 tracks in 456 gcells (ECO route),"355 router markers; 70 shorts; 39 DRC markers and 116,429 minimum-area markers; LVS 13 shorts",56.70,V11_V14_eco_whole_block_reroute.rst
B16,2026-12-27,909b0ab,24,"CI (.ci/run) on a clean clone with an empty HOME, beside R9's detailed route and V11's views: make ci passes in 16 min 26 s",,,,,,,,,
R9,2026-12-27,"3301abb, then 1b5ef62 from the tree stage (RTL of 801e459)",24,"clean checkout on 8 threads: at 3301abb placement -0.615 ns (TNS -7.5), tree -2.21 ns, overflow 496, routed estimate -5.16 ns before repair and -3.44 after, detailed route stopped for the tree change; at 1b5ef62 from the tree stage: 30 gated trees moved into their channels, 56 delay buffers out, 1,866 hold buffers, latency 0.89 to 4.11 ns; overflow 217; repair -4.82 to -2.68 ns, end of stage -4.84; detailed route 49,800, 15,639, 13,655, 406 and 98 markers after passes 0 to 4, its last pass still running at the session's end; no ECO",68074,1346100,"-4.84 (routed estimate, end of global route)",-1648 (after repair),-0.96 at slow (routed estimate),217,98 router markers after pass 4,,V11_V14_eco_whole_block_reroute.rst
V15,2026-12-27,R8's routed database (bbc91e9) and the ECO stage of 9c9db69 with ECO_REROUTE_ALL 0 (RTL of 801e459),24,"ECO stage on a copy of R8's routed database, 4 threads, unchanged nets' wires kept: extraction in its own session gives V11's timing exactly (-4.610 ns, 1,521 endpoints); setup repair -4.50 to -2.35 ns in 17.2 min, hold met at both corners; wires off 14,529 nets, fresh global route 477 tracks over, 649 diodes; detailed route stopped in its first pass with DRT-1231 on 18 pins, then on 1, then on 2 pins whose nets had no wire left; stopped",68074,1346100,"-2.349 (extracted, after repair; not routed)",-459 (after repair),met at both corners before the route,477 (changed nets only),not routed,,V15_eco_kept_wires.rst
B17,2026-12-27,5afd042,24,"CI (.ci/run) on a clean clone with an empty HOME, beside R10's ECO stage (8 threads) and a V15 probe (4 threads): make ci passes in 19 min 34 s",,,,,,,,,
R10,2026-12-27,a866b5b (RTL of 801e459); stages to the clock tree from R9,24,"R9's folder on 8 threads: routing stage repair -4.82 to -2.68 ns, second global route in the session -4.78, end of stage -4.90 (probes: first route of its database -2.94, second -3.84); detailed route 49,618 to 117 markers in passes 0 to 4 (67 min); ECO -3.83 to -2.22 ns extracted, hold met, whole-block reroute 108 markers, antenna round 89 to 7 nets and 223 markers, after -3.15 ns, hold -0.15 / -0.07 ns; fill and GDS; own checks: scan shift, four-state, utilization, clock tree, TopMetal2 pass, rc-correlation and stage-margins fail; signoff run --only slack,clocks,electrical",68074,1346100,"-2.97 (sign-off, slack only; -3.15 extracted after the ECO)",-540 (sign-off),"-0.067 at slow (2 endpoints), -0.023 at fast (5)","217 (routing stage), 261 (ECO route)",223 router markers; DRC and LVS not run,56.54,R10_clean_checkout_eco.rst
G1,2026-12-27,e9d699f (RTL of 801e459); R9's clock tree,24,"routing stage only, on 6 threads, with its global route after the repairs in a session of its own: repair -4.815 to -2.681 ns as in R10, then -3.56 ns after the route and at the end of the stage (R10: -4.78 and -4.90); no detailed route",68074,1346100,"-3.56 (routed estimate, end of global route)",,,227 (route after the repairs),,,R10_clean_checkout_eco.rst
B18,2026-12-27,9426918,24,"CI (.ci/run) on a clean clone with an empty HOME, beside R10's sign-off timing run: make ci passes in 14 min 26 s",,,,,,,,,
G2,2026-12-27,4d3fc5d with GRT_CHAIN_LENGTH 3 (RTL of 801e459); R9's clock tree,24,"routing stage only, on 3 threads, with rebuffer chains removed before and after its setup repair: 150 cells out of 9 chains before (longest 60), repair -4.815 to -2.681 ns with TNS -1,491 ns (G1 -1,648), 40 cells out of 16 chains after (TNS -1,464 ns); route in its own session -2.70 ns (G1 -3.56), after the antenna round -5.06 ns (TNS -1,818 ns, G1 -1,429) on one net of the txdat_flit[168] path; removal left off in the routing stage; no detailed route",68074,1346100,"-5.06 (routed estimate, end of global route)",-1818,,199 (route after the repairs),,,R11_chain_removal.rst
B19,2026-12-27,ac7b07a,24,"CI (.ci/run) on a clean clone with an empty HOME, beside R11's ECO stage (8 threads) and R10's release run (4 threads): make ci passes in 21 min 56 s",,,,,,,,,
R10-signoff,2026-12-27,layout of R10 (a866b5b); signoff configuration of c7a530b,24,"full signoff run (make signoff with --record, 4 threads, 147 min to the verdict): SIGNOFF OPEN, 22 passed, open routing (112 markers, 44 shorts), antenna (7 nets), drc (25), lvs (16 shorts), slack, clocks, electrical; IR 0.25%, power 116.5 mW; own checks as in R10; make views wrote every view; then signoff run --release (4 threads, 102 min): SIGNOFF FAIL, 23 passed, the same seven failed; release 1.0",68074,1346100,-2.97 (sign-off),-540 (sign-off),"-0.067 at slow (2 endpoints), -0.028 at typ (1), -0.023 at fast (5)","217 (routing stage), 261 (ECO route)","25 DRC markers, 16 LVS shorts, 112 router markers",56.54,R10_clean_checkout_eco.rst
R11,2026-12-27,"stages to the tree from R9, routing stage from G1 (e9d699f), detailed route of c7a530b, ECO of 1552c41 (RTL of 801e459)",24,"judging run on 8 threads: detailed route 49,735 to 83 markers in passes 0 to 4 (70 min); ECO -3.29 ns extracted, chains removed before (152 cells) and after (91 cells) the setup repair, repair to -2.35 ns with TNS -173 ns, hold met, whole-block reroute 98 markers, antenna round 88 to 7 nets and 199 markers, after -2.16 ns (TNS -540 ns, 904 endpoints), hold -0.087 / -0.204 ns; fill and GDS; signoff run --only slack,electrical,antenna",68074,1346100,"-2.00 (sign-off, slack only; -2.16 extracted after the ECO)",-447 (sign-off),"-0.037 at slow (1 endpoint), -0.112 at typ (18), -0.172 at fast (62)","227 (routing stage, G1), 288 (ECO route)",199 router markers; DRC and LVS not run,,R11_chain_removal.rst
B20,2026-12-27,faf87a9,24,"CI (.ci/run) on a clean clone with an empty HOME, on a machine idle but for R11's own checks (2 threads, first 8 minutes): make ci passes in 19 min 6 s",,,,,,,,,
F1,2026-12-27,R11's ECO database and the fix round of 5fa5c00 before its diode change (RTL of 801e459),24,"fix round on four threads: repair_design buffered 60 nets, 49 of them over the fanout limit only by antenna diodes, setup -2.16 to -3.34 ns; setup repair -1.95 ns (TNS -148 ns), hold met; 942 cells moved with the rest locked, wires off 6,864 nets, overflow 120; detailed route with kept wires found every pin (27,143, 2,913, 2,425, 173 and 154 markers after passes 0 to 4); stopped in pass 5, which ran on one thread",68074,1346100,"-1.93 (flow, before the route)",-154.5 (before the route),met at both corners before the route,120,154 router markers after pass 4,,F1_F4_fix_round.rst
F2,2026-12-27,R11's ECO database and the fix round of 5fa5c00 without its pass limit (RTL of 801e459),24,"F1 with the diodes off their nets for repair_design, three threads: design column -2.04 ns (F1 -3.34), setup repair -1.72 ns (TNS -135 ns), hold met; stopped in its detailed route for the pass limit",68074,1346100,"-1.71 (flow, before the route)",-140.7 (before the route),met at both corners before the route,,not routed,,F1_F4_fix_round.rst
F3,2026-12-27,R11's ECO database and the fix round of 5fa5c00 (RTL of 801e459),24,"fix round on seven threads (90 min): repairs as F2, wires off 6,639 nets, route 119 markers, antenna round 146 to 6 nets and 237 markers; after -3.72 ns (TNS -633 ns), hold fast 16 endpoints, slew 124 pins; fill and GDS; signoff run --only slack,electrical,antenna: setup -3.65 ns (641 endpoints, TNS -550 ns), hold met at every corner in both modes, slew 72 pins at slow, 6 antenna nets; the setup repair had removed repeaters on long nets",68074,1346100,"-3.65 (sign-off, slack only)",-550 (sign-off),"met at slow, typ and fast (+0.008 ns)",,237 router markers; DRC and LVS not run,,F1_F4_fix_round.rst
B21,2026-12-27,87a2a0b,24,"CI (.ci/run) on a clean clone with an empty HOME, beside R12's ECO stage (8 threads) and trial F4 (7 threads): make ci passes in 19 min 27 s",,,,,,,,,
R12,2026-12-27,"dd3610b to the detailed route, then the ECO of 17c4bbf with ECO_REROUTE_ALL=0 ECO_DRT_END_ITERATION=4 (RTL of 801e459); stages to the tree from R9",24,"clean checkout on 8 threads: routing stage -4.815 to -2.681 ns (TNS -1,648 ns), overflow 227, detailed route 49,735 to 83 markers, all as R11; ECO with kept wires: diodes off for repair_design (-3.29 to -2.57 ns), repair -1.99 ns (TNS -166 ns), hold met, wires off 8,465 nets; first try (2e8a8aa) stopped with DRT-1231 after the antenna repair on the global routes wrote wires onto the changed nets; second route 146 markers, antenna round 344 to 10 nets and 342 markers; after -5.33 ns (TNS -1,362 ns), hold 27 / 238 endpoints, slew 111; stopped in the typical-corner check, no final layout",68074,1346100,"-5.33 (extracted, after the ECO's route)",-1362,"-0.207 at slow (27 endpoints), -0.122 at fast (238)",227 (routing stage),342 router markers after the ECO,,R12_clean_checkout_kept_wires.rst
F4,2026-12-27,R11's ECO database and the fix round of 11d33d6 with FIX_ROUND=1 (RTL of 801e459),24,"fix round on seven threads (102 min), setup repair keeping every buffer: repair -1.71 ns, hold met; wires off 6,792 nets, route 135 markers, antenna round 139 to 2 nets and 272 markers; after -3.77 ns (TNS -781 ns), hold fast 1 endpoint, SRAM data inputs within their slew limit at typ; fill and GDS; signoff run --only slack,electrical,antenna: setup -3.67 ns (628 endpoints, TNS -699 ns), hold met at every corner in both modes (+0.015 ns), slew 24 pins at slow and none at typ or fast, capacitance 9 pins, 2 antenna nets",68074,1346100,"-3.67 (sign-off, slack only)",-699 (sign-off),"met at slow, typ and fast (+0.015 ns)",,272 router markers; DRC and LVS not run,,F1_F4_fix_round.rst
F5,2026-12-28,R11's ECO database and the fix round of 0469f19 with FIX_ROUND=1 FIX_REPAIR_ENDPOINTS=0 ECO_CHAIN_LENGTH=0 (RTL of 801e459),24,"fix round without setup repair or chain removal on six threads (100 min): design -2.04 ns, 219 hold buffers, hold met; wires off 5,160 nets, route 111 markers, antenna round 120 to 4 nets and 222 markers; after -2.08 ns (TNS -546 ns), hold fast 21 endpoints, SRAM data inputs within their slew limit at typ; fill and GDS; signoff run --only slack,electrical,antenna: setup -1.92 ns (709 endpoints, TNS -455 ns), hold met at every corner in both modes (+0.006 ns), slew 13 pins at slow, capacitance 11, 4 antenna nets, 1,148 ports without a buffer; full signoff run (eight threads): rtl fails (3,566 registers, 38 SRAM inputs), SIGNOFF FAIL, 21 passed, failed rtl and record, open routing, antenna, drc (15 markers), lvs, slack, clocks and electrical; signoff run --only rtl alone on the same files then passed (7 of 7 items)",68074,1346100,-1.919 (sign-off),-455 (sign-off),"met at slow, typ and fast (+0.006 ns)",,"107 routing violations, 15 DRC markers, 9 LVS shorts",,F5_F6_hold_round.rst
F6,2026-12-28,R11's ECO database and the fix round of dbbda1a with FIX_ROUND=1 (RTL of 801e459),24,"fix round with 1,151 port buffers, without setup repair, on four threads (130 min): hold met; wires off 5,164 nets, route 122 markers, antenna round 144 to 3 nets and 246 markers; after -2.07 ns (TNS -554 ns), hold fast 24 endpoints; fill and GDS; signoff run --only slack,electrical,antenna,rtl: port_buffers passes, setup -1.92 ns (731 endpoints, TNS -460 ns), hold met at every corner in both modes, output setup -0.029 ns at one port, slew 86 pins at slow (82 of them antenna diode inputs), capacitance 7, 3 antenna nets, rtl passes",68074,1346100,-1.919 (sign-off),-460 (sign-off),"met at slow, typ and fast",,246 router markers; DRC and LVS not run,,F5_F6_hold_round.rst
R13,2026-12-28,0469f19 from R12's detailed route (RTL of 801e459); stages to the tree from R9,24,"clean checkout, make signoff on 8 threads: ECO repairs as R12 (-1.99 ns, hold met), whole-block reroute with pass 3 on one thread for 1 h 57 min, stage 272 min; after -3.00 ns (TNS -766 ns), hold 23 / 134 endpoints, 106 router markers, 9 antenna nets; make stopped at the final stage; final and GDS built alone; signoff run --only rtl,slack,electrical,antenna: setup -2.87 ns (872 endpoints, TNS -665 ns), hold -0.055 / -0.141 / -0.215 ns (10 / 35 / 82 endpoints), output hold -0.002 ns at one port, slew 28 pins at slow, 9 antenna nets, rtl passes",68074,1346100,-2.87 (sign-off),-665 (sign-off),"-0.055 at slow (10 endpoints), -0.215 at fast (82)",227 (routing stage),106 router markers after the ECO; DRC and LVS not run,,R13_clean_checkout_eco.rst
B22,2026-12-28,2d33361,24,"CI (.ci/run) on a clean clone with an empty HOME, beside R14's placement (10 threads) and a mutant run (4 threads): make ci passes in 21 min 15 s; mutants 29 of 30 and 15 of 20 (survivors 14, 91, 94, 96, 101, 108)",,,,,,,,,
PB0,2026-12-28,c5d026f (RTL of 801e459),24,"placement on this machine from synthesis (4 threads), to compare with PB: first repair -8.254 to -2.204 ns, last repair -0.615 ns, -2.40 ns (TNS -22.9 ns) after the last legalisation",68074,1346100,-2.40 (placement),-22.9,,,,,R14_mended_rtl.rst
PB,2026-12-28,c5d026f with PLACE_PORT_BUFFER = sg13g2_buf_2 (RTL of 801e459),24,"PB0 with a buffer on every switching port before the placement repairs (3 threads): 2,561 port buffers, design area +23,210 um2; last repair -0.612 ns, -2.10 ns (TNS -18.1 ns) after the last legalisation; not routed, not committed",68074,1346100,-2.10 (placement),-18.1,,,,,R14_mended_rtl.rst
B23,2026-12-28,c1eb073,24,"CI (.ci/run) on a clean clone with an empty HOME, beside R14's detailed route (10 threads), trial PB (3 threads) and make formal: make ci passes in 23 min 42 s; coverage 100% of lines, 99.52% of branches; mutants 30 of 30 and 17 of 20 (survivors 96, 101, 108)",,,,,,,,,
R14,2026-12-28,e828572 (mended RTL),24,"clean checkout on this machine from synthesis (6 then 10 threads): 69,442 logic cells, frozen core kept (planned utilization 56.3%); placement -0.76 ns; tree -1.51 ns; routing stage -3.22 to -2.69 ns, overflow 101; detailed route 62 violations; ECO -2.74 to -2.66 ns, hold 3 / 10 endpoints, 0 router markers; stopped in the fix round at the end of the session; R14-DR (detailed route filled, signoff run --only rtl,slack,electrical,antenna): rtl passes, setup -2.59 ns, 137 antenna nets",69442,1358670,"-2.66 (ECO extraction)",-482.7,"-0.200 at slow (3 endpoints), -0.137 at fast (10)",101 (routing stage),"62 after the detailed route, 0 after the ECO",,R14_mended_rtl.rst
R14-SO,2026-12-29,e828572 (mended RTL),24,"R14's fix round, fill and GDS (10 threads), then the full signoff run (-j 8, 7,249 s) and the own checks: 21 checks pass; routing, drc and lvs clean but failed on stale pending rows (removed); rtl passes (7 of 7 items, 4,389 s); open: setup -2.254 ns (852 endpoints), output hold -0.018 ns at fast (41 outputs), 5 antenna nets, slew 4 and capacitance 9 pins, port skew 0.594 ns, clock-pin slew 209.6 ps; own checks: scan shift, four-state, utilization 57.56%, clock tree, TopMetal2 pass, layer RC and stage margins fail",69442,2092633 (placed cells),-2.254,-363.7,-0.018 (output hold at fast; 41 outputs),101 (routing stage),0,57.56,R14_mended_rtl.rst
F7,2026-12-29,e554c2f (mended RTL; R14's databases to the fix round),24,"second fix round (make fix2, FIX2_OUTPUT_HOLD 0.1 ns) on R14's fix database, six threads, 104 min: 555 hold cells, 5,369 nets rerouted, 58 router markers after the capped passes, 1 antenna net; fill and GDS; signoff run --only slack,electrical,antenna,routing: hold met at every corner with output hold (+0.056 ns), setup -2.237 ns (840 endpoints), slew 3 and capacitance 2 pins, 1 antenna net, 27 router violations with 15 shorts at the macro column's top west corner; not signed off",69442,,-2.237,-369.1,+0.056 (fast),,27 router violations,,R14_mended_rtl.rst
B24,2026-12-29,4c9f71a,24,"CI (.ci/run) on a clean clone with an empty HOME, beside F7's judging run (6 threads) and F8's second fix round (10 threads): make ci passes in 22 min 59 s; mutants check passes (control survivors 96, 101, 108)",,,,,,,,,
F8,2026-12-29,546859d (mended RTL; R14's databases to the fix round),24,"second fix round with the clear-and-reroute step (FIX2_CLEAR_ROUNDS 2, FIX2_CLEAR_REACH 5 um) on ten threads, 158 min: repairs as F7, markers 30, 58, then 77 and 102 after the two clear rounds; signoff run --only slack,electrical,antenna,routing: 23 router violations with 9 shorts at the macro column's top west corner, setup -2.235 ns (840 endpoints), hold +0.056 ns, antenna 1 net, slew 3, capacitance 2 pins at slow",,,-2.235,,,,,,R14_mended_rtl.rst
B25,2026-12-29,70a43d8,24,"CI (.ci/run) on a clean clone with an empty HOME, beside R15's placement (10 threads) and a bench run (4 threads): make ci passes in 20 min 11 s; coverage 100% of lines, 99.53% of branches; mutants 28 of 30 and 16 of 20 (survivors 23, 33; control 96, 100, 103, 109)",,,,,,,,,
B26,2026-12-29,3e7c0d1,24,"CI (.ci/run) on a clean clone with an empty HOME, beside R15's synthesis and placement (10 threads) and make formal: make ci passes in 25 min 5 s; coverage 100% of lines, 99.53% of branches; mutants 29 of 30 and 17 of 20 (survivors 32; control 96, 103, 110)",,,,,,,,,
B27,2026-12-29,e5f5bce,24,"CI (.ci/run) on a clean clone with an empty HOME, beside R15's routing stage (10 threads): make ci passes in 23 min 34 s; coverage 100% of lines, 99.53% of branches; mutants 30 of 30 and 17 of 20 (control survivors 96, 103, 110)",,,,,,,,,
R15a,2026-12-29,4af8197 (second mends),24,"clean build from synthesis (10 threads), stopped after placement: 74,382 logic cells, 1,419,669 um2; placement -1.38 ns (TNS -255 ns), every worst path from the data buffer's staged sender (u_databuf.stage_source)",74382,1419669,-1.38 (placement),-255.1,,,,,R15_second_mends.rst
R15,2026-12-29,81cc401 (second mends),24,"clean build from synthesis (10 threads), stopped at the start of the detailed route: placement -1.00 ns, clock tree -1.74 ns, routing stage -4.36 to -3.16 ns and -4.33 ns after the reroute; overflow 522 then 503, 276 of 432 congestion boxes at x 600 to 1000, y 762 to 1524 um",74048,1419984,-4.33 (routing stage),,,503,,58.2 (planned),R15_second_mends.rst
R15b,2026-12-29,81cc401 with PLACE_DENSITY 0.64 (not committed),24,"placement of R15's netlist (5 threads), then make congestion-probe (4 threads, 2026-12-30): overflow 163, usage 45.50%, 71 of it in the gcells at the macro column's top west corner",74048,,-2.24 (placement),-121.2,,163 (placement probe),,,R16_strip_mouths.rst
R15c,2026-12-29,5bfaac7 (branch stagerep) with PLACE_DENSITY 0.64 (not committed),24,"placement and tree (8 threads), then make congestion-probe (4 threads, 2026-12-30): overflow 303, usage 46.13%; tree -1.80 ns",,,-1.63 (placement),-9.5,,303 (placement probe),,,R16_strip_mouths.rst
R16c,2026-12-30,81cc401's netlist with PLACE_DENSITY 0.60 (not committed),24,"placement (3 threads) from R15's power grid, then make congestion-probe: overflow 171, usage 46.46%",74048,,-2.47 (placement),-202.9,,171 (placement probe),,,R16_strip_mouths.rst
R16b,2026-12-30,"81cc401's netlist with strip-mouth blockages 160 um, 100 um reach, 20% (not committed)",24,"placement (3 threads) from R15's power grid, then make congestion-probe: overflow 105, usage 46.00%",74048,,-1.01 (placement),-83.7,,105 (placement probe),,,R16_strip_mouths.rst
R16a,2026-12-30,"779727d (81cc401's RTL with strip-mouth blockages 80 um, 50 um reach, 30%)",24,"placement (3 threads) from R15's power grid, then make congestion-probe: overflow 41, usage 45.77%, 20 at the column's top west corner (R15: overflow 94; R15b: 71 at the corner); continued as R16",74048,,-0.80 (placement),-69.2,,41 (placement probe),,,R16_strip_mouths.rst
B28,2026-12-30,779727d,24,"CI (.ci/run) on a clean clone with an empty HOME, beside R16's clock tree and routing stage (10 threads): make ci passes in 24 min 55 s; bench 16 of 16 with the new ordering tests; coverage 100% of lines, 99.53% of branches; mutants 30 of 30 and 17 of 20 (control survivors 96, 103, 110)",,,,,,,,,
R16,2026-12-30,"779727d (RTL of 81cc401, strip-mouth blockages)",24,"R16a's placement continued in its folder (R15's netlist, floorplan and power grid, same stamps): tree and routing stage on 10 threads, detailed route and ECO on 12; tree -1.79 ns after its repair (-1.97 before); routing stage -4.16 to -3.23 ns, -3.61 ns after the reroute, first overflow 197; detailed route 55,543 to 22 violations after pass 4 (49 min), 18 at the top buffer macro's west corner; ECO -3.438 to -2.173 ns after its setup repair, stopped in the stage at the end of the session",74048,1419984,-3.61 (routing stage),"-1632.9 (routing stage, after repair)",,197 (routing stage),22 after the detailed route,,R16_strip_mouths.rst
R16-DR,2026-12-30,779727d (RTL of 81cc401),24,"R16's detailed route filled and written to GDS (3 threads), then signoff run --only rtl -j 2: rtl passes, 7 of 7 items, 1,706 s (4 of 58,674 compare points on random cycles); no other check",74048,,,,,,22 after the detailed route,,R16_strip_mouths.rst
B29,2026-12-30,81cc401 (RTL of the present commit),24,"tests/formal/mutant_proofs.py lemma-pick lemma-false --depth 60 (bounded checks, abc bmc3, one thread): lemma-class, lemma-allocation, lemma-idle, lemma-reads and lemma-done hold to depth 60 (10 to 20 s each), lemma-pick holds to depth 60 in 1,108 s (e828572's failed at step 16), lemma-false fails in 21 s as it must; bounded, so no mutant is decided by this run",,,,,,,,,
R17,2026-12-30,"e7205b5 (RTL of 81cc401, flow of 779727d)",24,"clean checkout from synthesis, R16's thread counts (power grid 10, placement 3, tree and routing stage 10, later stages 12): placement -0.80 ns; tree -1.97 to -1.79 ns; routing stage -4.156 to -3.234 ns, first overflow 197; detailed route 55,543 to 22 violations (every figure as R16); ECO stage (111 min): setup -3.438 to -2.173 ns after repair, -3.121 ns (1,154 endpoints) after the whole-block reroute, hold 4 slow and 24 fast endpoints, overflow 257, 56 router violations after the antenna round's reroute, 10 antenna nets; stopped at the start of the fix round",74048,1419984,"-3.121 (ECO stage, after the reroute)",-828.2,"-0.086 at slow (4 endpoints), -0.141 at fast (24)",257 (ECO stage),56 after the ECO stage,,R17_clean_checkout.rst
D48,2026-12-30,e7205b5 with TRACKER_DEPTH 48 (scratch clone),48,"signoff run --only bench -j 4 at a tracker depth of 48, seed 1 (353 s): 13 of 16 runs pass; ordering, retry and timeout fail on depth-24 constants and rules of the bench; a trial bench change (not committed) passes 16 of 16 at 48 and at 24",,,,,,,,,D48_depth_48_bench.rst
R18,2026-12-31,6f391b4 (RTL of 81cc401) with the route repair of 80458eb,24,"clean checkout from synthesis to the fix round at R17's thread counts; every figure of R17 repeats to the end of the ECO stage; fix round -3.139 ns, 114 router markers, 4 antenna nets; route repair (trial X4, eight threads): 21 signal nets at the markers routed again with no global-route room over the macros, clock wires kept, 0 markers, 1 antenna net (20 min); full signoff run: SIGNOFF OPEN, 25 checks pass, routing, drc and lvs clean; open slack (setup -3.487 ns on 1,273 endpoints, hold -0.096 ns at slow on 30), electrical, antenna (1 net), clocks (skew 0.626 ns)",74048,2179873,-3.487,-890.0,"-0.096 at slow (30 endpoints), -0.050 at fast (43)",197 (routing stage),0,,R18_route_repair.rst
R18-FIX,2026-12-31,6f391b4 (RTL of 81cc401),24,"judging run: R18's fix database without the route repair, final layout in a scratch clone; signoff run --only slack,routing,electrical: routing fails with 54 router violations and 20 shorts (rn1_rxdat_flit port nets at the column's top west corner, net1706 across bank 1 slice 2 on Metal4); setup -3.484 ns (1,282 endpoints), hold -0.097 ns at slow (31)",74048,,-3.484,-901.3,"-0.097 at slow (31 endpoints), -0.050 at fast (43)",,54 router violations,,R18_route_repair.rst
X1,2026-12-31,6f391b4 (RTL of 81cc401),24,"trial: the router run again to convergence on R18's detailed route, every wire kept, three threads: 22 markers to 0 after pass 6 (13 min of routing)",,,,,,,0 router markers,,R18_route_repair.rst
X2,2026-12-31,6f391b4 (RTL of 81cc401),24,"trial: the same on R18's ECO database: 22 markers after pass 0, still 16 after 34 passes; stopped",,,,,,,16 router markers (stopped),,R18_route_repair.rst
X3,2026-12-31,6f391b4 (RTL of 81cc401) with the route repair of dda83ed,24,"trial: route repair of dda83ed on R18's fix database (eleven threads): 24 nets at the markers, three clock nets among them, routed again with no global-route room over the macros, 0 markers, 1 antenna net (14 min); full signoff run: SIGNOFF OPEN, 25 checks pass, routing, drc and lvs clean; open slack (setup -3.549 ns on 1,508 endpoints, hold -0.308 ns at slow on 134), electrical, antenna (1 net), clocks (skew 0.636 ns)",74048,2179862,-3.549,-984.2,"-0.308 at slow (134 endpoints), -0.173 at fast (326)",197 (routing stage),0,,R18_route_repair.rst
X4,2026-12-31,80458eb (route repair with clock wires kept),24,"trial: the route repair of 80458eb on R18's fix database, eight threads; its database is R18's route repair (see R18)",,,-3.487,-890.0,"-0.096 at slow (30 endpoints), -0.050 at fast (43)",,0 router markers,,R18_route_repair.rst
