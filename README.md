# Merced-HN

Merced-HN is the coherent home node of a safety MCU interconnect. It is the point of coherence for
four caching requesters (two lockstep CPU pairs, a DMA engine and the safety island), orders every
access to one 64-byte line, snoops the caches on a shared snoop bus, moves lines through an SRAM data
buffer and reaches memory through a 128-bit AXI4 master on its own clock. It is one flat level,
`merced_hn`, on IHP SG13G2 at 133 MHz, with eight SRAM macros.

![Placed layout](doc/images/placed.png)

The picture is the legally placed design of run P2 (see runs/): the buffer and context macros in the
centre column, standard cells around them. Figures below come from commit 6088859 and the runs
named; the synthesis of that commit gives the same netlist figures as run S2.

## Status

**Not signed off.** The block has been synthesised at full size and placed on the designed floorplan.
It has not been routed yet, and `signoff` has not run past the front-end checks.

| Area | State |
|---|---|
| Specification, interface, integration notes, review table | written (doc/) |
| Murphi models | pass with every fix; each fix switched off gives its counterexample (`make model`) |
| Reference model | `python3 model/hn_ref.py --selftest`: 10 traces pass, each mutated trace fails |
| RTL | every unit at full size; 61,992 logic cells at `TRACKER_DEPTH` = 24, twice the planned 31,000 (open) |
| Testbench | twelve runs, all pass on commit 6088859 (`signoff --only design,bench`); coverage and mutants in signoff/pending |
| Constraints | `func` and `shift`; `signoff --early` passes lock, sdc, constrained and exceptions on the placed design |
| Placement | placed on the designed floorplan (run P2); setup WNS -27.87 ns at the slow corner (open) |
| Clock tree, routing, GDS | not run on the full design (open) |
| Sign-off | not run past the front-end checks; not signed off |


## Targets against results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Instances (logic cells) | about 31,000 | 61,992 at depth 24 | S2 |
| `clk_core` setup at slow, OCV | 133 MHz (7.5 ns) | WNS -27.87 ns at placement, before timing repair | P2 |
| Hold at slow / fast | met | -0.15 / -0.05 ns at placement, ideal clocks | P2 |
| `clk_mem` | 100 MHz | WNS +2.60 ns at placement | P2 |
| `req_per_kcycle` | at least 995 | 1000 | bench workload run |
| `beats_per_kcycle` | at least 995 | 1000 | bench workload run |
| Snoop latency | at most 5 cycles | 4 | bench |
| Forward latency | at most 6 cycles | 5 | bench |
| Utilization | 56% | 53% at placement (final not measured) | P2 |
| Outline | rectangle 1.4:1 | core 1.4:1 from the measured area | P2 |
| Scan | 8 chains, within 10% per domain | 7 x 2,106 (`clk_core`) + 1 x 1,607 (`clk_mem`); shift simulation passes | P2 |
| Static IR drop | 3% per rail | not measured | |
| Layer RC, stage margins | 5%, 8% / 4% | scripts ready; no routed design to correlate | |
| DRC, LVS | clean | not run | |


## Open items

- Size: 61,992 logic cells at the smallest allowed `TRACKER_DEPTH`, against about 31,000. The tracker
  entries, the port queues and flops without a reset (each costs a tie cell) hold the excess.
- Timing: the buffer write choice fans out into every tracker entry and all six buffer macros in one
  cycle (25 to 35 logic levels), so placed setup is 27.87 ns short at the slow corner. A register
  stage on the buffer write command is the next RTL change (run record P1/P2).
- Mutants: see signoff/pending for the figure and the survivors that need better tests.
- Clock tree, routing, fill, GDS, extraction, IR drop, DRC and LVS have not run on the full design;
  the scripts for the clock tree and later stages exist but were run only on small test netlists.
- The project's own checks for utilization, clock skew and slew, TopMetal2, layer RC correlation and
  stage margins exist under scripts/ and were each seen to fail on a bad input; they have no routed
  design to judge yet. The scan shift simulation passes on the placed design.
- RTL freeze has not been declared.

## Building and testing

The test command, which CI runs on every landing through `.ci/run`:

    make ci

It synthesises the design, floorplans it, builds the grid and places it globally, checks the
placed database against the floorplan and scan targets, and runs `signoff run --early` on it and
`signoff run signoff/merced_hn.toml --only lock,design,bench,coverage,mutants`.

Other targets: `make place` (detailed placement and its timing reports), `make model` (the Murphi
models, needs Debian's `rumur`), `make signoff` (the whole flow to GDS and every sign-off check).
`python3 model/hn_ref.py --selftest` runs the reference model's traces.

## Tools

The project needs, as installed on the build machine: `signoff` (the sign-off command; only its
SIGNOFF PASS counts as signed off), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog,
KLayout with its Python module, and the IHP SG13G2 PDK under `$PDK_ROOT`. `make model` also needs
`rumur` from Debian.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `rtl/files.txt` is the compile order |
| tb/ | the self-checking testbench, and tb/pending for its open items |
| constraints/ | SDC by mode (`func`, `shift`) |
| flow/ | technology set-up generator, synthesis, floorplan, grid, placement and later stages |
| scripts/ | the project's own checks (floorplan targets, scan shift, utilization, clocks, TopMetal2, RC and margin tables) |
| signoff/ | sign-off configuration, the locked limits, and pending items |
| model/ | Murphi models of the protocol and the tracker pipeline, and the Python reference model |
| doc/ | specification, interface, integration notes, design review |
| runs/ | the table of runs and a record of each run that decided something |
| tests/ | unit benches, model traces (tests/cases) |
