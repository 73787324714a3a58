"""Pins of merced_hn, by prefix, on their edges and layers."""

import math
import os
import re
import sys

import odb

REQUEST_CHANNELS = ["rxreq", "txrsp", "rxrsp", "rxdat", "txdat"]
SNOOP_CHANNELS = ["txsnp", "rxrsp0", "rxrsp1", "rxrsp2", "rxrsp3", "rxdat"]
AXI_CHANNELS = ["aw", "ar", "b", "w", "r"]


def fail(message):
    sys.exit(f"pins.py: {message}")


def bit_order(name):
    """Sort key that keeps a bus together, valid first, bits from the top, credit last."""
    base, _, index = name.partition("[")
    rank = 0 if base.endswith("valid") or base.endswith("flitv") else 2 if base.endswith(("lcrdv", "ready")) else 1
    return (rank, base, -int(index.rstrip("]")) if index else 0)


def channel_of(name, prefix, channels):
    rest = name[len(prefix):]
    for rank, channel in enumerate(channels):
        if rest.startswith(channel):
            return rank
    fail(f"{name} belongs to no known channel")


def spread(names, start, stop, pitch, layers=1):
    """Place names evenly between start and stop, on tracks of the given pitch.

    With pins on several layers in turn, neighbours on one layer stand `layers` steps apart.
    """
    if not names:
        return {}
    step = (stop - start) / len(names)
    if step * layers < 2 * pitch:
        fail(f"{len(names)} pins do not fit between {start} and {stop} at two tracks each")
    first = math.ceil(start / pitch)
    return {name: (first + round((i + 0.5) * step / pitch)) * pitch for i, name in enumerate(names)}


def make_pin(block, bterm, layer, edge, along, die):
    width = layer.getWidth()
    depth = max(2 * width, math.ceil(layer.getArea() * block.getDbUnitsPerMicron() ** 2 / width / 10) * 10)
    half = width // 2
    if edge == "west":
        box = (die.xMin(), along - half, die.xMin() + depth, along + half)
    elif edge == "east":
        box = (die.xMax() - depth, along - half, die.xMax(), along + half)
    elif edge == "north":
        box = (along - half, die.yMax() - depth, along + half, die.yMax())
    else:
        box = (along - half, die.yMin(), along + half, die.yMin() + depth)
    for old in list(bterm.getBPins()):
        odb.dbBPin_destroy(old)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, *box)
    pin.setPlacementStatus("FIRM")


def place(block, design):
    tech = block.getDataBase().getTech()
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    width, height = die.dx(), die.dy()
    strip = float(os.environ["PORT_STRIP"])
    core_chains = int(os.environ["SCAN_CHAINS_CORE"])
    x_pitch = round(0.48 * dbu)
    y_pitch = round(0.42 * dbu)
    placed = {}

    names = [bterm.getName() for bterm in block.getBTerms()]

    # West: the request ports share the top PORT_PIN_SPAN of the edge, port 0 at the top, on the west
    # layers in turn. Two layers halve the span, so the arbiter's gather of the four ports is short.
    west_layers = [tech.findLayer(n) for n in os.environ["PIN_WEST_LAYERS"].split()]
    span = float(os.environ["PORT_PIN_SPAN"]) * height
    for port in range(4):
        prefix = f"rn{port}_"
        group = sorted((n for n in names if n.startswith(prefix)),
                       key=lambda n: (channel_of(n, prefix, REQUEST_CHANNELS), bit_order(n)))
        top = height - port * span / 4 - 0.01 * height
        bottom = height - (port + 1) * span / 4 + 0.01 * height
        for i, (name, y) in enumerate(spread(list(reversed(group)), bottom, top, y_pitch, len(west_layers)).items()):
            placed[name] = (west_layers[i % len(west_layers)], "west", y)

    # North: snoop bus over the middle of the edge, Metal2 and Metal4 in turn
    north_layers = [tech.findLayer(n) for n in os.environ["PIN_NORTH_LAYERS"].split()]
    group = sorted((n for n in names if n.startswith("snp_")),
                   key=lambda n: (channel_of(n, "snp_", SNOOP_CHANNELS), bit_order(n)))
    for i, (name, x) in enumerate(spread(group, strip * width, (1 - strip) * width, x_pitch).items()):
        placed[name] = (north_layers[i % len(north_layers)], "north", x)

    # East: AXI addresses and write response above the macro column, data beside it
    east_layer = tech.findLayer(os.environ["PIN_EAST_LAYER"])
    column_top = float(os.environ["MACRO_COLUMN_TOP"])
    axi = [n for n in names if n.startswith("axi_")]
    control = sorted((n for n in axi if channel_of(n, "axi_", AXI_CHANNELS) <= 2),
                     key=lambda n: (channel_of(n, "axi_", AXI_CHANNELS), bit_order(n)))
    data = sorted((n for n in axi if channel_of(n, "axi_", AXI_CHANNELS) > 2),
                  key=lambda n: (channel_of(n, "axi_", AXI_CHANNELS), bit_order(n)))
    # With the column against the east edge, the macros block the edge below the column top, so the
    # data pins go directly above it and the addresses and write response above them.
    side = os.environ["MACRO_COLUMN_SIDE"]
    if side == "east":
        middle = (column_top + 0.04 + len(data) / len(axi) * (0.93 - column_top)) * height
        data_span = ((column_top + 0.04) * height, middle)
        control_span = (middle + 0.01 * height, 0.97 * height)
    else:
        data_span = (0.03 * height, column_top * height)
        control_span = ((column_top + 0.04) * height, 0.95 * height)
    for name, y in spread(list(reversed(control)), *control_span, y_pitch).items():
        placed[name] = (east_layer, "east", y)
    for name, y in spread(list(reversed(data)), *data_span, y_pitch).items():
        placed[name] = (east_layer, "east", y)

    # South: clk_core at the port strip with the core domain's test and error pins to its west,
    # clk_mem under the AXI strip with the memory side's reset and scan chains
    south_layers = [tech.findLayer(n) for n in os.environ["PIN_SOUTH_LAYERS"].split()]
    memory_side = {"rst_mem_n"}
    for index in range(core_chains, core_chains + int(os.environ["SCAN_CHAINS_MEM"])):
        memory_side |= {f"scan_in[{index}]", f"scan_out[{index}]"}
    rest = [n for n in names if n not in placed and n not in ("clk_core", "clk_mem")]
    core_side = sorted((n for n in rest if n not in memory_side), key=bit_order)
    south = spread(core_side, 0.03 * width, (strip - 0.03) * width, x_pitch)
    south["clk_core"] = round(strip * width / x_pitch) * x_pitch
    # Against the east edge the column covers the south edge under the AXI strip, so the memory side's
    # pins stand just west of the column
    if side == "east":
        column_left = min(inst.getBBox().xMin() for inst in block.getInsts() if inst.getMaster().isBlock())
        memory_span = (column_left - 0.08 * width, column_left - 0.02 * width)
        clock_mem = column_left - 0.10 * width
    else:
        memory_span = ((1 - strip + 0.08) * width, 0.97 * width)
        clock_mem = (1 - strip + 0.04) * width
    south.update(spread(sorted(memory_side, key=bit_order), *memory_span, x_pitch))
    south["clk_mem"] = round(clock_mem / x_pitch) * x_pitch
    for i, (name, x) in enumerate(south.items()):
        placed[name] = (south_layers[i % len(south_layers)], "south", x)

    unplaced = sorted(set(names) - set(placed))
    if unplaced:
        fail(f"ports without a side: {' '.join(unplaced[:10])}")
    for bterm in block.getBTerms():
        pin_layer, edge, along = placed[bterm.getName()]
        make_pin(block, bterm, pin_layer, edge, int(along), die)
    print(f"pins placed: {len(placed)}")
