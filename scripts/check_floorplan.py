"""Hold a placed merced_hn database and the flow settings to the floorplan and scan targets."""

import re
import sys
from pathlib import Path

from openroad import Design, Tech

ROOT = Path(__file__).resolve().parent.parent
SCAN_FLOPS = re.compile(r"^sg13g2_sdfrbpq?_\d$")
PLAIN_FLOPS = re.compile(r"^sg13g2_dfrbpq?_\d$")
CLOCK_PORTS = {"clk_core": "core", "clk_mem": "mem"}
SYNC_FIRST_STAGE = re.compile(r"(sync|reset)_stage1")
UTILIZATION_TARGET = 56.0
ASPECT_TARGET = 1.4

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def read_settings():
    settings = {}
    for line in (ROOT / "flow" / "config.mk").read_text().splitlines():
        match = re.match(r"export\s+(\w+)\s*[:?]?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def overlap(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def output_net_driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def source_port(net, ports):
    """Follow a net back through buffers and clock gates to one of the given ports."""
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getName() in ports:
                return bterm.getName()
        source = output_net_driver(net)
        if source is None:
            return None
        cell = source.getInst()
        upstream = cell.findITerm("CLK") or cell.findITerm("A")
        net = upstream.getNet() if upstream else None
    return None


def clock_domain(flop):
    port = source_port(flop.findITerm("CLK").getNet(), CLOCK_PORTS)
    return CLOCK_PORTS.get(port)


settings = read_settings()
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]

# Routing layers
check(settings.get("MIN_ROUTING_LAYER") == "Metal2", "signals must start on Metal2")
check(settings.get("MAX_ROUTING_LAYER") == "Metal5", "signals must stay at or below Metal5")
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layer = via.getTopLayer()
                else:
                    layer = box.getTechLayer()
                check(layer.getName() != "TopMetal2", f"supply {net.getName()} has a shape on TopMetal2")
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    check(box.getTechLayer().getName() == "TopMetal1", f"supply pin {bterm.getName()} is not on TopMetal1")

# Utilization and outline, the specification's targets (section Sign-off targets)
# Cells at this stage still miss the clock tree and repair buffers that the outline leaves room for.
target = UTILIZATION_TARGET
check(settings.get("CORE_UTILIZATION") == f"{UTILIZATION_TARGET:g}",
      f"CORE_UTILIZATION is {settings.get('CORE_UTILIZATION')}, not the target of {UTILIZATION_TARGET:g}%")
check(settings.get("ASPECT_RATIO") == f"{ASPECT_TARGET:g}",
      f"ASPECT_RATIO is {settings.get('ASPECT_RATIO')}, not the target of {ASPECT_TARGET:g}")
growth = float(settings["AREA_GROWTH"])
cell_area = sum(inst.getMaster().getArea() for inst in cells if not inst.getMaster().getName().startswith("sg13g2_fill")) / dbu ** 2
macro_area = sum(inst.getMaster().getArea() for inst in macros) / dbu ** 2
core_area = core.dx() * core.dy() / dbu ** 2
placed = 100 * (cell_area + macro_area) / core_area
hold_cells = sum(inst.getMaster().getArea() for inst in cells if inst.getName().startswith("sram_hold")) / dbu ** 2
expected = 100 * ((cell_area - hold_cells) * (1 + growth) + hold_cells + macro_area) / core_area
check(placed <= target, f"utilization {placed:.1f}% already above the target of {target}%")
check(abs(expected - target) <= 3, f"expected final utilization {expected:.1f}% is more than 3 points off {target}%")
aspect = core.dy() / core.dx()
check(abs(aspect - ASPECT_TARGET) < 0.02, f"core height to width {aspect:.3f} is not {ASPECT_TARGET:g}")

# Macro column
check(len(macros) == 8, f"{len(macros)} macros instead of 8")
by_height = sorted(macros, key=lambda inst: inst.getBBox().yMin())
expected_order = [("ctx", "a", "MX"), ("ctx", "b", "R0")]
for slice_index in range(3):
    expected_order += [("bank", f"0.*slice.*{slice_index}", "MX"), ("bank", f"1.*slice.*{slice_index}", "R0")]
for inst, (kind, key, orient) in zip(by_height, expected_order):
    name = inst.getName()
    pattern = f"ctx_{key}" if kind == "ctx" else f"bank{key}|slice.*{key[-1]}.*bank{key[0]}"
    check(re.search(pattern, name) is not None, f"macro {name} is out of place in the column")
    check(inst.getOrient() == orient, f"macro {name} is {inst.getOrient()}, expected {orient}")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"macro {name} is not fixed")
    box = inst.getBBox()
    if settings["MACRO_COLUMN_SIDE"] == "east":
        check(core.xMax() - box.xMax() < 5 * dbu, f"macro {name} is off the core's east edge")
    else:
        centre = (box.xMin() + box.xMax()) / 2
        check(abs(centre - (core.xMin() + core.xMax()) / 2) < 5 * dbu, f"macro {name} is off the column centre")
    pin_y = [iterm.getBBox().yMin() for iterm in inst.getITerms() if iterm.getMTerm().getSigType() == "SIGNAL"]
    facing_up = sum(pin_y) / len(pin_y) > (box.yMin() + box.yMax()) / 2
    check(facing_up == (orient == "MX"), f"macro {name} has its pins away from its channel")
column_top = max(inst.getBBox().yMax() for inst in macros)
limit = core.yMin() + (float(settings["MACRO_COLUMN_TOP"]) + 0.02) * core.dy()
check(column_top <= limit, f"macro column reaches {(column_top - core.yMin()) / core.dy():.2f} of the core height")
for i, first in enumerate(macros):
    for second in macros[i + 1:]:
        check(not overlap(first.getBBox(), second.getBBox()), f"macros {first.getName()} and {second.getName()} overlap")

# Keep-outs
# Global placement leaves cells over the macro edges and inside the gaps, since it spreads by
# density, so these are judged only on a legal placement.
legal = "--global" not in sys.argv


def centre_inside(inst, area):
    box = inst.getBBox()
    x = (box.xMin() + box.xMax()) // 2
    y = (box.yMin() + box.yMax()) // 2
    return area.xMin() < x < area.xMax() and area.yMin() < y < area.yMax()


for inst in cells:
    if not check(inst.isPlaced(), f"cell {inst.getName()} is not placed") or not legal:
        continue
    for macro in macros:
        check(not overlap(inst.getBBox(), macro.getBBox()), f"cell {inst.getName()} lies on macro {macro.getName()}")
for blockage in block.getBlockages():
    if legal and (blockage.getMaxDensity() == 0 or blockage.getMaxDensity() >= 100):
        area = blockage.getBBox()
        inside = [inst for inst in cells if centre_inside(inst, area)]
        check(not inside, f"{len(inside)} cells in the keep-out between macro pairs at y {area.yMin() / dbu:.1f}")

# Pins
width, height = die.dx(), die.dy()
strip = float(settings["PORT_STRIP"])
core_chains = int(settings["SCAN_CHAINS_CORE"])
mem_chains = int(settings["SCAN_CHAINS_MEM"])
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    pins = list(bterm.getBPins())
    if not check(len(pins) == 1, f"port {name} has {len(pins)} pins"):
        continue
    box = pins[0].getBoxes()[0]
    layer = box.getTechLayer().getName()
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    edge = ("west" if box.xMin() == die.xMin() else "east" if box.xMax() == die.xMax()
            else "south" if box.yMin() == die.yMin() else "north" if box.yMax() == die.yMax() else "inside")
    if name.startswith("rn"):
        port = int(name[2])
        span = float(settings["PORT_PIN_SPAN"]) * height
        check(edge == "west" and layer in settings["PIN_WEST_LAYERS"].split(), f"{name} is on {edge} {layer}")
        check(height - (port + 1) * span / 4 <= y <= height - port * span / 4, f"{name} is outside port {port}'s share of the edge")
    elif name.startswith("snp_"):
        check(edge == "north" and layer in settings["PIN_NORTH_LAYERS"].split(), f"{name} is on {edge} {layer}")
    elif name.startswith("axi_"):
        check(edge == "east" and layer == settings["PIN_EAST_LAYER"], f"{name} is on {edge} {layer}")
    else:
        check(edge == "south" and layer in settings["PIN_SOUTH_LAYERS"].split(), f"{name} is on {edge} {layer}")
        if name == "clk_core":
            check(abs(x - strip * width) <= 0.05 * width, "clk_core is not beside the port strip")
        if name == "clk_mem" and settings["MACRO_COLUMN_SIDE"] == "east":
            column_left = min(inst.getBBox().xMin() for inst in macros)
            check(column_left - 0.15 * width <= x < column_left, "clk_mem is not just west of the macro column")
        elif name == "clk_mem":
            check(x >= (1 - strip) * width, "clk_mem is not under the AXI strip")

# Scan chains
# Each scan flop's SCD is traced back through repair buffers to the flop or scan input before it.
flops = [inst for inst in cells if inst.getMaster().getName().startswith(("sg13g2_dfr", "sg13g2_sdfr"))]
plain = [inst.getName() for inst in flops if PLAIN_FLOPS.match(inst.getMaster().getName())]
check(not plain, f"{len(plain)} flops without scan, for example {plain[:3]}")
scan_flops = [inst for inst in flops if SCAN_FLOPS.match(inst.getMaster().getName())]


def scan_source(flop):
    net = flop.findITerm("SCD").getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getName().startswith("scan_in"):
                return bterm.getName()
        source = output_net_driver(net)
        if source is None:
            return None
        cell = source.getInst()
        if SCAN_FLOPS.match(cell.getMaster().getName()):
            return cell.getName() if source.getMTerm().getName() == "Q" else None
        if cell.findITerm("A") is None or len([i for i in cell.getITerms() if i.isInputSignal()]) != 1:
            return None
        net = cell.findITerm("A").getNet()
    return None


following = {}
for flop in scan_flops:
    check(source_port(flop.findITerm("SCE").getNet(), {"scan_en"}) == "scan_en", f"{flop.getName()} has no scan enable")
    source = scan_source(flop)
    if check(source is not None, f"{flop.getName()} has no scan source"):
        check(source not in following, f"scan chain forks after {source}")
        following[source] = flop
by_name = {flop.getName(): flop for flop in scan_flops}
seen = set()
lengths = {"core": [], "mem": []}
for index in range(core_chains + mem_chains):
    chain = []
    step = following.get(f"scan_in[{index}]")
    while step is not None and step.getName() not in seen:
        seen.add(step.getName())
        chain.append(step)
        step = following.get(step.getName())
    if not check(chain, f"chain {index} is empty"):
        continue
    out = block.findBTerm(f"scan_out[{index}]").getNet()
    last = chain[-1].findITerm("Q").getNet()
    check(out is not None and last is not None and source_port(out, set()) is None
          and (out.getName() == last.getName() or output_net_driver(out) is not None),
          f"chain {index} does not end on scan_out[{index}]")
    domains = {clock_domain(flop) for flop in chain}
    check(len(domains) == 1, f"chain {index} mixes clocks {sorted(str(d) for d in domains)}")
    domain = domains.pop()
    wanted = "core" if index < core_chains else "mem"
    check(domain == wanted, f"chain {index} is clocked by {domain}, expected {wanted}")
    check(not SYNC_FIRST_STAGE.search(chain[-1].getName()), f"chain {index} ends on a synchronizer's first stage")
    lengths.setdefault(domain, []).append(len(chain))
check(len(seen) == len(scan_flops), f"{len(scan_flops) - len(seen)} scan flops are in no chain")
for domain, values in lengths.items():
    if values:
        check(max(values) <= 1.1 * min(values), f"{domain} chains differ by more than 10%: {values}")

print(f"utilization at this stage {placed:.1f}%, expected final {expected:.1f}% (target {target}%)")
if not legal:
    print("note: cells on macros and in keep-outs are not judged on a global placement")
print(f"macros {len(macros)}, ports {len(list(block.getBTerms()))}, chains {lengths}")
if failures:
    for failure in failures[:40]:
        print(f"FAIL: {failure}")
    print(f"check_floorplan: {len(failures)} failures")
    sys.exit(1)
print("check_floorplan: all targets held")
