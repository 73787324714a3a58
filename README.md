# Merced-HN

Merced-HN is the coherent home node of a safety MCU interconnect. It is the point of coherence for
four caching requesters (two lockstep CPU pairs, a DMA engine and the safety island), orders every
access to one 64-byte line, snoops the caches on a shared snoop bus, moves lines through an SRAM data
buffer and reaches memory through a 128-bit AXI4 master on its own clock. It is one flat level,
`merced_hn`, on IHP SG13G2 at 133 MHz, with eight SRAM macros.

![Routed layout](doc/images/routed.png)

The picture is the routed layout of run R5 (drawn by `flow/picture.py`, as `make picture` does), the
frozen RTL with the flow of commit 743018a. doc/images/placed.png is the placement of the frozen RTL
(run P12), with the cell-free strips beside the buffer macros. Figures in this file come from the runs
named in the tables; runs/ has the table of runs and a record of each.

## Status

**Not signed off. RTL frozen at commit 801e459.** From there an RTL change needs a reason from a
report, a review or a failing test. The frozen RTL synthesizes to 68,074 logic cells and 1,346,100
um2; the outline that gives 56% utilization with the growth measured up to global routing is a core
of 1,802 by 2,525 um (die 1,814 by 2,540 um), as the specification derives in section Sizes.

The frozen RTL has been routed, filled, streamed to GDS and judged by `signoff` twice (runs R4
and R5). R4 is `make signoff` from a clean checkout (commit 0a77f9a, advanced before global routing to
commit b749f72, which changes only the later stages); its `signoff run` was ended by the OOM killer
after 63 minutes, so it lacks the drc, levels, goals and faults verdicts. R5 is `make signoff` on
commit 743018a, the landed flow, restarted at the clock tree from R4's placement, whose inputs are the
same; its figures below and in signoff/pending come from its `signoff run` (configuration of commit
4efaf16). Every failing item stands in signoff/pending with its R5 figure.

| Area | State |
|---|---|
| Specification, interface, integration notes, review table | written (doc/); crossings and allowed ports documented |
| Murphi models | pass with every fix; each fix switched off gives its counterexample (`make model`) |
| Reference model | `python3 model/hn_ref.py --selftest`: 10 traces pass, each mutated trace fails |
| RTL | frozen at 801e459; every unit at full size; 68,074 logic cells at `TRACKER_DEPTH` = 24 (open: more than twice the planned 31,000); `rtl` check passes on the netlist of R4 and R5 |
| Testbench | twelve runs, all pass; coverage 99.9% of lines, 99.5% of branches; mutants 30 of 30 and 16 of 20 in control (runs B5, B6, B7; R5 passes bench, coverage and mutants) |
| Constraints | `func` and `shift`; `signoff --early` passes lock, sdc, constrained and exceptions (B5); sdc, constrained and exceptions pass on R5 |
| Placement | setup WNS -0.07 ns at the slow corner (P12, R4) |
| Clock tree, routing, GDS | R5: trees built, global route overflow 6,098, detailed route 9,923 markers after three passes, fill, GDS; hand-off views by `make views` (built for R5) |
| Sign-off | R5: SIGNOFF FAIL, 21 checks pass (bench, coverage, mutants, equiv, gatesim, crossings, structure, power, ir, grid, macros, sdc and more); routing, antenna, drc, lvs, slack, clocks and electrical open in signoff/pending; rtl failed only on its stale pending row, since removed (every compare point passes, 4 of 56,906 on 20,000 random cycles rather than a proof) |

## Targets against results

| Target | Specification | R5 (frozen RTL, commit 743018a) | R2 (RTL of 3f89182) |
|---|---|---|---|
| Instances (logic cells) | about 31,000 | 68,074 | 63,557 |
| `clk_core` setup at slow, OCV | 133 MHz (7.5 ns) | -6.64 ns (5,481 endpoints); -0.07 ns at placement | -21.18 ns |
| Setup at typ | met | -1.37 ns (136 endpoints) | |
| Hold at slow / fast | met | -0.83 / -0.74 ns, at scan inputs behind gated clocks | -1.15 ns at slow, at the SRAM inputs |
| Reset recovery / removal | met | recovery -1.93 ns at slow; removal met | -1.76 / -0.47 ns |
| `clk_mem` | 100 MHz | met | |
| `req_per_kcycle` | at least 995 | 1000 | 1000 |
| `beats_per_kcycle` | at least 995 | 1000 | 1000 |
| Snoop latency | at most 5 cycles | 4 | 4 |
| Forward latency | at most 6 cycles | 6 | 6 |
| Coverage, lines / branches | 90% | passes (R5); 99.9% / 99.5% (B5) | passes |
| Mutants, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 16 of 20 (B5); passes (R5) | 26 of 30 / 19 of 20 |
| Utilization | 56% | 56.11% (own check) | 59.18% |
| Outline | rectangle 1.4:1 | 1,814 x 2,540 um die | 1,722 x 2,412 um die |
| Global-route overflow | none | 6,098 | 11,128 |
| Clock skew, `clk_core` | port registers 0.5 ns | 0.62 ns at slow (168 of 6,128 port registers) | 1.36 ns |
| Clock-pin slew | 150 ps at typ | 1,806 ps (465 of 17,868 pins) | 1,450 ps |
| Static IR drop | 3% per rail | passes | passes |
| Power | | 118.01 mW (sign-off) | 110.49 mW |
| Antenna | none over the ratio | 147 nets (worst 286.85 at 200) | 1,174 nets |
| DRC, LVS | clean | 2,767 DRC markers (M2.b 2,007, M4.b 483), all at router markers; 3,117 shorts; LVS 1,342 shorts | 13,859 router markers; LVS 1,309 shorts |

## Open items

- Timing: the routed design misses setup by 6.64 ns at the slow corner. Placement meets the goal
  (-0.07 ns), the tree costs 1.3 ns (clock gates of the data buffer and the tracker entries sit 1.6
  ns ahead of their own registers, because one gate clocks registers across the macro column or
  1,000 um of the tracker), and the routes that turn round the column cost 2 to 3 ns more, in long
  wires with slews over 1 ns. Setup is repaired only on 0.1% of the endpoints after the tree and not
  on the routed estimate. Copies of the clock gates near their registers were tried and not yet
  judged (run record P13).
- Hold: the hold repair on the routed estimate stalled in R3 and is switched off, so the tree
  stage's repair on the placement estimate is the last; R5 misses hold by 0.83 ns at slow on 503
  scan inputs. The SRAM inputs, which missed by up to 1.01 ns on R4's routed estimate, miss no
  more than 0.61 ns on R5's since the SRAM clocks have their own buffers.
- Routing: global-route overflow 6,098, most of it upright over the macro column (run record P10);
  the detailed router leaves 9,923 markers and 3,117 shorts, most on Metal4 over the column. A feed
  buffer at every channel mouth for all 2,602 nets with pins in a channel made it far worse (run
  record P13); only the nets that the global router leaves over the macros should get one.
- Electrical: 456 pins over the slew limit and 194 over the capacitance limit at slow, and four
  clock buffers of the ports' txdat gated trees with a fanout of 16 against 8.
- Antennas: 147 nets after one round on the routed estimate; no round after detailed routing.
- Utilization: R5 is at 56.11%; R4, with the SRAMs on the macro tree, came to 55.94% and failed the
  own check by 0.06 points, so the outline leaves no room for change.
- The layer RC table and the stage margins fail their own checks (R5: Metal3 to Metal5
  capacitance 28 to 32% under extraction; all 500 worst endpoints beyond the margins), so closure
  cannot yet lean on them.
- Size: 68,074 logic cells at the smallest allowed `TRACKER_DEPTH`, against about 31,000.
- Mutants: 16 of 20 in control against a bar of 14 (B5). Survivor 94 only delays a CleanUnique
  write-back's AW by a cycle, which the interface leaves free; 98, 100 and 102 change nothing at the
  pins by a reading of the RTL and simulated assertions, not by a proof (signoff's own proof left them
  undecided).
- Bench weaknesses: the write-data order check (at most 12 other ports' beats ahead of a waiting
  beat) and the WriteBackFull quota event follow interface text added with them (commit ad90e8c); the bypass with
  two queued writes to one row and two quota releases for one requester in one cycle are caught by
  no test.
- CI took 24 min 33 s on seven cores (B5), 27 min 20 s beside an eight-thread run (B6, commit
  b8e5497) and 23 min 17 s beside R5's sign-off (B7, commit 4efaf16), over the 20-minute aim.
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
`make groute`, `make droute`, `make gds` (the later stages; each restarts only when the content of
its inputs changes), `make views` (the hand-off views in build/merced_hn/views: abstract LEF, a Liberty
model for each corner written in a session of its own, extracted SPEF, netlist, SDC and GDS), `make picture` (pictures of the placed and the final layout), `make model`
(the Murphi models, needs Debian's `rumur`), and `make signoff`, which builds everything to GDS and
runs `signoff run signoff/merced_hn.toml` together with the project's own checks (scan shift,
four-state simulation, utilization, clock tree, TopMetal2, layer RC correlation, stage margins) and
`make views`.
`make signoff SIGNOFF_ARGS=--record` also writes runs/signoff.csv, which is generated by `signoff`
(the present file comes from run R5). `python3 model/hn_ref.py --selftest` runs the reference
model's traces. The own checks that fail stand in signoff/pending under keys without a colon.

The project's own checks stand beside `signoff` and judge only what it does not: the scan chains'
shift, the utilization and clock figures the specification sets, TopMetal2, and the RC and margin
tables. `signoff` itself is the sign-off; only its SIGNOFF PASS counts.

## Tools

The project needs, as installed on the build machine: `signoff` (the sign-off command; only its
SIGNOFF PASS counts as signed off), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog,
KLayout with its Python module, and the IHP SG13G2 PDK under `$PDK_ROOT`. `make model` also needs
`rumur` from Debian.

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
| tests/ | unit benches, model traces (tests/cases) |
