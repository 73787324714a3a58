"""Placement regions of the pin channels and the cells that serve each channel alone."""

import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from channels import CONTROL_FANOUT, channel_boxes, channel_of_macro  # noqa: E402


def fail(message):
    sys.exit(f"channel_groups.py: {message}")


tech = Tech()
design = Design(tech)
design.readDb(os.environ["ODB_IN"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
# The context channel (0) has its own depth, because its nets leave by one mouth
depth_of = {0: int(os.environ["CONTEXT_CHANNEL_DEPTH"])}
depth = int(os.environ["CHANNEL_DEPTH"])

# Only the data buffer's and the context's own logic may join a channel. Port, tracker and AXI registers
# stay outside even where a slice's bits are all they drive, or whole queues would move into a channel.
OWN_FLOP = re.compile(r"^(u_databuf|u_ctx)\.")
# Scan stitching follows placement, not function, so the walk leaves the scan pins out
SCAN_PINS = ("SCD", "SCE")
GATE = re.compile(r"^(_\d+_|sram_hold_\d+)$")


def may_join(inst):
    master = inst.getMaster()
    if master.isBlock() or master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
        return False
    name = inst.getName()
    return bool(GATE.match(name)) or (master.isSequential() and bool(OWN_FLOP.match(name)))


def signal_nets(inst, direction):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() not in ("SIGNAL",) or iterm.getIoType() != direction:
            continue
        yield net


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.getIoType() == "INPUT"]


def drivers(net):
    return [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]


# A depth of 0 leaves the column as the placer makes it (runs up to E4)
if depth == 0:
    print("channel groups off")
    design.writeDb(os.environ["ODB_OUT"])
    sys.exit(0)

boxes = channel_boxes(block, round(float(os.environ["MACRO_HALO"]) * dbu))
macro_channel = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        channel = channel_of_macro(inst.getName())
        if channel is None:
            fail(f"macro {inst.getName()} belongs to no channel")
        macro_channel[inst.getName()] = channel

member = {}


def channel_of(inst):
    if inst.getMaster().isBlock():
        return macro_channel[inst.getName()]
    return member.get(inst.getName())


def neighbours(inst):
    """Cells on the cell's signal nets, leaving out nets of high fanout and nets to the block's pins."""
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() != "SIGNAL" or net.getBTerms() or iterm.getMTerm().getName() in SCAN_PINS:
            continue
        if net.getITermCount() - 1 > CONTROL_FANOUT:
            continue
        for other in net.getITerms():
            if other.getInst() != inst and other.getMTerm().getName() not in SCAN_PINS:
                yield other.getInst()


# Each channel's reach: how many nets away from its macros each cell lies, walking through cells that
# may join. A cell within the channel's depth of nets joins it unless another channel reaches it within
# that depth + `margin`: such a cell is the data buffer's shared logic and stays outside the column.
margin = int(os.environ["CHANNEL_MARGIN"])
reach = {}
for channel in sorted(set(macro_channel.values())):
    frontier = [block.findInst(name) for name, value in macro_channel.items() if value == channel]
    seen = {inst.getName() for inst in frontier}
    for level in range(1, max(depth, *depth_of.values()) + margin + 1):
        following = []
        for inst in frontier:
            for other in neighbours(inst):
                name = other.getName()
                if name in seen or other.getMaster().isBlock() or not may_join(other):
                    continue
                seen.add(name)
                reach.setdefault(name, {})[channel] = level
                following.append(other)
        frontier = following
shared = 0
for name, levels in reach.items():
    near = [channel for channel, level in levels.items() if level <= depth_of.get(channel, depth)]
    far = [channel for channel, level in levels.items() if level <= depth_of.get(channel, depth) + margin]
    if len(near) == 1 and len(far) == 1:
        member[name] = near[0]
    elif near:
        shared += 1
print(f"cells that serve one channel: {len(member)}, cells near a channel that serve more: {shared}")

# Nets that leave each channel, by the mouth that faces the middle of their pins outside it
leaving = {}
mouths = {}
for net in block.getNets():
    if net.getSigType() != "SIGNAL":
        continue
    inside = {channel_of(iterm.getInst()) for iterm in net.getITerms()}
    outside = None in inside or bool(net.getBTerms())
    inside.discard(None)
    if len(inside) > 1:
        print(f"net {net.getName()} joins channels {sorted(inside)}")
    if not outside:
        continue
    xs = [iterm.getInst().getLocation()[0] for iterm in net.getITerms() if channel_of(iterm.getInst()) is None]
    xs += [bterm.getBBox().xMin() for bterm in net.getBTerms()]
    for channel in inside:
        leaving[channel] = leaving.get(channel, 0) + 1
        x0, _, x1, _ = boxes[channel]
        side = "west" if sum(xs) / len(xs) < (x0 + x1) / 2 else "east"
        mouths[(channel, side)] = mouths.get((channel, side), 0) + 1

# Horizontal tracks through the two mouths of each channel, less the global router's adjustment
adjustment = {"Metal3": float(os.environ["GRT_ADJUST_METAL3"]), "Metal5": float(os.environ["GRT_ADJUST_UPPER"])}
tracks = {}
for grid in block.getTrackGrids():
    name = grid.getTechLayer().getName()
    if name in adjustment:
        tracks[name] = grid.getGridY()
for channel, count in sorted(leaving.items()):
    x0, y0, x1, y1 = boxes[channel]
    usable = 0
    counts = []
    for name, scale in adjustment.items():
        inside = sum(1 for y in tracks[name] if y0 <= y <= y1)
        usable += 2 * inside * (1 - scale)
        counts.append(f"{name} {inside}")
    print(f"channel {channel}: {count} nets leave ({mouths.get((channel, 'west'), 0)} west,"
          f" {mouths.get((channel, 'east'), 0)} east); each mouth has {', '.join(counts)} tracks,"
          f" {usable / 2:.0f} usable")

# Before global placement the channels' cells are set in their channels and held there, and the
# channels are blocked, so that the placer spreads every other cell outside the column. The placer
# diverged with the channels as fences (GPL-0305, run record P15). After global placement the
# blockages go and each channel becomes an exclusive region with its cells as the group, which
# every later legalisation keeps.
step = os.environ["CHANNEL_STEP"]
if step == "fix":
    levels = {name: min(reach[name].values()) for name in member}
    for name in sorted(member, key=lambda name: levels[name]):
        inst = block.findInst(name)
        x0, y0, x1, y1 = boxes[member[name]]
        points = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() != "SIGNAL":
                continue
            for other in net.getITerms():
                neighbour = other.getInst()
                if neighbour.getMaster().isBlock():
                    box = other.getBBox()
                    points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
                elif neighbour.getPlacementStatus() == "FIRM" and member.get(neighbour.getName()) == member[name]:
                    points.append(neighbour.getLocation())
        if points:
            x = sum(point[0] for point in points) // len(points)
            y = sum(point[1] for point in points) // len(points)
        else:
            x, y = (x0 + x1) // 2, (y0 + y1) // 2
        master = inst.getMaster()
        inst.setLocation(min(max(x, x0), x1 - master.getWidth()), min(max(y, y0), y1 - master.getHeight()))
        inst.setPlacementStatus("FIRM")
    for box in boxes.values():
        odb.dbBlockage_create(block, *box)
    print(f"{len(member)} channel cells held in their channels for global placement")
elif step == "fence":
    for blockage in list(block.getBlockages()):
        box = blockage.getBBox()
        if (box.xMin(), box.yMin(), box.xMax(), box.yMax()) in boxes.values():
            odb.dbBlockage_destroy(blockage)
    for inst in block.getInsts():
        if inst.getPlacementStatus() == "FIRM" and not inst.getMaster().isBlock():
            inst.setPlacementStatus("PLACED")
    for channel, box in sorted(boxes.items()):
        region = odb.dbRegion_create(block, f"channel_{channel}")
        region.setRegionType("EXCLUSIVE")
        odb.dbBox_create(region, *box)
        group = odb.dbGroup_create(region, f"channel_{channel}")
        names = [name for name, value in member.items() if value == channel]
        area = 0
        for name in names:
            inst = block.findInst(name)
            group.addInst(inst)
            area += inst.getMaster().getArea()
        room = (box[2] - box[0]) * (box[3] - box[1])
        print(f"channel {channel}: {len(names)} cells, {area / dbu ** 2:.0f} um2 in {room / dbu ** 2:.0f} um2"
              f" ({100 * area / room:.1f}%)")

    # Cells made from here on are judged one by one before each legalisation (join_channel_groups)
    odb.dbIntProperty_create(block, "channel_groups_last_inst", max(inst.getId() for inst in block.getInsts()))
else:
    fail(f"CHANNEL_STEP {step} is neither fix nor fence")

design.writeDb(os.environ["ODB_OUT"])
