#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance that make the placement and global-route estimates match extraction.

Run as: openroad -python -exit scripts/correlate_rc.py ROUTED.odb EXTRACTED.spef
The SPEF must be the nominal extraction of the same routed database.
"""

import re
import sys

import numpy
import odb

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
MIN_LENGTH_UM = 200.0


def layer_lengths(net, dbu):
    """Routed centre-line length per layer, in um, from the wire's paths."""
    lengths = dict.fromkeys(LAYERS, 0.0)
    vias = 0
    wire = net.getWire()
    if wire is None:
        return None, 0
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    previous = None
    points = {}
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            layer = decoder.getLayer().getName()
            previous = None
        elif opcode in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer().getName()
            previous = points.get(decoder.getJunctionValue())
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if previous is not None and layer in lengths:
                lengths[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / dbu
            previous = (x, y)
            points[decoder.getJunctionId()] = previous
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            vias += 1
            layer = decoder.getLayer().getName()
            points[decoder.getJunctionId()] = previous
    return lengths, vias


def read_spef(path):
    """Total capacitance (pF) and summed resistance (ohm) of each net, by name."""
    names = {}
    totals = {}
    net = None
    in_name_map = False
    in_resistance = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_name_map = True
                continue
            if in_name_map:
                match = re.match(r"^(\*\d+) (\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2).replace("\\", "")
                    continue
                if line.strip():
                    in_name_map = False
            if line.startswith("*D_NET"):
                _, key, capacitance = line.split()[:3]
                net = names.get(key, key)
                totals[net] = [float(capacitance), 0.0]
                in_resistance = False
            elif line.startswith("*RES"):
                in_resistance = True
            elif line.startswith("*END"):
                net = None
                in_resistance = False
            elif in_resistance and net is not None:
                fields = line.split()
                if len(fields) == 4:
                    totals[net][1] += float(fields[3])
    return totals


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    extracted = read_spef(sys.argv[2])
    rows, capacitances, resistances = [], [], []
    for net in block.getNets():
        if net.getSigType() != "SIGNAL":
            continue
        name = net.getName().replace("\\", "")
        if name not in extracted:
            continue
        lengths, vias = layer_lengths(net, dbu)
        if lengths is None or sum(lengths.values()) < MIN_LENGTH_UM:
            continue
        rows.append([lengths[layer] for layer in LAYERS] + [vias])
        capacitances.append(extracted[name][0])
        resistances.append(extracted[name][1])
    if len(rows) < 100:
        sys.exit(f"correlate_rc: only {len(rows)} nets of {MIN_LENGTH_UM} um or more matched the SPEF")
    matrix = numpy.array(rows)
    capacitance, *_ = numpy.linalg.lstsq(matrix[:, :-1], numpy.array(capacitances), rcond=None)
    resistance, *_ = numpy.linalg.lstsq(matrix, numpy.array(resistances), rcond=None)
    print(f"# fitted on {len(rows)} routed nets of {MIN_LENGTH_UM:.0f} um or more")
    for index, layer in enumerate(LAYERS):
        print(f"set_layer_rc -layer {layer} -resistance {resistance[index] :.5E} -capacitance {capacitance[index]:.5E}")
    print(f"# resistance per via {resistance[-1]:.2f} ohm")
    total = matrix[:, :-1].sum(axis=0)
    print("# length per layer, mm: " + ", ".join(f"{layer} {length / 1000:.0f}" for layer, length in zip(LAYERS, total)))


if __name__ == "__main__":
    main()
