"""Scan flop swap and chain stitching on OpenDB."""

import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import driver  # noqa: E402

CLOCK_PORTS = {"clk_core": "core", "clk_mem": "mem"}
SYNC_FIRST_STAGE = re.compile(r"(sync|reset)_stage1")


def swap_flops(block, pairs):
    """Replace each plain flop by its scan twin, keeping name, connections and place."""
    db = block.getDataBase()
    swapped = 0
    for inst in list(block.getInsts()):
        plain = inst.getMaster().getName()
        if plain not in pairs:
            continue
        connections = [(iterm.getMTerm().getName(), iterm.getNet()) for iterm in inst.getITerms() if iterm.getNet()]
        name = inst.getName()
        # swapMaster refuses masters with more pins, so the flop is made anew under its own name
        odb.dbInst_destroy(inst)
        scan_flop = odb.dbInst_create(block, db.findMaster(pairs[plain]), name)
        for pin, net in connections:
            scan_flop.findITerm(pin).connect(net)
        swapped += 1
    return swapped


def scan_flops(block, scan_masters):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() in scan_masters]


def clock_domain(flop):
    """Follow the clock pin back through clock gates and buffers to a clock port."""
    net = flop.findITerm("CLK").getNet()
    for _ in range(32):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getName() in CLOCK_PORTS:
                return CLOCK_PORTS[bterm.getName()]
        source = driver(net)
        if source is None:
            return None
        cell = source.getInst()
        clock_input = cell.findITerm("CLK") or cell.findITerm("A")
        net = clock_input.getNet() if clock_input else None
    return None


def serpentine_order(flops, band_height):
    """Order flops row band by row band, alternating direction, so each chain stays compact."""
    def key(flop):
        x, y = flop.getLocation()
        band = y // band_height
        return (band, x if band % 2 == 0 else -x)
    return sorted(flops, key=key)


def split(flops, count):
    size, extra = divmod(len(flops), count)
    chains, start = [], 0
    for index in range(count):
        stop = start + size + (1 if index < extra else 0)
        chains.append(flops[start:stop])
        start = stop
    return chains


def port_net(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"scan.py: no port {name}")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return net


def release_output(block, net):
    """Take the RTL's constant off a scan output, deleting its tie cell when nothing else uses it."""
    for iterm in list(net.getITerms()):
        if iterm.isOutputSignal():
            tie = iterm.getInst()
            iterm.disconnect()
            if not any(other.getNet() for other in tie.getITerms()):
                odb.dbInst_destroy(tie)
    return net


def stitch(block, chains_core, chains_mem, scan_masters):
    flops = scan_flops(block, scan_masters)
    domains = {"core": [], "mem": []}
    for flop in flops:
        domain = clock_domain(flop)
        if domain is None:
            sys.exit(f"scan.py: no clock port found behind {flop.getName()}")
        domains[domain].append(flop)

    row_height = block.getRows()[0].getSite().getHeight()
    plan = [("core", chain) for chain in split(serpentine_order(domains["core"], 12 * row_height), chains_core)]
    plan += [("mem", chain) for chain in split(serpentine_order(domains["mem"], 12 * row_height), chains_mem)]

    scan_enable = port_net(block, "scan_en")
    report = []
    for index, (domain, chain) in enumerate(plan):
        # A chain must not end on a synchronizer's first stage, whose output may feed only the second
        if SYNC_FIRST_STAGE.search(chain[-1].getName()):
            last = next(i for i in range(len(chain) - 1, -1, -1) if not SYNC_FIRST_STAGE.search(chain[i].getName()))
            chain.append(chain.pop(last))

        previous = port_net(block, f"scan_in[{index}]")
        for flop in chain:
            flop.findITerm("SCE").connect(scan_enable)
            flop.findITerm("SCD").connect(previous)
            output = flop.findITerm("Q")
            if output.getNet() is None:
                net = odb.dbNet_create(block, f"scan_net_{index}_{flop.getId()}")
                output.connect(net)
            previous = output.getNet()

        scan_out = release_output(block, port_net(block, f"scan_out[{index}]"))
        bterm = block.findBTerm(f"scan_out[{index}]")
        bterm.disconnect()
        bterm.connect(previous)
        if not scan_out.getITerms() and not scan_out.getBTerms():
            odb.dbNet_destroy(scan_out)
        report.append((index, domain, len(chain), chain[0].getName(), chain[-1].getName()))
    return report


def main():
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(os.environ["ODB_IN"])
    block = design.getBlock()
    design.evalTclString(f"source {os.environ['TECH_DIR']}/setup.tcl")
    pairs = design.evalTclString("set scan_flops").split()
    report = stitch(block, int(os.environ["SCAN_CHAINS_CORE"]), int(os.environ["SCAN_CHAINS_MEM"]), set(pairs[1::2]))

    os.makedirs(os.environ["REPORT_DIR"], exist_ok=True)
    with open(os.path.join(os.environ["REPORT_DIR"], "scan_chains.txt"), "w") as out:
        out.write("chain\tdomain\tlength\tfirst\tlast\n")
        for row in report:
            out.write("\t".join(str(field) for field in row) + "\n")
            print(f"chain {row[0]} ({row[1]}): {row[2]} flops")
    design.writeDb(os.environ["ODB_OUT"])


if __name__ == "__main__":
    main()
