# Merced-HN

Merced-HN is the coherent home node of a safety MCU interconnect. It is the point of coherence for
four caching requesters (two lockstep CPU pairs, a DMA engine and the safety island), orders every
access to one 64-byte line, snoops the caches on a shared snoop bus, moves lines through an SRAM data
buffer and reaches memory through a 128-bit AXI4 master on its own clock. It is one flat level,
`merced_hn`, on IHP SG13G2 at 133 MHz, with eight SRAM macros.

![Routed layout](doc/images/routed.png)

The picture is the routed layout of run R8 (drawn by `flow/picture.py`, as `make picture` does), a
clean checkout of commit bbc91e9. doc/images/routed_e4.png is run E4 and doc/images/placed.png the
placement of the frozen RTL (run P12). Figures in this file come from the runs named in the tables;
runs/ has the table of runs and a record of each.

## Status

**Not signed off. RTL frozen at commit 801e459.** From there an RTL change needs a reason from a
report, a review or a failing test. The frozen RTL synthesizes to 68,074 logic cells and 1,346,100
um2 in a die of 1,814 by 2,540 um at 56% utilization (specification, section Sizes).

The latest full run is R8 (run record R8): `make signoff` from a clean checkout of commit bbc91e9
with an empty build folder, on eight threads. It routes with a global-route overflow of 490 and
leaves 103 router markers after six passes, 76 of them at the macro column's top west corner. Its
ECO stage was stopped, because the same stage had just failed on R7's routed database (1,823,249
markers after the first pass of its detailed route, run V8), so R8's routed database went to fill,
GDS and `signoff run` without the repairs after routing. Its verdict is SIGNOFF OPEN: 22 checks pass (among them bench, coverage, mutants, gatesim, equiv, rtl, crossings, structure, placement, power, ir, grid, macros, sdc and goals), and the project's own scan-shift, four-state, utilization, clock-tree and TopMetal2 checks pass. Setup at slow
misses by 4.48 ns (1,312 endpoints), hold misses at every corner (no repair after routing ran),
and the routing, LVS, DRC, antenna, electrical and clock items stand in signoff/pending with R8's
figures. Against R6, the last full run before it, setup improved from -6.64 ns, shorts from 3,117
to 47, and recovery and removal now pass.

What brought R8 there (run records P17 to P19 and R7): cells passing through a pin channel are moved
beside or above the column at every legalisation, clock gates get a copy per channel, the tree's
buffers share their sinks out by channel with no clock net over 8 loads, its stages stand 300 um
apart, the reset regions have placed release trees, the scan chains follow the clock-gate groups,
the global route gives Metal2 0.45 of its capacity, and the detailed router runs six passes.

| Area | State |
|---|---|
| Specification, interface, integration notes, review table | written (doc/); crossings and allowed ports documented |
| Murphi models | pass with every fix; each fix switched off gives its counterexample (`make model`) |
| Reference model | `python3 model/hn_ref.py --selftest`: 10 traces pass, each mutated trace fails |
| RTL | frozen at 801e459; every unit at full size; 68,074 logic cells at `TRACKER_DEPTH` = 24, the corrected planned size (specification, section Sizes); `rtl` and `equiv` pass on R8 |
| Testbench | twelve runs, all pass; coverage 100% of lines, 99.68% of branches; mutants 30 of 30 and 17 of 20 in control (run B14); of the survivors 98 is proved equivalent at the pins, 100's proof is undecided and 94 is a timing the specification leaves free; bench, coverage, mutants and gatesim pass on R8 |
| Constraints | `func` and `shift`; sdc, constrained and exceptions pass on R8 |
| Placement | setup -0.42 ns at slow (R8) |
| Clock tree, routing, GDS | R8: 266 tree copies, no clock net over 8 loads, overflow 490, 103 router markers after six passes, fill, GDS and every hand-off view (`make views`); the ECO stage fails in its detailed route (runs V8, V10) |
| Sign-off | R8: SIGNOFF OPEN, 22 checks pass; routing, antenna, drc, lvs, slack, clocks and electrical open in signoff/pending; own checks: scan shift, four-state, utilization (56.08%), clock tree and TopMetal2 pass, layer RC and stage margins fail |

## Targets against results

| Target | Specification | R8 (clean checkout of bbc91e9, no ECO) | R6 (clean checkout of c107b37) |
|---|---|---|---|
| Instances (logic cells) | about 31,000; 68,074 is the corrected planned size | 68,074 | 68,074 |
| `clk_core` setup at slow, OCV | 133 MHz (7.5 ns) | -4.48 ns (1,312 endpoints, TNS -1,216 ns); -0.42 ns at placement | -6.64 ns (5,481 endpoints) |
| Setup at typ | met | met | -1.37 ns (136 endpoints) |
| Hold at slow / typ / fast | met | -1.00 / -0.61 / -0.37 ns (120 / 182 / 375 endpoints), no repair after routing | -0.83 ns at slow, -0.74 ns at fast |
| Reset recovery / removal | met | met | recovery -1.93 ns at slow |
| Output hold | met | -0.05 ns at fast, snp_rxrsp0_lcrdv (9 endpoints) | met |
| `clk_mem` | 100 MHz | met | met |
| `req_per_kcycle` / `beats_per_kcycle` | at least 995 | 1000 / 1000 | 1000 / 1000 |
| Snoop / forward latency | at most 5 / 6 cycles | 4 / 6 (bench figures; goals pass) | 4 / 6 (bench figures) |
| Coverage, lines / branches | 90% | 100% / 99.68% | 99.9% / 99.5% |
| Mutants, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 16 of 20 (the bench of bbc91e9; B14 then 17 of 20) | 30 of 30 / 16 of 20 |
| Utilization | 56% | 56.08% (own check) | 56.11% (own check) |
| Outline | rectangle 1.4:1; die at most 4,620,000 um2 | 1,814 x 2,540 um die (4,608,900 um2) | the same |
| Global-route overflow | none | 490 | 6,098 |
| Clock skew, `clk_core` | port registers 0.5 ns | 0.55 ns at slow (2 of 6,130 port registers) | 0.62 ns (168 of 6,128) |
| Clock-pin slew | 150 ps at typ | 415 ps (287 of 17,868 pins) | 1,806 ps (465 pins) |
| Static IR drop | 3% per rail | 0.26% (VDD), 0.19% (VSS) | passes |
| Power | | 117 mW (sign-off, typical corner) | 118.01 mW |
| Antenna | none over the ratio | 148 nets (no repair after routing) | 147 nets |
| Electrical, slow corner | none over | slew 54 pins (6.75 ns), capacitance 7, fanout 1 | slew 456, capacitance 194, fanout 4 |
| Layer RC | within 5% of extraction | every layer but Metal2 (capacitance 8.3% low) | Metal3 to Metal5 capacitance 28 to 32% low |
| Net delay, 1,000 longest nets | 5% mean, 10% on 95% | 68.7% (placement), 15.1% (global route) | 83.6%, 30.8% |
| Stage margins, 500 worst endpoints | 8% at placement, 4% after | global route holds on 499; placement and tree on 0 and 32 | none hold |
| DRC, LVS | clean | 11 DRC markers (M5.b 4, M4.b 3, V4.b 3, M2.b 1), all at the router's markers; 47 shorts; LVS 14 shorts | 2,767 DRC markers; 3,117 shorts; LVS 1,342 shorts |

## Open items

- ECO stage: on R7's routed database (run V8, commit bbc91e9) its repairs ran and the router read
  the layout without DRT-1010, but the first pass of its detailed route ended with 1,823,249
  markers. Probes on R8's routed database (run record R8) show that the router reads its own routing
  back cleanly (102 markers after one pass, with or without an incremental global route) and
  that rerouting the port and SRAM nets, or every net, from the incremental global route's guides
  gives ordinary first-pass counts (4,481 and 51,546, the latter exactly the routing stage's). So
  the cause lies in the ECO's repairs and legalisation, or in V8's database having been routed with
  Metal2 at 0.65 while the ECO's global route gives it 0.45. Run V10 rules out the second: on
  R8's own database the stage met hold at both corners with 73 hold buffers (setup -4.61 to -4.50
  ns on extracted timing), and its first detailed pass again had 525,182 markers at 30% of the die.
  Until the stage works, no run has hold, slew, capacitance or antenna repair after
  routing, and those items fail at sign-off.
- Timing: setup misses by 4.48 ns at slow (R8), worst at the four request ports' `txdat_flit[168]`
  registers from `u_databuf.bypass_data`, then the response unit. The global-route estimate now
  tracks the routed timing (499 of the 500 worst endpoints within 4%), but placement and the tree
  are 2.4 and 1.9 ns optimistic on average, because nets detour round the macro column. The
  routing stage's setup repair (30% of the endpoints, 29 minutes) leaves the worst slack unchanged.
- Routing: overflow 490 and 103 markers (R8), concentrated at the column's top west corner, on the
  data buffer's slot-clock roots, a register-tree leaf and the supply stripes.
- Clock tree: port-register skew 0.55 ns at slow on 2 registers (at most 0.5) and clock-pin slew
  415 ps at typ on 287 pins (at most 150), at the data buffer's gated registers (R8).
- Layer RC: Metal2's capacitance in the table is now R8's extracted value (commit 3de2b04); no run
  has used it yet.
- Utilization: 56% in R8 with no ECO buffers; the ECO's hold buffers will add to it.
- Size: 68,074 logic cells at `TRACKER_DEPTH` = 24 are the corrected planned size, because each
  tracker entry decodes the shared event buses itself (specification, section Sizes). The locked
  outline goal holds the die to at most 4,620,000 um2.
- Mutants: 17 of 20 in control against a bar of 14 (B14; 16 in B5 to B9 and R6). The
  `errors` run sends a BRESP without a write to every entry that waits for write data, whose
  outcome the interface gives, and that catches 102. `make formal` (outside CI) proves survivor 98
  equivalent at the pins (196 s). The proof of 100 runs on a reduced model (the tracker with
  entry 19 alone and the units that feed and read it, the rest cut out), whose own check mutant
  fails in 319 s, but it is undecided after 60 minutes, so `make formal` fails on it. 94 sends a
  CleanUnique write-back one `clk_core` cycle later when its AW or W path frees at an even cycle,
  which the specification leaves free at the pins and which crosses an asynchronous FIFO, so no
  test can hold it to the cycle (run record B14).
- Bench weaknesses: the write-data order check (at most 12 other ports' beats ahead of a waiting
  beat) and the WriteBackFull quota event follow interface text added with them (commit ad90e8c).
  Two quota releases for one requester in one cycle have a directed phase in the `timeout` run.
  Two queued writes to one row in a bank's queue cannot be reached from the pins (the queue is
  strict first in, first out, and the writes to one row come in between), so the `writes` run
  covers the nearest reachable case, a read-out that finds its beat in the queue (run record B9).
- Design weakness: the home node takes a BRESP as the answer to the write of the entry that its ID
  names without checking that a write is outstanding. A subordinate that breaks AXI4 this way gets no
  flag, and a WriteNoSnp or WriteUnique waiting for its data gets an early Comp before its line is
  written, then a second Comp (interface, section Errors; run record B14). In any other state of the
  entry the outcome is not defined. The RTL is frozen, so this stays listed for the next RTL change.
- Release 1.0 has not been made: no run has both a working ECO stage and a sign-off verdict, so
  `signoff run --release` has not been run. The integration notes still carry R6's figures.
- CI took 17 min 17 s in B15 (commit 0ec9b49, beside two layout runs), 14 min 52 s in B13 and
  16 min 50 s on an idle machine in B8, under the 20-minute aim.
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
(the present file comes from run R8). `python3 model/hn_ref.py --selftest` runs the reference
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
