"""Scan flop swap and chain stitching on OpenDB."""

import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from channels import channel_boxes  # noqa: E402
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


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def band_height(flops, row_height):
    """Whole rows near sqrt(3 A / n), the band that gives the shortest serpentine through n flops over area A."""
    xs = [flop.getLocation()[0] for flop in flops]
    ys = [flop.getLocation()[1] for flop in flops]
    area = max(max(xs) - min(xs), row_height) * max(max(ys) - min(ys), row_height)
    return max(1, round(math.sqrt(3 * area / len(flops)) / row_height)) * row_height


def serpentine_order(flops, height):
    """Order flops band by band, alternating direction, so each chain stays compact."""
    def key(flop):
        x, y = flop.getLocation()
        band = y // height
        return (band, x if band % 2 == 0 else -x)
    return sorted(flops, key=key)


def clock_groups(flops, span, minimum, channels):
    """Split flops by the net on their clock pin, then by pin channel and by square of the span.

    These are the channels and squares by which the placement stage copies a clock gate, so that a
    copy later takes whole groups. Squares with fewer than minimum flops join the nearest larger one.
    """
    by_net = {}
    for flop in flops:
        by_net.setdefault(flop.findITerm("CLK").getNet().getId(), []).append(flop)

    groups = []
    for members in by_net.values():
        points = [centre(flop) for flop in members]
        x0 = min(x for x, _ in points)
        y0 = min(y for _, y in points)
        bins = {}
        for flop, (x, y) in zip(members, points):
            channel = next((name for name, (cx0, cy0, cx1, cy1) in channels.items()
                            if cx0 <= x <= cx1 and cy0 <= y <= cy1), None)
            key = ("channel", channel) if channel is not None else (int((x - x0) // span), int((y - y0) // span))
            bins.setdefault(key, []).append(flop)
        squares = [key for key in bins if key[0] != "channel"]
        large = [key for key in squares if len(bins[key]) >= minimum]
        for key in squares:
            if large and key not in large:
                nearest = min(large, key=lambda other: math.hypot(other[0] - key[0], other[1] - key[1]))
                bins[nearest].extend(bins.pop(key))
        groups.extend(bins.values())
    return groups


def chain_order(flops, row_height, span, minimum, channels):
    """Visit the clock groups in serpentine order of their centres, and each group's flops in serpentine order.

    A group is entered at whichever of its two ends lies nearer the flop before it.
    """
    groups = clock_groups(flops, span, minimum, channels)
    centres = []
    for group in groups:
        points = [centre(flop) for flop in group]
        centres.append((sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))

    def group_key(index):
        x, y = centres[index]
        band = int(y // span)
        return (band, x if band % 2 == 0 else -x)

    order = []
    for index in sorted(range(len(groups)), key=group_key):
        run = serpentine_order(groups[index], band_height(groups[index], row_height))
        if order and distance(centre(order[-1]), centre(run[-1])) < distance(centre(order[-1]), centre(run[0])):
            run.reverse()
        order.extend(run)
    return order, len(groups)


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

    # Chains follow the clock groups, so that a shift path joins two flops of one gate wherever it can.
    # Between gates the clock latencies differ by up to a nanosecond, and the shift paths behind the
    # data buffer's gates missed hold by that much (run R6). The root clock's flops cover the core, so
    # they are cut into squares like any gate's and visited among the gated groups around them. With
    # the gate copies off, 400 um squares still keep those chains compact.
    row_height = block.getRows()[0].getSite().getHeight()
    dbu = block.getDbUnitsPerMicron()
    span = float(os.environ.get("GATE_CLONE_SPAN") or 0) or 400
    minimum = int(os.environ.get("GATE_CLONE_MIN_SINKS", "8"))
    channels = channel_boxes(block) if os.environ.get("GATE_CLONE_BY_CHANNEL", "0") == "1" else {}
    plan = []
    for domain, count in (("core", chains_core), ("mem", chains_mem)):
        order, groups = chain_order(domains[domain], row_height, span * dbu, minimum, channels)
        print(f"{domain}: {len(order)} flops in {groups} clock groups")
        plan += [(domain, chain) for chain in split(order, count)]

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
