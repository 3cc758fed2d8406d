#!/usr/bin/env python3
"""Hold the placed Bangor-FB and the flow's settings to the floorplan and scan targets.

Run as: openroad -python -exit scripts/check_floorplan.py DESIGN.odb   (or DESIGN.def)
"""

import os
import re
import sys
from pathlib import Path

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scan_chains import CHAINS, trace_chain

UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
FROZEN_OUTLINE_UM = (3596.64, 2060.10)
MANUFACTURING_GRID_UM = 0.005
TRACK_PITCH_UM = 0.42
TOP_LAYER = "TopMetal1"
SUPPLY_PADS_PER_EDGE = 5
MACRO_ROWS = {
    "top": [(0, 0), (0, 1), (0, 2), (0, 3)],
    "middle": [(1, 0), (1, 1), (1, 2), (1, 3)],
    "bottom": [(0, 4), (1, 4), (0, 5), (1, 5)],
}
ROW_ORIENTATION = {"top": "R0", "middle": "MX", "bottom": "R0"}

failures = []
open_items = []

# A miss listed in signoff/pending under this script's key reads as open, as the sign-off command treats its own rows
PENDING_FILE = Path(__file__).resolve().parent.parent / "signoff" / "pending"
UTILIZATION_KEY = "floorplan_utilization"


def fail(message):
    failures.append(message)


def pending_reason(key):
    if not PENDING_FILE.is_file():
        return None
    for line in PENDING_FILE.read_text().splitlines():
        fields = line.split(None, 1)
        if fields and fields[0] == key:
            return fields[1] if len(fields) > 1 else ""
    return None


def load(path):
    database = odb.dbDatabase.create()
    if path.suffix == ".def":
        platform = Path(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef")
        sram = Path(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
        odb.read_lef(database, str(platform / "sg13g2_tech.lef"))
        odb.read_lef(database, str(platform / "sg13g2_stdcell.lef"))
        for name in ("2048x64", "1024x16", "512x16"):
            odb.read_lef(database, str(sram / f"RM_IHPSG13_1P_{name}_c2_bm_bist.lef"))
        odb.read_def(database.getTech(), str(path))
    else:
        odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None:
        sys.exit(f"check_floorplan: {path} holds no design")
    return database, chip.getBlock()


def union_area(rectangles, core):
    """Area of the union of rectangles, each clipped to the core, by coordinate compression."""
    cx0, cy0, cx1, cy1 = core
    clipped = []
    for x0, y0, x1, y1 in rectangles:
        x0, y0, x1, y1 = max(x0, cx0), max(y0, cy0), min(x1, cx1), min(y1, cy1)
        if x1 > x0 and y1 > y0:
            clipped.append((x0, y0, x1, y1))
    xs = sorted({cx0, cx1, *[r[0] for r in clipped], *[r[2] for r in clipped]})
    ys = sorted({cy0, cy1, *[r[1] for r in clipped], *[r[3] for r in clipped]})
    area = 0
    for i in range(len(xs) - 1):
        xm = (xs[i] + xs[i + 1]) / 2
        column = [r for r in clipped if r[0] < xm < r[2]]
        if not column:
            continue
        for j in range(len(ys) - 1):
            ym = (ys[j] + ys[j + 1]) / 2
            if any(r[1] < ym < r[3] for r in column):
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return area


def box_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def check_macros(block, dbu):
    core = block.getCoreArea()
    grid = round(MANUFACTURING_GRID_UM * dbu)
    rows = list(block.getRows())
    site = rows[0].getSite()
    origin_x, origin_y = rows[0].getOrigin()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(macros) != 14:
        fail(f"expected 14 macros, found {len(macros)}")
    keepouts = []
    placed = []
    for inst in macros:
        name = inst.getName()
        x0, y0, x1, y1 = box_of(inst.getBBox())
        if inst.getOrient() not in ("R0", "MX"):
            fail(f"{name}: orientation {inst.getOrient()}, not R0 or MX")
        if x0 % grid or y0 % grid:
            fail(f"{name}: ({x0 / dbu}, {y0 / dbu}) is off the {MANUFACTURING_GRID_UM} um manufacturing grid")
        pin_edge = y1 if inst.getOrient() == "MX" else y0
        if (x0 - origin_x) % site.getWidth():
            fail(f"{name}: ({x0 / dbu}, {y0 / dbu}) is off the site grid")
        if pin_edge % round(TRACK_PITCH_UM * dbu):
            fail(f"{name}: its pin edge at y {pin_edge / dbu} is off the {TRACK_PITCH_UM} um horizontal tracks")
        if x0 < core.xMin() or y0 < core.yMin() or x1 > core.xMax() or y1 > core.yMax():
            fail(f"{name}: outside the core")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"{name}: placement status {inst.getPlacementStatus()}, not fixed")
        for other, box in placed:
            if x0 < box[2] and box[0] < x1 and y0 < box[3] and box[1] < y1:
                fail(f"{name} overlaps {other}")
        placed.append((name, (x0, y0, x1, y1)))
        halo = inst.getHalo()
        if halo is None:
            fail(f"{name}: no halo")
            keepouts.append((x0, y0, x1, y1))
        else:
            keepouts.append((x0 - halo.xMin(), y0 - halo.yMin(), x1 + halo.xMax(), y1 + halo.yMax()))
            if min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) <= 0:
                fail(f"{name}: halo has a side of zero")
    return macros, keepouts


def check_macro_rows(macros, dbu):
    """Rows and orientations as planned: pins of the top and middle rows face channel A, the bottom row's channel B."""
    symbol = {}
    for inst in macros:
        match = re.match(r"^u_symbol_port_b([01])_m([0-5])[./].*u_macro$", inst.getName())
        if match:
            symbol[(int(match[1]), int(match[2]))] = inst
    if len(symbol) != 12:
        fail(f"expected 12 symbol macros by name, found {len(symbol)}")
        return
    row_y = {}
    for row, members in MACRO_ROWS.items():
        ys = {symbol[key].getBBox().yMin() for key in members}
        if len(ys) != 1:
            fail(f"{row} row macros are not aligned")
        row_y[row] = min(ys)
        xs = [symbol[key].getBBox().xMin() for key in members]
        if xs != sorted(xs):
            fail(f"{row} row macros are not in west to east order")
        for key in members:
            if symbol[key].getOrient() != ROW_ORIENTATION[row]:
                fail(f"bank {key[0]} macro {key[1]}: {symbol[key].getOrient()}, planned {ROW_ORIENTATION[row]}")
    if not row_y["bottom"] < row_y["middle"] < row_y["top"]:
        fail("macro rows are not bottom, middle, top from south to north")
    for inst in macros:
        if re.match(r"^u_(pilot|tone)_port[./]", inst.getName()) and inst.getOrient() != "R0":
            fail(f"{inst.getName()}: {inst.getOrient()}, planned R0 with pins south")


def check_utilization(block, dbu, keepouts):
    core = box_of(block.getCoreArea())
    blockages = [box_of(b.getBBox()) for b in block.getBlockages() if not b.isSoft()]
    soft = [b for b in block.getBlockages() if b.isSoft()]
    if not blockages:
        fail("no hard placement blockage over the macro keep-outs")
    if not soft:
        fail("no soft placement blockage at the channel mouths")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    free = core_area - union_area(keepouts + blockages, core)
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.isFiller():
            continue
        cells += master.getWidth() * master.getHeight()
    utilization = 100.0 * cells / free
    print(f"utilization {utilization:.2f}% of the free area: cells {cells / dbu / dbu:.0f} um2, "
          f"free {free / dbu / dbu:.0f} um2, core {core_area / dbu / dbu:.0f} um2")
    die = block.getDieArea()
    print(f"outline {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um")
    if any(abs(size / dbu - frozen) > 0.005 for size, frozen in zip((die.dx(), die.dy()), FROZEN_OUTLINE_UM)):
        fail(f"outline {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um is not the frozen "
             f"{FROZEN_OUTLINE_UM[0]:.2f} x {FROZEN_OUTLINE_UM[1]:.2f} um")
    reason = pending_reason(UTILIZATION_KEY)
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        message = f"utilization {utilization:.2f}% is outside {UTILIZATION} +- {UTILIZATION_TOLERANCE}"
        if reason is None:
            fail(message)
        else:
            open_items.append(f"{message} [pending: {reason}]")
    elif reason is not None:
        fail(f"signoff/pending lists {UTILIZATION_KEY}, but the utilization {utilization:.2f}% is within "
             f"{UTILIZATION} +- {UTILIZATION_TOLERANCE}: remove the row")


def pin_boxes(bterm):
    return [box_of(box) for bpin in bterm.getBPins() for box in bpin.getBoxes()]


def edge_of(box, die):
    x0, y0, x1, y1 = box
    if x0 <= die.xMin():
        return "west"
    if x1 >= die.xMax():
        return "east"
    if y0 <= die.yMin():
        return "south"
    if y1 >= die.yMax():
        return "north"
    return "inside"


def check_pins(block, dbu):
    die = block.getDieArea()
    width = die.dx()
    planned = [
        (r"^cell_in_", "west"),
        (r"^carrier_out_", "east"),
        (r"^ring_", "south"),
        (r"^tap_", "south"),
        (r"^scan_", "south"),
        (r"^core_(clk|rst_n)$", "south"),
    ]
    positions = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = pin_boxes(bterm)
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if not boxes:
            fail(f"port {name} has no pin")
            continue
        side = next((edge for pattern, edge in planned if re.match(pattern, name)), None)
        if side is None:
            fail(f"port {name} belongs to no interface")
            continue
        found = edge_of(boxes[0], die)
        if found != side:
            fail(f"port {name} is on the {found} edge, planned {side}")
        positions[name] = (boxes[0][0] + boxes[0][2]) / 2
        layer = bterm.getBPins()[0].getBoxes()[0].getTechLayer().getName()
        if layer not in ("Metal2", "Metal3", "Metal4", "Metal5"):
            fail(f"port {name} is on {layer}")
    for name, x in positions.items():
        if re.match(r"^ring_", name) and x < 0.75 * width:
            fail(f"ring port {name} is not at the east end of the south edge")
        if re.match(r"^(tap_|core_)", name) and not width / 3 < x < 2 * width / 3:
            fail(f"port {name} is not in the middle of the south edge")
    scan_in = [positions.get(f"scan_in[{index}]") for index in range(CHAINS)]
    if None not in scan_in:
        if scan_in != sorted(scan_in) or scan_in[-1] - scan_in[0] < width / 2:
            fail("scan_in pins are not spread west to east along the south edge")

    for net_name, kind in (("VDD", "POWER"), ("VSS", "GROUND")):
        bterm = block.findBTerm(net_name)
        if bterm is None or bterm.getSigType() != kind:
            fail(f"no {kind} port {net_name}")
            continue
        core = block.getCoreArea()
        edges = {"north": 0, "south": 0}
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                edge = "north" if box.yMin() >= core.yMax() else "south" if box.yMax() <= core.yMin() else "inside"
                if box.getTechLayer().getName() != TOP_LAYER or edge not in edges:
                    fail(f"{net_name} pad at {box_of(box)} is not a {TOP_LAYER} pad beyond the core's north or south edge")
                    continue
                edges[edge] += 1
        for edge, count in edges.items():
            if count != SUPPLY_PADS_PER_EDGE:
                fail(f"{net_name} has {count} pads on the {edge} edge, planned {SUPPLY_PADS_PER_EDGE}")


def check_layers(block, tech, from_def):
    top = tech.findLayer(TOP_LAYER)
    above = [layer.getName() for layer in tech.getLayers() if layer.getRoutingLevel() > top.getRoutingLevel()
             or (layer.getType() == "CUT" and layer.getNumber() > top.getNumber())]
    # A DEF carries no routing layers, so there only the flow scripts' setting is held
    if not from_def:
        maximum = tech.findRoutingLayer(block.getMaxRoutingLayer()) if block.getMaxRoutingLayer() > 0 else None
        minimum = tech.findRoutingLayer(block.getMinRoutingLayer()) if block.getMinRoutingLayer() > 0 else None
        if maximum is None or maximum.getName() != TOP_LAYER:
            fail(f"the design's top routing layer is {maximum.getName() if maximum else 'unset'}, planned {TOP_LAYER}")
        if minimum is None or minimum.getRoutingLevel() < 1:
            fail("the design's bottom routing layer is unset")
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                layers = [box.getTechLayer()] if not box.isVia() else []
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layers = [shape.getTechLayer() for shape in via.getBoxes()] if via else []
                for layer in layers:
                    if layer is not None and layer.getName() in above:
                        fail(f"supply net {net.getName()} has a shape on {layer.getName()}")
                        break
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getName() in above:
                    fail(f"net {net.getName()} is routed on {layer.getName()}")
                    break
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() in above:
                    fail(f"port {bterm.getName()} has a pin on {box.getTechLayer().getName()}")


def check_chains(block):
    cache = {}
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")}
    on_chains = set()
    lengths = []
    for index in range(CHAINS):
        members = trace_chain(block, index, cache, fail)
        if members is None:
            continue
        length = 0
        clock = None
        latch_between = False
        for name, domain, _ in members:
            if domain == "lockup":
                latch_between = True
                continue
            if clock is not None and domain != clock and not latch_between:
                fail(f"chain {index} passes from {clock} to {domain} at {name} without a lockup latch")
            clock = domain
            latch_between = False
            length += 1
            on_chains.add(name)
        lengths.append(length)
    missing = scan_flops - on_chains
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, for example {sorted(missing)[0]}")
    if len(lengths) != CHAINS:
        fail(f"{len(lengths)} chains traced, planned {CHAINS}")
    elif max(lengths) - min(lengths) > 1:
        fail(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one flop")
    if lengths:
        print(f"chains {len(lengths)}, lengths {min(lengths)} to {max(lengths)}, {len(on_chains)} scan flops")


def check_settings(root):
    """The flow's own settings for the same targets."""
    setup = (root / "flow/bangor_fb/setup.tcl").read_text()
    match = re.search(r"^set scan_chains (\d+)", setup, re.M)
    if not match or int(match[1]) != CHAINS:
        fail(f"flow/bangor_fb/setup.tcl sets scan_chains to {match[1] if match else 'nothing'}, planned {CHAINS}")
    layers = re.findall(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", "".join(
        path.read_text() for path in sorted((root / "flow/bangor_fb").glob("*.tcl"))))
    if not layers:
        fail("the flow sets no routing layers")
    for low, high in layers:
        if high != TOP_LAYER:
            fail(f"the flow routes signals up to {high}, planned {TOP_LAYER}")
    floorplan = (root / "flow/bangor_fb/floorplan.tcl").read_text()
    match = re.search(r"^set frozen_die_width ([0-9.]+)", floorplan, re.M)
    if not match or abs(float(match[1]) - FROZEN_OUTLINE_UM[0]) > 1e-6:
        fail(f"flow/bangor_fb/floorplan.tcl fixes the die width at {match[1] if match else 'nothing'}, "
             f"frozen at {FROZEN_OUTLINE_UM[0]}")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: openroad -python -exit scripts/check_floorplan.py DESIGN.odb|DESIGN.def")
    path = Path(sys.argv[1])
    if not path.is_file():
        sys.exit(f"check_floorplan: no file {path}")
    database, block = load(path)
    dbu = block.getDbUnitsPerMicron()
    macros, keepouts = check_macros(block, dbu)
    check_macro_rows(macros, dbu)
    check_utilization(block, dbu, keepouts)
    check_pins(block, dbu)
    check_layers(block, database.getTech(), path.suffix == ".def")
    check_chains(block)
    check_settings(Path(__file__).resolve().parent.parent)
    for message in open_items:
        print(f"OPEN {message}")
    if failures:
        for message in failures:
            print(f"FAIL {message}")
        sys.exit(f"check_floorplan: {len(failures)} of the floorplan and scan targets missed in {path}")
    if open_items:
        print(f"check_floorplan: {path} meets the floorplan and scan targets but {len(open_items)}, listed as pending")
        return
    print(f"check_floorplan: {path} meets the floorplan and scan targets")


main()
