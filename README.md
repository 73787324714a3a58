# Merced-HN

Merced-HN is the coherent home node of a safety MCU interconnect. It is the point of coherence for
four caching requesters (two lockstep CPU pairs, a DMA engine and the safety island), orders every
access to one 64-byte line, snoops the caches on a shared snoop bus, moves lines through an SRAM data
buffer and reaches memory through a 128-bit AXI4 master on its own clock. It is one flat level,
`merced_hn`, on IHP SG13G2 at 133 MHz, with eight SRAM macros.

![Routed layout](doc/images/routed.png)

The picture is the routed layout of run R6 (drawn by `flow/picture.py`, as `make picture` does), the
frozen RTL with the flow of commit c107b37. doc/images/routed_e4.png is run E4, the flow of commit
5dbd748, and doc/images/placed.png the placement of the frozen RTL (run P12). Figures in this file
come from the runs named in the tables; runs/ has the table of runs and a record of each.

## Status

**Not signed off. RTL frozen at commit 801e459.** From there an RTL change needs a reason from a
report, a review or a failing test. The frozen RTL synthesizes to 68,074 logic cells and 1,346,100
um2; the outline that gives 56% utilization with the growth measured up to global routing is a core
of 1,802 by 2,525 um (die 1,814 by 2,540 um), as the specification derives in section Sizes.

Run R6 is `make signoff` from a clean checkout of commit c107b37 with an empty build folder: every
stage from synthesis to GDS, `signoff run signoff/merced_hn.toml` in both modes at every corner, the
project's own checks and the hand-off views, in 4 h 10 min on eight threads. Its verdict is SIGNOFF
OPEN: 22 checks pass and every failing item stands in signoff/pending with its figure. R6 repeats
run R5, which had restarted at the clock tree, figure for figure.

Two flow changes followed from the reports of R5 and R6 (run record P14). Commit 886cc52 gives the layer RC
table the extracted values, which were 8 to 32% higher in capacitance. Commit 5dbd748 copies clock
gates next to distant groups of their registers, keeps 100 um strips beside the macro column free
of cells and repairs setup on the routed estimate. Run E4 of that record, with both, went to GDS and through a
partial `signoff run` (timing, clocks, electrical, antenna, routing, equivalence, rtl, structure and
placement; no DRC or LVS): setup -5.35 ns at slow instead of -6.64 ns, TNS -1,575 ns instead of -9,593 ns.

Since then (commits up to the one that carries this file): every stage's estimate times the slow and
fast corners at 1.12 and 0.88 times the nominal capacitance, as sign-off does (commit af7353a). The
floorplan study of run P15 found that E4's netlist routes with an overflow of 106 after global
placement, and that the repairs and the clock tree bring it to 5,520, most of it on about 110 nets
with pins on two sides of a macro. Three candidates that held each pin channel to its own cells
overflowed by 14,700 to 54,000 and a fourth, with taller channels, did not place, so that rule is
an option that stays off and E4's floorplan stands.
The next round (run records P17 to P19) left the floorplan as it is and removed causes in the flow.
A column against the east edge and a taller column both overflowed more (12,148 and 5,087 after
placement, against E7's 2,697). What could be removed: repair_design's wire buffers that the
legaliser dropped into a pin channel they do not serve (189 in one placement) now go beside or above
the column at every legalisation, the clock-tree buffers that drive sinks share them out by channel,
the clock gates get a copy for each channel, and the tree's stages stand 300 um apart. With these,
run R7 (a clean checkout of b6e8046, from the tree on e89579d; run record R7) overflows by 689 after
placement and 2,798 in its routing stage's global route, against E7's 2,697 and 7,194, but its
routed-estimate setup is still -7.65 ns before repair and -5.24 ns after it. Its detailed route
left 7,199 markers after three passes (E4 8,346), spread over the whole logic area rather than at
the column, so the router's pass limit is the next thing to lift. R7's ECO stage repaired hold at
both corners (1,453 fast endpoints to none) and took setup from -5.23 to -4.89 ns on extracted
timing, then stopped in its detailed route (DRT-1010, diagonal pieces on 50 nets to ports and SRAM
pins, which the router cannot read back from its own routing). The stage now routes every net to a
port or an SRAM pin again from its guides; that version has not run (run record R7). After
R7, the global route gives Metal2 0.45 of its capacity instead of 0.65: on E14's tree the router
had sent short nets north of the column round 1,400 um detours, and overflow fell from 3,712 to
481 and routed-estimate setup from -8.39 to -4.80 ns (runs E16 and E17). The reset regions get placed release trees (P17: recovery on the routed estimate
from -2.75 to +1.68 ns at slow, while removal at fast now misses by 0.39 ns on 209 gated
registers), and the scan chains follow the clock-gate groups (P19: shift paths between two clock
nets from 11,989 to 377, no shift-mode hold miss after the tree, 2,135 hold buffers instead of
3,658, for about 380 mm more scan wire and 360 more overflow after placement, run E18). Neither of
these two is in R7.
The bench has two directed phases from run B9 and one from run B14, which sends a BRESP without a
write to every entry that waits for write data and so catches the control mutant 102. Mutant 98 is
proved equivalent at the pins (run B9). An ECO stage on the routed database repairs hold, slew, capacitance and fanout on
extracted parasitics (run record P16; its reroute has not been run to the end). The hand-off views, the RC correlation and margin reports (doc/reports, from E4) and the
integration notes were completed for the hand-off. No full `make signoff` has finished since R6.

| Area | State |
|---|---|
| Specification, interface, integration notes, review table | written (doc/); crossings and allowed ports documented |
| Murphi models | pass with every fix; each fix switched off gives its counterexample (`make model`) |
| Reference model | `python3 model/hn_ref.py --selftest`: 10 traces pass, each mutated trace fails |
| RTL | frozen at 801e459; every unit at full size; 68,074 logic cells at `TRACKER_DEPTH` = 24, the corrected planned size (specification, section Sizes); `rtl` check passes on R6's netlist |
| Testbench | twelve runs, all pass; coverage 100% of lines, 99.68% of branches; mutants 30 of 30 and 17 of 20 in control (run B14); of the survivors 98 is proved equivalent at the pins, 100's proof is undecided and 94 is a timing the specification leaves free (R6 passes bench, coverage and mutants) |
| Constraints | `func` and `shift`; `signoff --early` passes lock, sdc, constrained and exceptions (B8); sdc, constrained and exceptions pass on R6 |
| Placement | setup WNS -0.07 ns at the slow corner (R6) |
| Clock tree, routing, GDS | R6: trees built, global route overflow 6,098, detailed route 9,923 markers after three passes, fill, GDS, hand-off views; E4 (5dbd748): overflow 5,499, 8,346 markers; R7 (e89579d): overflow 2,798, 7,199 markers, not past its ECO stage |
| Sign-off | R6: SIGNOFF OPEN, 22 checks pass (bench, coverage, mutants, equiv, rtl, gatesim, crossings, structure, power, ir, grid, macros, sdc and more); routing, antenna, drc, lvs, slack, clocks and electrical open in signoff/pending |

## Targets against results

| Target | Specification | R6 (clean checkout of c107b37) | E4 (flow of 5dbd748, partial sign-off) |
|---|---|---|---|
| Instances (logic cells) | about 31,000; 68,074 is the corrected planned size | 68,074 | 68,074 |
| `clk_core` setup at slow, OCV | 133 MHz (7.5 ns) | -6.64 ns (5,481 endpoints); -0.07 ns at placement | -5.35 ns (1,837 endpoints) |
| Setup at typ | met | -1.37 ns (136 endpoints) | -0.52 ns (8) |
| Hold at slow / fast | met | -0.83 / -0.74 ns, at scan inputs behind gated clocks | -0.61 / -0.59 ns (4,747 endpoints at fast) |
| Reset recovery / removal | met | recovery -1.93 ns at slow; removal met | recovery -1.89 ns; removal -0.15 ns at fast |
| Output hold | met | met | -0.20 ns at fast, rn2_rxreq_lcrdv |
| `clk_mem` | 100 MHz | met | met |
| `req_per_kcycle` | at least 995 | 1000 | not run |
| `beats_per_kcycle` | at least 995 | 1000 | not run |
| Snoop latency | at most 5 cycles | 4 (bench figure; the goal named another figure then); goal passes in G1 | not run |
| Forward latency | at most 6 cycles | 6 (bench figure; the goal named another figure then); goal passes in G1 | not run |
| Coverage, lines / branches | 90% | passes; 99.9% / 99.5% (B5); 100% / 99.68% in B9 | not run |
| Mutants, all / control | 26 of 30 / 14 of 20 | passes, 16 of 20 in control (B14: 17 of 20, 102 caught, 98 proved equivalent) | not run |
| Utilization | 56% | 56.11% (own check) | 56.31% (own check) |
| Outline | rectangle 1.4:1; die at most 4,620,000 um2 | 1,814 x 2,540 um die; goal passes in G1 (4,608,900 um2) | the same |
| Global-route overflow | none | 6,098 | 5,499 |
| Clock skew, `clk_core` | port registers 0.5 ns | 0.62 ns at slow (168 of 6,128 port registers) | 0.75 ns (1,198 port registers) |
| Clock-pin slew | 150 ps at typ | 1,806 ps (465 of 17,868 pins) | 1,017 ps (105 pins) |
| Static IR drop | 3% per rail | passes | not run |
| Power | | 118.01 mW (sign-off) | not run |
| Antenna | none over the ratio | 147 nets (worst 286.85 at 200) | 126 nets |
| Layer RC | within 5% of extraction | Metal3 to Metal5 capacitance 28 to 32% low | every layer within 0.7% |
| Net delay, 1,000 longest nets | 5% mean, 10% on 95% | 83.6% (placement), 30.8% (global route) | 80.4%, 13.3% |
| DRC, LVS | clean | 2,767 DRC markers (M2.b 2,007, M4.b 483), all at router markers; 3,117 shorts; LVS 1,342 shorts | 2,577 shorts; DRC and LVS not run |

## Open items

- Timing: R6 misses setup by 6.64 ns at the slow corner; with the flow of 5dbd748 (E4) the miss is
  5.35 ns on 1,837 endpoints. Placement meets the goal before the tree. The worst path runs through
  the request arbiter's flit mux, which gathers the four ports' flits from the whole west edge, and
  loses 1.2 to 1.5 ns in each of three gates driving about 0.3 pF of routed wire. The setup repair on
  the routed estimate cut TNS by two thirds but left the worst path. The stage margins fail on all
  500 worst endpoints.
- Hold: the tree stage repairs hold on the placement estimate only, and the repair on the routed
  estimate stays off (run record P14). R6 misses hold by 0.83 ns on 503 scan inputs at slow; E4's
  clock-gate copies brought the worst to 0.61 ns but the fast-corner misses to 4,747, with new
  removal and output-hold misses. The ECO stage on the routed database (`make eco`, run record P16)
  times it on extracted parasitics scaled per corner and repairs hold, slew, capacitance and fanout.
  On E4, measured before its reroute: hold at fast -0.629 to -0.181 ns (8,052 to 118 endpoints), at
  slow met; slew, capacitance and fanout pins 106, 35, 36 to 2, 0, 4; setup TNS -1,850 to -2,305 ns
  at an unchanged WNS; area 56 to 58%. On R7 it met hold at both corners (1,453 fast and 495 slow
  endpoints to none) on extracted timing. No run finished the reroute: R7's stopped on DRT-1010 at
  port and SRAM nets, and the rule that reroutes those nets from their guides has not run yet.
  `make signoff` runs the stage between detailed routing and fill.
- Routing and floorplan: overflow 6,098 in R6 and 5,499 in E4, most of it over the macro column;
  the detailed router leaves 8,346 to 9,923 markers and 2,577 to 3,117 shorts. E4's netlist routes
  with an overflow of 106 after global placement; the repairs bring it to 2,129 and the clock tree
  to 5,520, on about 110 nets with pins on two sides of a macro (repair buffers on the straight line
  across the column, the data buffer's gated trees). Holding each pin channel to its own cells moved
  the data buffer's shared logic out of the column and raised the overflow to 14,700 to 54,000 (run
  P15, candidates A to C; D did not place), so no candidate was taken. E7 overflowed by 2,697 after
  placement, 7,127 after the tree and 7,194 in the routing stage. The column against the east edge
  (12,148 after placement) and a column to 0.66 of the core (5,087) were worse (run record P18).
  Moving the cells that pass through a channel, sharing the tree's sinks out by channel and spacing
  the tree's stages 300 um took R7 to 689 after placement and 2,798 in the routing stage, 1,963 of
  them over the macros on 65 nets (wire buffers, the data buffer's gated trees' inner nets, a few
  logic nets), with the worst congestion where channel 3 opens to the west below the column top.
- Electrical: R6 has 456 slew and 194 capacitance pins over at slow, E4 105 and 33, and SRAM data
  inputs at 1.33 ns slew at typ against their 0.476 ns limit. Four clock buffers of the ports'
  txdat gated trees drove 16 sinks against 8; the tree stage now splits every clock net over eight
  loads, repeating up the tree (R7: 260 copies, no clock net over 8 loads after the tree).
- Reset: recovery failed by 1.93 ns (R6) on repair_design's weak buffer chains. The placed release
  trees (run record P17) meet recovery on the routed estimate, but removal at fast now misses by
  0.39 ns at the data buffer's gated registers, which are clocked 1.25 ns after their region flop;
  a delay cell ahead of the 53 leaves concerned fixed it in a scratch session and is not in the flow.
- Clock tree: the port-register skew (0.62 ns in R6, at most 0.5) and clock-pin slew (1,806 ps, at
  most 150 at typ) have not been measured by sign-off since R6 and E4.
- Antennas: 147 nets in R6, 126 in E4, after one round on the routed estimate. The ECO stage has
  up to three rounds after detailed routing, which no run has finished.
- Layer RC: the table holds R6's extracted values and E4 agrees within 0.7% on every layer, but the
  longest nets' estimated delay is 80.4% off at placement and 13.3% at global route, with 0.3% and
  46.7% of them within 10% (doc/reports, generated from E4). The flow now loads the table at 1.12 and
  0.88 times nominal capacitance for slow and fast, as sign-off does (commit af7353a); no routed run
  has used it yet.
- Utilization: R6 is at 56.11% and E4 at 56.31%; the outline leaves little room for change.
- Latency goals: the locked goals now name the bench's figures (`bench_snoop_latency`,
  `bench_forward_latency`). Run G1, `signoff run --only lock,design,bench,structure,placement,goals`
  of this configuration on E4's layout, passes all five goals (4 and 6 cycles, die 4,608,900 um2);
  no full run has judged them yet.
- Size: 68,074 logic cells at `TRACKER_DEPTH` = 24 are the corrected planned size, because each
  tracker entry decodes the shared event buses itself (specification, section Sizes). The locked
  outline goal holds the die to at most 4,620,000 um2 (G1: 4,608,900 um2).
- Mutants: 17 of 20 in control against a bar of 14 (B14; 16 in B5 to B9 and R6). The
  `errors` run now sends a BRESP without a write to every entry that waits for write data, whose
  outcome the interface gives, and that catches 102. `make formal` (outside CI) proves survivor 98
  equivalent at the pins (196 s). The proof of 100 now runs on a reduced model (the tracker with
  entry 19 alone and the units that feed and read it, the rest cut out), whose own check mutant
  fails in 319 s, but it is undecided after 60 minutes, so `make formal` fails on it. 94 sends a
  CleanUnique write-back one `clk_core` cycle later when its AW or W path frees at an even cycle,
  which the specification leaves free at the pins and which crosses an asynchronous FIFO, so no
  test can hold it to the cycle (run record B14).
- Bench weaknesses: the write-data order check (at most 12 other ports' beats ahead of a waiting
  beat) and the WriteBackFull quota event follow interface text added with them (commit ad90e8c).
  Two quota releases for one requester in one cycle now have a directed phase in the `timeout` run.
  Two queued writes to one row in a bank's queue cannot be reached from the pins (the queue is
  strict first in, first out, and the writes to one row come in between), so the `writes` run
  covers the nearest reachable case, a read-out that finds its beat in the queue (run record B9).
- Design weakness: the home node takes a BRESP as the answer to the write of the entry that its ID
  names without checking that a write is outstanding. A subordinate that breaks AXI4 this way gets no
  flag, and a WriteNoSnp or WriteUnique waiting for its data gets an early Comp before its line is
  written, then a second Comp (interface, section Errors; run record B14). In any other state of the
  entry the outcome is not defined. The RTL is frozen, so this stays listed for the next RTL change.
- CI took 16 min 50 s on an otherwise idle machine (B8, commit b1d2ad5), under the 20-minute aim,
  but 23 to 27 minutes beside a layout run (B5 to B7). The bench took 131 s in B9 against 135 s
  before its new phases.
- Two `signoff run`s side by side with their DRC decks need more than the machine's 48 GB (R4 was
  killed); run one at a time.

## Building and testing

The test command, which CI runs on every landing through `.ci/run`:

    make ci

It synthesises the design, floorplans it, builds the grid and places it globally, checks the
placed database against the floorplan and scan targets, and runs `signoff run --early` on it and
`signoff run signoff/merced_hn.toml --only lock,design,bench,coverage,mutants`.

CI ends with SIGNOFF PARTIAL while every failing item stands in signoff/pending.

Other targets: `make place` (placement with capped timing repair and its reports), `make cts`,
`make groute`, `make droute`, `make eco` (repairs on the routed database and an incremental
reroute), `make gds` (the later stages; each restarts only when the content of its inputs changes), `make views` (the hand-off views in build/merced_hn/views: abstract LEF, a Liberty
model for each corner written in a session of its own, extracted SPEF, netlist, SDC and GDS), `make picture` (pictures of the placed and the final layout), `make model`
(the Murphi models, needs Debian's `rumur`), `make formal` (equivalence proofs of the surviving
control mutants, outside CI), `make reports RUN=NAME` (the RC correlation and margin reports in
doc/reports from the named run's databases), and `make signoff`, which builds everything to GDS and
runs `signoff run signoff/merced_hn.toml` together with the project's own checks (scan shift,
four-state simulation, utilization, clock tree, TopMetal2, layer RC correlation, stage margins) and
`make views`.
`make signoff SIGNOFF_ARGS=--record` also writes runs/signoff.csv, which is generated by `signoff`
(the present file comes from run R6). `python3 model/hn_ref.py --selftest` runs the reference
model's traces. The own checks that fail stand in signoff/pending under keys without a colon.

The project's own checks stand beside `signoff` and judge only what it does not: the scan chains'
shift, the utilization and clock figures the specification sets, TopMetal2, and the RC and margin
tables. `signoff` itself is the sign-off; only its SIGNOFF PASS counts.

## Tools

The project needs, as installed on the build machine: `signoff` (the sign-off command; only its
SIGNOFF PASS counts as signed off), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog,
KLayout with its Python module, and the IHP SG13G2 PDK under `$PDK_ROOT`. `make model` also needs
`rumur` from Debian, and `make formal` needs SBY with yosys-abc and Z3.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `rtl/files.txt` is the compile order |
| tb/ | the self-checking testbench |
| constraints/ | SDC by mode (`func`, `shift`) |
| flow/ | technology set-up generator, synthesis, floorplan, grid, placement and later stages |
| scripts/ | the project's own checks (floorplan targets, scan shift, utilization, clocks, TopMetal2, RC and margin tables) |
| signoff/ | sign-off configuration, the locked limits, and pending items |
| model/ | Murphi models of the protocol and the tracker pipeline, and the Python reference model |
| doc/ | specification, interface, integration notes, design review |
| runs/ | the table of runs and a record of each run that decided something |
| tests/ | unit benches, model traces (tests/cases), mutant equivalence proofs (tests/formal) |
