"""Scan shift simulation of every chain in a placed or final merced_hn database."""

import os
import re
import subprocess
import sys
from pathlib import Path

from openroad import Design, Tech

ROOT = Path(__file__).resolve().parent.parent
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_GATE_MODEL = ROOT / "tests" / "units" / "sg13g2_slgcp_1.sv"


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran over {timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"{command[0]} stopped with exit code {result.returncode}, see {log}")


def reach(net):
    """Scan flops and ports that a net reaches through buffers and inverters, each with its inversion."""
    flops, ports = [], []
    pending = [(net, False)]
    while pending:
        net, inverted = pending.pop()
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                ports.append((bterm.getName(), inverted))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            cell = iterm.getInst()
            master = cell.getMaster().getName()
            if iterm.getMTerm().getName() == "SCD":
                flops.append((cell, inverted))
            elif BUFFER.match(master) or INVERTER.match(master):
                output = next(pin for pin in cell.getITerms() if pin.isOutputSignal())
                if output.getNet() is not None:
                    pending.append((output.getNet(), inverted ^ bool(INVERTER.match(master))))
    return flops, ports


def trace(block, index):
    """Follow chain index from scan_in to scan_out, giving each flop and the inversion in front of it."""
    scan_in = block.findBTerm(f"scan_in[{index}]")
    if scan_in is None or scan_in.getNet() is None:
        fail(f"scan_in[{index}] is not connected")
    net, polarity, chain, last = scan_in.getNet(), False, [], f"scan_in[{index}]"
    seen = set()
    while True:
        flops, ports = reach(net)
        if not flops:
            ends = [inverted for name, inverted in ports if name == f"scan_out[{index}]"]
            if len(ends) != 1:
                fail(f"chain {index} stops after {last} without reaching scan_out[{index}]")
            return chain, polarity ^ ends[0]
        if len(flops) > 1:
            fail(f"chain {index} forks after {last} into {len(flops)} flops")
        flop, inverted = flops[0]
        if flop.getName() in seen:
            fail(f"chain {index} loops at {flop.getName()}")
        seen.add(flop.getName())
        polarity ^= inverted
        chain.append((flop.getName(), polarity))
        last = flop.getName()
        net = flop.findITerm("Q").getNet()
        if net is None:
            fail(f"chain {index} stops at {last}, whose Q is open")


if len(sys.argv) != 3:
    sys.exit("usage: openroad -python scripts/scan_shift.py DATABASE OUTPUT_FOLDER")
database, output = Path(sys.argv[1]), Path(sys.argv[2])
tech_dir = Path(os.environ.get("TECH_DIR", "build/tech"))
for needed in (database, tech_dir / "setup.tcl", CLOCK_GATE_MODEL):
    if not needed.is_file():
        fail(f"{needed} is missing")
output.mkdir(parents=True, exist_ok=True)

# Netlist
tech = Tech()
design = Design(tech)
design.evalTclString(f"source {tech_dir}/setup.tcl")
libraries = design.evalTclString("set liberty(typ)").split()
for library in libraries:
    design.evalTclString(f"read_liberty {library}")
design.readDb(str(database))
block = design.getBlock()
if block.getName() != "merced_hn":
    fail(f"{database} holds {block.getName()}, not merced_hn")
design.evalTclString(f"write_verilog {output / 'netlist.v'}")

# Chains from the database
chain_ports = [bterm.getName() for bterm in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", bterm.getName())]
if not chain_ports:
    fail("the database has no scan_in port")
chains = [trace(block, index) for index in range(len(chain_ports))]
scan_flops = {inst.getName() for inst in block.getInsts() if inst.findITerm("SCD") is not None}
chained = {name for chain, _ in chains for name, _ in chain}
if scan_flops - chained:
    fail(f"{len(scan_flops - chained)} scan flops are in no chain, for example {sorted(scan_flops - chained)[0]}")

with open(output / "chains.tsv", "w") as table:
    table.write("chain\tposition\tflop\tinverted\n")
    for index, (chain, _) in enumerate(chains):
        for position, (name, inverted) in enumerate(chain):
            table.write(f"{index}\t{position}\t{name}\t{int(inverted)}\n")
with open(output / "shift.txt", "w") as lengths:
    for chain, inverted in chains:
        lengths.write(f"{len(chain)} {int(inverted)}\n")

# Cell models from Liberty
# read_liberty leaves out the clock gate, whose function is a state table, so its model comes from the unit tests.
standard_cells = libraries[0]
memories = " ".join(f"read_liberty -lib {library};" for library in libraries[1:])
run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {standard_cells}; {memories} "
     f"write_verilog -noattr {output / 'cells.v'}; write_verilog -noattr -blackboxes {output / 'memories.v'}"],
    output / "cells.log", 600)

# Build and shift
run(["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
     "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique", f"-GCHAINS={len(chains)}",
     "--top-module", "scan_shift_tb", "-Mdir", str(output / "obj"), "-o", "scan_shift_tb",
     str(output / "cells.v"), str(output / "memories.v"), str(CLOCK_GATE_MODEL), str(output / "netlist.v"),
     str(ROOT / "scripts" / "scan_shift_tb.sv")],
    output / "build.log", 3600)
run([str(output / "obj" / "scan_shift_tb"), "+verilator+rand+reset+2", "+verilator+seed+7",
     f"+chains={output / 'shift.txt'}"], output / "shift.log", 3600)

report = (output / "shift.log").read_text()
print(report.strip())
lengths = [len(chain) for chain, _ in chains]
figures = f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {len(chained)} flops"
results = re.findall(r"chain (\d+): length (\d+), (\d+) bits checked, (\d+) wrong", report)
if len(results) != len(chains) or "scan_shift_tb: PASS" not in report:
    fail(f"{figures}, see {output / 'shift.log'}")
short = [int(index) for index, length, checked, _ in results if int(checked) < 2 * int(length)]
if short:
    fail(f"{figures}, too few bits checked on chains {short}")
print(f"scan_shift: PASS {figures}, every bit shifted through")
