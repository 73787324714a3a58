"""Clock-gate copies beside distant groups of a gate's registers, run between global placement and repair"""

import math
import os
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from channels import channel_boxes  # noqa: E402

tech = Tech()
design = Design(tech)
design.readDb(os.environ["ODB_IN"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
span = float(os.environ["GATE_CLONE_SPAN"]) * dbu
minimum = int(os.environ.get("GATE_CLONE_MIN_SINKS", "8"))
gate_masters = {"sg13g2_slgcp_1"}
by_channel = os.environ.get("GATE_CLONE_BY_CHANNEL", "0") == "1"
channels = channel_boxes(block) if by_channel else {}


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def channel_at(x, y):
    for channel, (x0, y0, x1, y1) in channels.items():
        if x0 <= x <= x1 and y0 <= y <= y1:
            return channel
    return None


# A data buffer gate clocks registers in all three pin channels, so its own tree spans the macro
# column and the gate sits 1.6 ns ahead of its registers (run R3). Each copy shares the clock, enable
# and scan-enable nets of its gate, so every copy passes exactly the edges that the gate passes.
gates = [inst for inst in block.getInsts() if inst.getMaster().getName() in gate_masters]
clones = 0
cloned_gates = 0
for gate in gates:
    out = gate.findITerm("GCLK")
    net = out.getNet()
    if net is None:
        continue
    sinks = [iterm for iterm in net.getITerms() if iterm.getIoType() == "INPUT"]
    points = [centre(iterm.getInst()) for iterm in sinks]
    if not points:
        continue
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    zones = {channel_at(x, y) for x, y in points}
    spans_channels = len(zones) > 1 and zones != {None}
    if not spans_channels and (len(sinks) < 2 * minimum or max(max(xs) - min(xs), max(ys) - min(ys)) <= span):
        continue
    # Squares of the span, from the lower left of the registers' box
    # With GATE_CLONE_BY_CHANNEL, the registers in each pin channel get a copy of their own, however
    # few, because a gated net between two channels can only leave by the channel mouths and turn
    # round the macros (run E7: seven such nets over the macros after the tree).
    x0, y0 = min(xs), min(ys)
    bins = defaultdict(list)
    for iterm, (x, y) in zip(sinks, points):
        channel = channel_at(x, y)
        key = ("channel", channel) if channel is not None else (int((x - x0) // span), int((y - y0) // span))
        bins[key].append((iterm, x, y))
    # Squares with few registers join the nearest larger one
    squares = [key for key in bins if key[0] != "channel"]
    large = [key for key in squares if len(bins[key]) >= minimum]
    if len(large) + len(bins) - len(squares) < 2:
        continue
    for key in [k for k in squares if k not in large]:
        if not large:
            continue
        nearest = min(large, key=lambda k: math.hypot(k[0] - key[0], k[1] - key[1]))
        bins[nearest].extend(bins.pop(key))
    # The original keeps the square nearest to it
    gx, gy = centre(gate)
    keep = min(bins, key=lambda k: min(math.hypot(x - gx, y - gy) for _, x, y in bins[k]))
    for index, key in enumerate(sorted((k for k in bins if k != keep), key=str)):
        members = bins[key]
        clone = odb.dbInst_create(block, gate.getMaster(), f"{gate.getName()}_clone{index}")
        for pin in ("CLK", "GATE", "SCE"):
            source = gate.findITerm(pin).getNet()
            if source is None:
                print(f"ERROR gate_clones: {gate.getName()}/{pin} is unconnected")
                sys.exit(1)
            clone.findITerm(pin).connect(source)
        clock = odb.dbNet_create(block, f"{net.getName()}_clone{index}")
        clock.setSigType(net.getSigType())
        clone.findITerm("GCLK").connect(clock)
        for iterm, _, _ in members:
            iterm.disconnect()
            iterm.connect(clock)
        cx = sum(x for _, x, _ in members) / len(members)
        cy = sum(y for _, _, y in members) / len(members)
        clone.setLocation(int(cx), int(cy))
        clone.setPlacementStatus("PLACED")
        clones += 1
    cloned_gates += 1
    print(f"{gate.getName()}: {len(sinks)} registers over "
          f"{(max(xs) - min(xs)) / dbu:.0f} x {(max(ys) - min(ys)) / dbu:.0f} um, {len(bins)} gates")

print(f"{clones} clock-gate copies for {cloned_gates} of {len(gates)} gates")
design.evalTclString("global_connect")
design.evalTclString("detailed_placement -max_displacement {1000 200}")
design.evalTclString("check_placement")
odb.write_db(design.getDb(), os.environ["ODB_OUT"])
