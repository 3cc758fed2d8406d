"""Routed wires of a net as segments and vias, read from its dbWire, for the project's layout scripts."""

from collections import defaultdict

import odb


class Wire:
    def __init__(self):
        self.segments = []
        self.vias = []
        self.patches = 0
        self.problem = None

    def routed(self):
        return bool(self.segments or self.vias)

    def length(self):
        return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for _, a, b in self.segments)

    def length_by_layer(self):
        lengths = defaultdict(int)
        for layer, a, b in self.segments:
            lengths[layer] += abs(a[0] - b[0]) + abs(a[1] - b[1])
        return lengths


def read_wire(net):
    """Segments as (layer, (x, y), (x, y)) and vias as two (x, y, layer) nodes, from the dbWire's opcodes."""
    wire = Wire()
    db_wire = net.getWire()
    if db_wire is None:
        return wire
    opcodes = odb.dbWireDecoder
    decoder = odb.dbWireDecoder()
    decoder.begin(db_wire)
    layer = None
    previous = None
    points = {}
    while True:
        opcode = decoder.next()
        if opcode == opcodes.END_DECODE:
            break
        if opcode == opcodes.PATH:
            layer = decoder.getLayer().getName()
            previous = None
        elif opcode in (opcodes.JUNCTION, opcodes.SHORT):
            junction = decoder.getJunctionValue()
            if junction not in points:
                wire.problem = f"junction to unknown point {junction}"
                break
            layer = decoder.getLayer().getName()
            previous = (*points[junction], layer)
        elif opcode in (opcodes.POINT, opcodes.POINT_EXT):
            x, y = decoder.getPoint() if opcode == opcodes.POINT else decoder.getPoint_ext()[:2]
            if layer is None:
                wire.problem = "point before any path"
                break
            if previous is not None and (previous[0], previous[1]) != (x, y):
                if previous[0] != x and previous[1] != y:
                    wire.problem = f"diagonal segment to ({x}, {y})"
                    break
                wire.segments.append((layer, (previous[0], previous[1]), (x, y)))
            previous = (x, y, layer)
            points[decoder.getJunctionId()] = (x, y)
        elif opcode in (opcodes.VIA, opcodes.TECH_VIA):
            if previous is None:
                wire.problem = "via without a point"
                break
            layer = decoder.getLayer().getName()
            node = (previous[0], previous[1], layer)
            wire.vias.append((previous, node))
            previous = node
            points[decoder.getJunctionId()] = (node[0], node[1])
        elif opcode == opcodes.RECT:
            wire.patches += 1
        elif opcode in (opcodes.ITERM, opcodes.BTERM, opcodes.RULE):
            continue
        elif opcode == opcodes.VWIRE:
            wire.problem = "virtual wire"
            break
        else:
            wire.problem = f"unknown wire opcode {opcode}"
            break
    return wire
