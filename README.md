# Merced-HN

Merced-HN is the coherent home node of a safety MCU interconnect. It is the point of coherence for
four caching requesters (two lockstep CPU pairs, a DMA engine and the safety island), orders every
access to one 64-byte line, snoops the caches on a shared snoop bus, moves lines through an SRAM data
buffer and reaches memory through a 128-bit AXI4 master on its own clock. It is one flat level,
`merced_hn`, on IHP SG13G2 at 133 MHz, with eight SRAM macros.

![Routed layout](doc/images/routed.png)

The picture is the routed layout of run R2 (drawn by `make picture`): the buffer and context macros
in the centre column, standard cells and routing around them. R2 is `make signoff` from a clean
checkout of commit 9bf9c06, whose RTL is that of commit 3f89182. The RTL has been retimed twice
since and placed again (runs P7 to P9; doc/images/placed.png is P9), but not routed again. Figures
in this file come from the runs named in the tables; runs/ has the table of runs and a record of each.

## Status

**Not signed off.** `make signoff` has run from a clean checkout once (run R2, 4 h 12 min on six
cores): the full design to GDS, every `signoff` check and the project's own checks. Its verdict was
SIGNOFF FAIL only because four pending rows had nothing left under them. Those rows are gone, and
each check that fails stands in signoff/pending with its R2 figure.

| Area | State |
|---|---|
| Specification, interface, integration notes, review table | written (doc/); crossings and allowed ports documented |
| Murphi models | pass with every fix; each fix switched off gives its counterexample (`make model`) |
| Reference model | `python3 model/hn_ref.py --selftest`: 10 traces pass, each mutated trace fails |
| RTL | every unit at full size, decisions registered before their broadcast; 68,086 logic cells at `TRACKER_DEPTH` = 24 (open: more than twice the planned 31,000) |
| Testbench | twelve runs, all pass on commit a9883cb; coverage and mutants pass (run B4) |
| Constraints | `func` and `shift`; `signoff --early` passes lock, sdc, constrained and exceptions |
| Placement | landed RTL placed (run P9): setup WNS -1.25 ns at the slow corner against -0.375 ns (open) |
| Clock tree, routing, GDS | R2 on the RTL of 3f89182: 13,859 router markers, 1,174 antenna nets (open) |
| Sign-off | R2: 21 checks pass; antenna, electrical, slack, lvs, clocks, routing, drc and rtl are open (signoff/pending) |
| RTL freeze | not declared: placed timing still needs RTL changes |

## Targets against results

| Target | Specification | Landed RTL (commit a9883cb, runs P9, B4) | Routed pass (R2, RTL of 3f89182) |
|---|---|---|---|
| Instances (logic cells) | about 31,000 | 68,086 | 63,557 (sign-off `synth_cells` 67,626) |
| `clk_core` setup at slow, OCV | 133 MHz (7.5 ns) | WNS -1.25 ns, TNS -17.0 ns at placement | WNS -21.18 ns routed (sign-off) |
| Hold at slow / fast | met | fast -0.06 ns at placement, ideal clocks | -1.15 ns at slow, at the SRAM inputs (sign-off) |
| Reset recovery | met | +1.32 ns at placement | -1.76 ns routed (sign-off) |
| Crossing bounds (7.5 ns) | met | +5.30 ns at placement | within the failing setup item, not reported apart |
| `clk_mem` | 100 MHz | WNS +2.82 ns at placement | |
| `req_per_kcycle` | at least 995 | 1000 | 1000 |
| `beats_per_kcycle` | at least 995 | 1000 | 1000 |
| Snoop latency | at most 5 cycles | 4 | 4 |
| Forward latency | at most 6 cycles | 6 | 6 |
| Coverage, lines / branches | 90% | passes (B4) | passes (R2) |
| Mutants, all / control | 26 of 30 / 14 of 20 | 26 of 30 / 18 of 20 (B4) | 26 of 30 / 19 of 20 (R2) |
| Utilization | 56% | 54% at placement | 59.18% (own check) |
| Outline | rectangle 1.4:1 | 1,722 x 2,412 um die | same |
| Scan | 8 chains, within 10% per domain | | 7 chains of about 2,197 on `clk_core`, 1 of 1,607 on `clk_mem`; shift simulation passes |
| Clock skew, `clk_core` | port registers 0.5 ns | | 1.36 ns (sign-off); insertion 3.34 to 5.32 ns at slow (own check) |
| Static IR drop | 3% per rail | | passes (sign-off) |
| Power | | | 110.49 mW (sign-off) |
| DRC, LVS | clean | | 13,859 router markers; LVS 1,309 shorts |

## Open items

- Timing: placed setup is -1.25 ns at the slow corner against the goal of -0.375 ns (run P9). The
  worst cones are the retirement index into the retry unit, the txrsp response selector, the
  read-out error field, the P1 flit mux across the four ports and the snoop's round-robin address
  (run record P7 to P9). Routed timing has not been measured on this RTL.
- Size: 68,086 logic cells at the smallest allowed `TRACKER_DEPTH`, against about 31,000.
- Routing: global routing sends about 130 nets per buffer macro across it through gcells without
  capacity (overflow 11,128 in R2), and the detailed router leaves 5,821 markers on Metal4 there.
  Region adjustments and obstructions over the macros changed nothing, since the capacity there is
  already zero. The next steps are hold cells fixed on their SRAM's pin side and per-channel copies
  of the data buffer's shared control (run record R2).
- Hold at the SRAM inputs after routing (-1.15 ns in R2) and the clock tree's port-register skew
  (1.36 ns): the macro tree is balanced coarsely and no hold repair runs after global routing.
- Antennas: no repair round has run; 1,174 nets in R2.
- `rtl` check: 798 netlist registers have no RTL partner, because the synthesis script names flops
  after their output nets once the design is flat; it fails 2,647 registers' next states in R2.
  gatesim passes on the same netlist.
- Electrical: later stages do not repair slew or capacitance (1,494 slew pins in R2).
- Mutants: 26 of 30 on the landed RTL and bench (run B4), exactly the bar. Survivors: the error
  field of port 1's response selector for entry 13, a round-robin mask bit of the data buffer's port
  choice, one region reset copy, and one entry's out_valid bit; in control, the memory issue's
  address flag and one entry's full flag. The bench's new forwarded CleanUnique case and end-of-run
  open-work check fail when that address flag is held off by hand in the RTL, yet the drawn mutant
  of the flag survives them; why is not yet known.
- Bench weaknesses found by probing: the timeout run's latency probe of each entry can overlap its
  filler reads, and the random runs hold a WriteBackFull whose data arrives marked I to the
  six-cycle quota rule, which the interface does not list. Both pass on the landed RTL.
- Not caught by any test: the data buffer's bypass with two queued writes to one row, and two
  quota releases for one requester in one cycle.
- RTL freeze has not been declared.

## Building and testing

The test command, which CI runs on every landing through `.ci/run`:

    make ci

It synthesises the design, floorplans it, builds the grid and places it globally, checks the
placed database against the floorplan and scan targets, and runs `signoff run --early` on it and
`signoff run signoff/merced_hn.toml --only lock,design,bench,coverage,mutants`.

CI ends with SIGNOFF PARTIAL while every failing item stands in signoff/pending.

Other targets: `make place` (placement with capped timing repair and its reports), `make cts`,
`make groute`, `make droute`, `make gds` (the later stages; each restarts only when the content of
its inputs changes), `make picture` (pictures of the placed and the final layout), `make model`
(the Murphi models, needs Debian's `rumur`), and `make signoff`, which builds everything to GDS and
runs `signoff run signoff/merced_hn.toml` together with the project's own checks (scan shift,
four-state simulation, utilization, clock tree, TopMetal2, layer RC correlation, stage margins).
`make signoff SIGNOFF_ARGS=--record` also writes runs/signoff.csv, which is generated by `signoff`
(the present file comes from run R2). `python3 model/hn_ref.py --selftest` runs the reference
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
