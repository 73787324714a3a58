"""Balanced, placed buffer trees on the asynchronous reset nets, run between global placement and repair"""

import math
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import driver  # noqa: E402

tech = Tech()
design = Design(tech)
design.evalTclString("source $::env(FLOW_DIR)/load.tcl")
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()

fanout = int(os.environ["RESET_TREE_FANOUT"])
if fanout == 0:
    print("reset trees: off")
    odb.write_db(db, os.environ["ODB_OUT"])
    sys.exit(0)
inner_master = db.findMaster(os.environ["RESET_TREE_BUFFER"])
leaf_master = db.findMaster(os.environ["RESET_TREE_LEAF_BUFFER"])
leaf_span = float(os.environ["RESET_TREE_LEAF_SPAN"]) * dbu
if fanout < 2 or inner_master is None or leaf_master is None:
    print(f"ERROR reset_trees: fanout {fanout}, buffers {os.environ['RESET_TREE_BUFFER']} "
          f"and {os.environ['RESET_TREE_LEAF_BUFFER']} unusable")
    sys.exit(1)


def is_buffer(inst):
    master = inst.getMaster()
    return master.getName().startswith("sg13g2_buf_") and not inst.isDoNotTouch()


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def source_net(net):
    """The net above any plain buffers between a driver and this net."""
    while True:
        source = driver(net)
        if source is None or not is_buffer(source.getInst()):
            return net
        upper = source.getInst().findITerm("A").getNet()
        if upper is None:
            return net
        net = upper


def loads_below(net, buffers):
    """Input pins that the net reaches through plain buffers, which are collected for removal."""
    loads = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        out = inst.findITerm("X") if is_buffer(inst) else None
        if out is not None and out.getNet() is not None and not out.getNet().getBTerms():
            buffers.append(inst)
            loads.extend(loads_below(out.getNet(), buffers))
        else:
            loads.append(iterm)
    return loads


def split(points, groups):
    """Recursive bisection along the longer side into the given number of groups."""
    if groups <= 1 or len(points) <= 1:
        return [points]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    points = sorted(points, key=lambda p: (p[axis], p[1 - axis]))
    first = groups // 2
    cut = max(1, min(len(points) - 1, round(len(points) * first / groups)))
    return split(points[:cut], first) + split(points[cut:], groups - first)


def half_perimeter(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def clusters(points, span):
    groups = split(points, math.ceil(len(points) / fanout))
    done = []
    while groups:
        group = groups.pop()
        if span is not None and len(group) > 1 and half_perimeter(group) > span:
            groups.extend(split(group, 2))
        else:
            done.append(group)
    return done


def add_buffer(master, name, x, y, pins):
    """A buffer centred on (x, y) driving the given input pins."""
    inst = odb.dbInst_create(block, master, name)
    net = odb.dbNet_create(block, f"{name}_net")
    inst.findITerm("X").connect(net)
    for iterm in pins:
        if iterm.getNet() is not None:
            iterm.disconnect()
        iterm.connect(net)
    inst.setLocation(int(x - master.getWidth() / 2), int(y - master.getHeight() / 2))
    inst.setPlacementStatus("PLACED")
    return inst


# Reset nets
sources = {}
for inst in block.getInsts():
    if not inst.getMaster().isSequential():
        continue
    iterm = inst.findITerm("RESET_B")
    if iterm is None or iterm.getNet() is None:
        continue
    net = source_net(iterm.getNet())
    sources[net.getName()] = sources.get(net.getName(), 0) + 1

trees = 0
marked = []
added = 0
removed = 0
for name, resets in sorted(sources.items(), key=lambda item: -item[1]):
    if resets <= fanout:
        continue
    net = block.findNet(name)
    old_buffers = []
    loads = loads_below(net, old_buffers)

    # Leaves, then each level above
    level = []
    for iterm in loads:
        x, y = centre(iterm.getInst())
        level.append((x, y, iterm))
    depth = 0
    while depth == 0 or len(level) > fanout:
        master = leaf_master if depth == 0 else inner_master
        upper = []
        for index, group in enumerate(clusters(level, leaf_span if depth == 0 else None)):
            x = sum(p[0] for p in group) / len(group)
            y = sum(p[1] for p in group) / len(group)
            buffer = add_buffer(master, f"reset_tree{trees}_{depth}_{index}", x, y, [p[2] for p in group])
            upper.append((x, y, buffer.findITerm("A")))
        level = upper
        depth += 1

    # The root buffer stands beside the driver, which is a weak gate for most regions (the test-mode
    # mux is an o21ai_1), so the driver sees one short net and the root buffer the long ones.
    source = driver(net)
    if source is not None:
        x, y = centre(source.getInst())
    else:
        box = net.getBTerms()[0].getBBox()
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    root = add_buffer(inner_master, f"reset_tree{trees}_root", x, y, [p[2] for p in level])
    root.findITerm("A").connect(net)

    old_nets = [buffer.findITerm("X").getNet() for buffer in old_buffers]
    for buffer in old_buffers:
        odb.dbInst_destroy(buffer)
    for out in old_nets:
        odb.dbNet_destroy(out)

    marked.append(net)
    buffers = 0
    for inst in block.getInsts():
        if inst.getName().startswith(f"reset_tree{trees}_"):
            marked.append(inst)
            marked.append(inst.findITerm("X").getNet())
            buffers += 1
    print(f"{name}: {len(loads)} loads ({resets} resets), {depth + 1} stages, {buffers} buffers, "
          f"{len(old_buffers)} buffers taken out")
    trees += 1
    added += buffers
    removed += len(old_buffers)

print(f"reset trees: {trees} nets, {added} buffers added, {removed} taken out")

# OpenDB refuses new connections to a dont_touch net or cell, so the marks follow the supply connections
design.evalTclString("global_connect")
for item in marked:
    item.setDoNotTouch(True)
design.evalTclString("legalize")
design.evalTclString("check_placement")
odb.write_db(db, os.environ["ODB_OUT"])
