# Merced-HN flow settings, by stage

# Design
export DESIGN        := merced_hn
export TRACKER_DEPTH ?= 24
export THREADS       := 4

# Synthesis
export CLOCK_PERIOD := 7.5

# Floorplan
# The outline is sized for this utilization of the final layout, macros included, from the synthesized
# area plus what the later stages add. Scan, the tree, repair and hold cells grew the cell area by 23%
# up to global routing (run P10), so the outline is set at RTL freeze with 25%.
export CORE_UTILIZATION := 56
export ASPECT_RATIO     := 1.4
export CORE_MARGIN      := 6
export AREA_GROWTH      := 0.25
# Core width and height in um of the outline set at RTL freeze (801e459), which later RTL changes keep,
# because the outline is a sign-off goal (die at most 4,620,000 um2). The mends after the freeze add
# 1,368 logic cells and 12,570 um2, and sized from the area the die grew to 4,637,258 um2 (run R14).
# Empty sizes the core from the area as above.
export FROZEN_CORE      := 1801.92 2525.04
export HOLD_CELL        := sg13g2_dlygate4sd3_1
export MACRO_COLUMN_TOP := 0.58
# The macro column in the middle of the core (centre) or against its east edge (east). Against the edge
# every channel leaves by its west mouth only, and overflow after placement rose from 2,697 to 12,148
# (run record P18), so the column stays in the middle.
export MACRO_COLUMN_SIDE := centre
# The context pair at the bottom or the top of the column, and the context channel's height in um
# (0 gives the four channels one height). Candidates B to D of run record P15 put the pair at the
# top, nearest the tracker that writes it, and C and D gave its channel 205 um for the about 520
# nets that leave by its east mouth. None of them routed better than E4, so E4's column stands.
export CONTEXT_PAIR     := bottom
export CONTEXT_CHANNEL  := 0
export MACRO_BACK_GAP   := 6
export MACRO_HALO       := 3
export PORT_STRIP       := 0.2
# Cell-free strip in um on each side of the buffer macros, for the nets between pin channels
# (run P10: global-route overflow 12,293 without, 9,724 with 50 um; run P14: 5,681 with 100 um
# against 6,098 with 50)
export COLUMN_SIDE_STRIP := 100

# Pins
# The request ports share the top PORT_PIN_SPAN of the west edge, on the west layers in turn. Candidates
# A to D of run record P15 put them in the top half on Metal3 and Metal5, three tracks apart a layer.
export PIN_WEST_LAYERS := Metal3
export PORT_PIN_SPAN   := 1.0
export PIN_EAST_LAYER  := Metal3
export PIN_NORTH_LAYERS := Metal2 Metal4
export PIN_SOUTH_LAYERS := Metal2 Metal4

# Scan
export SCAN_CHAINS_CORE := 7
export SCAN_CHAINS_MEM  := 1

# Power grid
export RAIL_WIDTH      := 0.44
export TM1_WIDTH       := 2.2
export TM1_PITCH       := 50.4
export MACRO_M5_WIDTH  := 1.8
export MACRO_M5_PITCH  := 15.12

# Pin channels
# A channel admits only the cells within CHANNEL_DEPTH nets of its own macros (CONTEXT_CHANNEL_DEPTH for
# the context channel) that no other channel reaches within that depth + CHANNEL_MARGIN nets, and the
# rest of the data buffer sits outside the column. A depth of 0 leaves the channels to the placer, as
# up to E4. Candidates A to C of run record P15 (depth 3) moved the data buffer's shared logic out of
# the channels, and global routing then overflowed by 14,700 to 54,000; D (depth 5, taller channels)
# did not place. So it stays off.
export CHANNEL_DEPTH         := 0
# Cells in a channel with no pin neighbour in it or on its macros go beside or above the column at
# each legalisation. On E11's placement that moved 217 cells, most of them wire buffers, and took
# global-route overflow from 2,368 to 705 with setup unchanged (run record P18, run E12).
export CHANNEL_PASS_CLEAR    := 1
export CONTEXT_CHANNEL_DEPTH := 3
export CHANNEL_MARGIN        := 2

# Placement
export MIN_ROUTING_LAYER := Metal2
export MAX_ROUTING_LAYER := Metal5
export PLACE_DENSITY     := 0.62
# Blockage above each strip beside the column: height and reach in um, and the density that it is
# given in percent; a height of 0 sets none. The placement keeps the band free of cells at 30% (R16: 0
# cells, R15: 562), so it acts as a full blockage. On 81cc401's netlist the global route of the
# placement (make congestion-probe) overflowed by 94 without it, by 41 with 80 um at 30% and by 105
# with 160 um at 20%, and the densest gcells at the column's top west corner fell from 71 to 20 (run
# record R16).
export MOUTH_HEIGHT      := 80
export MOUTH_REACH       := 50
export MOUTH_DENSITY     := 30
# Slew limit in ns for the buffering after placement (run P6: 1.0 took WNS from -10.53 to -7.51 ns)
export PLACE_MAX_SLEW    := 1.0
# Timing-driven global placement took 16 of 24 minutes at 84,000 cells, too slow for the landing check,
# so timing is left to the repair steps after placement
export GPL_TIMING_DRIVEN := 0
# Clock-gate copies
# A gate whose registers spread wider than GATE_CLONE_SPAN um gets a copy for each square of that size
# that holds GATE_CLONE_MIN_SINKS of them or more. 0 leaves the gates alone.
export GATE_CLONE_SPAN      := 400
export GATE_CLONE_MIN_SINKS := 8
# Registers in a pin channel get their own copy of the gate, so that no gated net joins two channels
# (E7's placement: 38 gated nets with registers in a channel and elsewhere, 17 with this, each of those
# with one or two registers at a channel's edge)
export GATE_CLONE_BY_CHANNEL := 1
# Setup repair covers this percentage of the violating endpoints, with this many passes on each.
# With the slew limit in, a further repair of 50% after P6's 5% took 11 minutes on one thread and
# gave WNS -2.61 ns and TNS -476 ns, against -7.51 and -8,936 (run record P6)
export PLACE_REPAIR_ENDPOINTS := 50
export PLACE_REPAIR_PASSES    := 5
# Rebuffer chains longer than this are taken out after the repairs, and their endpoints repaired again
export PLACE_CHAIN_LIMIT      := 4
# Reset release trees
# A net that drives more RESET_B pins than RESET_TREE_FANOUT gets a buffered tree after global placement,
# with the kit's fanout limit on every net of it. A leaf drives at most 8 RESET_B pins of 4.8 fF in a
# box of RESET_TREE_LEAF_SPAN um half-perimeter, with about 300 um of wire some 95 fF, so sg13g2_buf_2
# gives it a 0.3 ns edge at the slow corner. A span of 100 um took 25% more buffers for 0.1 ns. The
# levels above drive eight buffers over up to the whole region, a few hundred fF, which sg13g2_buf_8
# takes with edges under 0.4 ns. 0 leaves the nets to repair_design.
export RESET_TREE_FANOUT      := 8
export RESET_TREE_BUFFER      := sg13g2_buf_8
export RESET_TREE_LEAF_BUFFER := sg13g2_buf_2
export RESET_TREE_LEAF_SPAN   := 200

# Clock tree
# The kit's fanout limit of 8 holds on clock nets too
export CTS_CLUSTER_SIZE     := 8
export CTS_CLUSTER_DIAMETER := 60
# The tree's wires add little delay between buffers 300 um apart (about 4 ps on Metal3 at the layer RC),
# so its stages are spaced that far. On E7's placement, against 100 um, the register tree's longest
# path fell from 17 to 9 buffers, the latest clock pin from 4.71 to 4.01 ns at slow, hold buffers from
# 3,936 to 3,200 and global-route overflow after the tree from 7,127 to 6,374 (run T2).
export CTS_BUFFER_DISTANCE  := 300
export CTS_REPAIR_ENDPOINTS := 0.1
export CTS_REPAIR_PASSES    := 3
# The SRAM clock pins hang on register-tree leaves after the tree instead of on the builder's macro tree
export CTS_SRAM_ON_LEAVES   := 1
# The builder keeps its buffers out of the pin channels, so a gated tree whose registers lie in one
# channel is moved into it after the tree is built, and every gate is set among the buffers that it
# drives (run record T3). 0 keeps the builder's placement.
export CTS_LOCAL_GATED_TREES := 1
# The builder's delay buffers that the moved trees made redundant are taken out, top down, so that the
# rest of the tree comes down to the moved trees instead of those arriving early. On R8's placement it
# took out 82 of 216, the hold buffers fell from 2,493 to 1,814 and global-route TNS after repair from
# -1,506 to -1,316 ns (run record T3)
export CTS_REBALANCE := 1
export HOLD_MARGIN          := 0.05
# A delay cell that a hold repair adds farther than this from the centre of its loads moves there
# (flow/load.tcl, move_hold_cells). In trial F9 the fix round moved 303 cells, and in trial T7 the
# tree stage 1,684 of its 1,903.
export HOLD_CELL_REACH      := 20

# Global routing
# Capacity given up to the estimate on each layer. Metal2 carries the cells' pin access, but at 0.65
# it left the estimate too few upright tracks: on E14's tree the router sent short nets north of the
# column round 1,400 um detours (a nand4_1 with 0.27 pF for 234 um between its pins), overflowed by
# 3,712 and estimated setup at -8.39 ns. At 0.45 the same tree overflowed by 481 with 900 mm less wire
# and -4.80 ns (runs E16, E17 of run record P18; 0.30 gave 210 and -5.18 ns).
export GRT_ADJUST_METAL2    := 0.45
export GRT_ADJUST_METAL3    := 0.5
export GRT_ADJUST_UPPER     := 0.15
# Thirty rounds against overflow took 34 minutes at 90,000 nets and still left 4,125, so the rounds are few
export GRT_CONGESTION_ITERATIONS := 8
# Setup repair on the routed estimate is capped at this percentage of the violating endpoints, and hold
# repair there is a switch; slew and capacitance are always repaired there. With the layer RC of the
# extraction, 30% took TNS from -4,402 to -1,421 ns in 22 minutes and left WNS (run P14).
export GRT_REPAIR_ENDPOINTS      := 30
export GRT_REPAIR_PASSES         := 3
export GRT_HOLD_REPAIR           := 0
# Chains of at least this many rebuffer cells in series lose all but their last buffer before and
# after the setup repair on the routed estimate (flow/chains.tcl); 0 keeps them. R9's tree holds a
# chain of 60 such buffers. On that tree (trial G2) the removal took the repair from TNS -1,648 to
# -1,464 ns and the route after it from -3.56 to -2.70 ns, but the antenna round then left -5.06 ns
# (TNS -1,818 ns) where G1 had -3.56 ns (TNS -1,429 ns), on one net of the txdat_flit[168] path that
# the round rerouted from 0.19 to 0.50 pF (run record R11). Until the round's loss is removed the
# stage keeps its chains.
export GRT_CHAIN_LENGTH          := 0
export GRT_ANTENNA_ITERATIONS    := 1

# Detailed routing
# The router stops after its pass of this number (the first is 0) and the markers left are counted. Each
# of the first three passes took 14 to 17 minutes on eight threads and left 47,102, 8,476 and 7,199
# markers spread over the logic area (run R7), which is a router stopped early, so it now runs three
# passes more; it is not run to convergence while global routing overflows. The ECO stage routes the
# whole block again, so this route only gives it the extracted parasitics that it repairs on: run R9 left
# 98 markers after pass 4, and its pass 5 then ran on one thread for over an hour, so it stops after 4.
export DRT_END_ITERATION := 4

# ECO
# The routed database is timed on extracted parasitics, with the capacitance scaled per corner as
# sign-off scales it, and repaired for hold, slew, capacitance and fanout.
export ECO_SLOW_CAP_FACTOR := 1.12
export ECO_FAST_CAP_FACTOR := 0.88
# Buffer for nets over their slew or capacitance limit, beside SRAM inputs and at other drivers
export ECO_DRIVER_BUFFER   := sg13g2_buf_4
# Setup slack in ns that hold repair must leave beyond the delay it adds. On E4, 0.6 ns (about one
# delay cell at the slow corner) left 1,852 fast endpoints failing instead of 118 and cost setup
# TNS just the same (run P16), so it stays 0.
export ECO_HOLD_SETUP_MARGIN := 0
# Setup repair on extracted parasitics: share of the violating endpoints and passes each; 0 skips it.
# On R8's routed database 30% with three passes took setup from -4.50 to -2.99 ns in 8 minutes (run
# V11), and every endpoint with five passes reached -2.35 ns while still gaining (run V12).
export ECO_REPAIR_ENDPOINTS := 100
export ECO_REPAIR_PASSES    := 5
# Chains of at least this many rebuffer cells in series lose all but their last buffer before and
# after the setup repair (flow/chains.tcl); 0 keeps them. On R10's routed database the first removal
# took 152 cells out of 14 chains, up to 50 long, and the failing endpoints from 1,521 to 1,341.
export ECO_CHAIN_LENGTH     := 3
# 1: every signal and clock wire is removed after the repairs and the block is routed again from the
# global routes; 0: only the nets that the repairs changed or moved, and the port and SRAM nets, with
# the unchanged cells locked during legalisation. On R12's routed database 0 ended at -5.33 ns after
# repairs to -1.99 ns, since the changed nets routed far longer than estimated (run record R12).
export ECO_REROUTE_ALL := 1
# Last pass of the ECO's detailed route; empty runs the router to convergence. With the whole block
# routed again it stops after pass 5, so that a congested layout ends with its markers counted (V11:
# 48,738 markers after pass 0, 168 after pass 5); the run to convergence waits for a floorplan that
# routes.
export ECO_DRT_END_ITERATION := 5
# Rounds of antenna repair and detailed routing after the first route. In V11 the round took 458 nets
# over the ratio to 26 in 35 minutes on eight threads, but its 622 diodes took the router's markers from
# 168 to 355, so the diodes now go in on the global routes first and one round follows.
export ECO_ANTENNA_ROUNDS  := 1

# Fix round
# The ECO stage's whole-block reroute moves every net again, so the fix round times that result on
# its own extraction and repairs it once more. The unchanged cells are locked during legalisation and
# only the nets that the repairs changed, with the port and SRAM nets, are routed again. On R11's ECO
# database (trial F3) it met hold at slow and left 16 fast endpoints instead of 81, but setup went from
# -2.16 to -3.72 ns after its route, and with every buffer kept (F4) -3.77 ns: the nets that it
# changes route far longer than their placement estimates among the kept wires (run record F1).
# Without its setup repair it kept setup within 0.05 ns and met hold at every corner in sign-off, and
# with its port buffers the port_buffers item passes (F5, F6, run record F5), so it is part of the flow.
export FIX_ROUND            := 1
# Hold asked of each output beyond its budget in the first round. On R14 sign-off read 41 outputs at
# -0.018 ns of output hold at fast, which the flow's sessions read above +0.05 ns (flow/fix.tcl), and
# with 0.1 ns asked in trial F7's second round sign-off read +0.056 ns (run record R14). Asked in the
# first round, the hold cells go in with that round's other repairs and its one route.
export FIX_OUTPUT_HOLD      := 0.1
# Second round (FIX_ROUND = 2, trial F7): the first round's repairs once more on its routed database. On
# R14 the first round left 41 outputs at -0.018 ns of output hold at fast in sign-off, which the flow read
# above +0.05 ns (flow/fix.tcl), with 4 slew, 9 capacitance and 5 antenna nets that its own route made.
# The second round asks each output for FIX2_OUTPUT_HOLD more hold. In F7 it left 3 slew, 3 capacitance
# and 1 antenna net, but its route of 5,369 nets ended with 58 markers at the macro column's top west
# corner after its capped passes (run record R14), so the flow stops at the first round.
export FIX2_OUTPUT_HOLD     := 0.1
# Routes of the nets at the markers that the second round's capped passes leave, and the reach around
# each marker whose cells' nets are routed with them (flow/fix.tcl)
export FIX2_CLEAR_ROUNDS    := 2
export FIX2_CLEAR_REACH     := 5
# The round repairs slew, capacitance, fanout and hold only. Its setup repair changed so many nets that
# setup came out about 2 ns worse after the route (F3, F4); without it the round met hold at slow, left
# 21 fast endpoints and kept setup at -2.08 ns (trial F5, run record F1). Setting the share of violating
# endpoints above 0 brings the setup repair back, and a chain length above 0 the chain removal.
export FIX_REPAIR_ENDPOINTS := 0
export FIX_REPAIR_PASSES    := 3
export FIX_CHAIN_LENGTH     := 0
# Buffer between each switching port and its logic; empty inserts none. An input with more logic loads
# than the fanout limit, and an output whose driver stands more than FIX_PORT_BUFFER_REACH um from its
# pin, get the wide buffer (flow/port_buffers.tcl).
export FIX_PORT_BUFFER       := sg13g2_buf_2
export FIX_PORT_WIDE_BUFFER  := sg13g2_buf_8
export FIX_PORT_BUFFER_REACH := 200
# The kit's fanout limit, which sign-off counts without antenna diodes (flow/eco_lib.tcl, split_fanout)
export FIX_FANOUT_LIMIT     := 8
# 1: the port, SRAM and clock nets keep their wires unless the round changes their pins or moves one
# of their cells; 0: every port and SRAM net is routed again. On R18's ECO database the round routed
# the clk_core port net again, which feeds both the gated trees and the register tree, and the skew
# from u_ctx.mask_data to u_mem_issue.stream_mask moved by 0.21 ns: hold at slow went from +0.060 ns
# after the repairs to -0.157 ns after the route. With the wires kept (trial F9) the round routed
# 1,238 nets again instead of 4,960 and ended at +0.064 ns at slow and +0.005 ns at fast (run
# record F9).
export FIX_KEEP_PIN_WIRES   := 1
# Last pass of the fix round's detailed route. On R11's ECO database passes 0 to 4 left 27,143, 2,913,
# 2,425, 173 and 154 markers, and pass 5 then ran on one clip on one thread, as R9's routing did (run
# record F1), so the router stops after pass 4.
export FIX_DRT_END_ITERATION := 4
export FIX_ANTENNA_ROUNDS   := 1

# Route repair
# The fix round's router stops after pass FIX_DRT_END_ITERATION and leaves its markers. The route repair
# takes the wires off the nets that the round's last marker report names, gives the global router no
# room on REROUTE_MACRO_LAYERS over each macro but for REROUTE_PIN_INSET um along its pin edge, and
# runs the router with every other wire kept, to convergence (empty) or to REROUTE_END_ITERATION.
# REROUTE = 1 builds the final layout from its database. With every wire kept and no nets taken off,
# the router took the 22 markers of R18's detailed route to 0 in seven passes (trial X1), but those
# of R18's ECO database stood at 16 after 34 passes (trial X2). R18's fix round left 114 markers,
# most of them a net routed across bank 1 slice 2 on Metal4 over its supply pins and the port nets
# at the column's top west corner. With the 21 signal nets that they name routed again, the clock
# nets' wires kept and no room over the macros, the route repair (eight threads) ended with 0
# markers after its first route (six passes) and after its antenna round's, and 1 antenna net, in
# 20 minutes. Routing the 3 clock nets again as well (trial X3) also gave 0 markers, but cost 0.21 ns
# of hold at slow in sign-off (run record R18).
export REROUTE                := 1
export REROUTE_MACRO_LAYERS   := Metal2 Metal3 Metal4
export REROUTE_PIN_INSET      := 10
export REROUTE_END_ITERATION  :=
export REROUTE_ANTENNA_ROUNDS := 1
