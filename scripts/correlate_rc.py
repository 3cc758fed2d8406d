#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance that make the placement and global-route estimates match extraction.

Run as: openroad -python -exit scripts/correlate_rc.py ROUTED.odb EXTRACTED.spef
The SPEF must be the nominal extraction of the same routed database.
"""

import os
import re
import sys

import numpy
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from routed_wire import read_wire

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
MIN_LENGTH_UM = 200.0


def layer_lengths(net, dbu):
    """Routed centre-line length per layer, in um, and the number of vias, or None for a net without wire."""
    wire = read_wire(net)
    if wire.problem:
        sys.exit(f"correlate_rc: the wire of {net.getName()} can't be read: {wire.problem}")
    if not wire.routed():
        return None, 0
    by_layer = wire.length_by_layer()
    return {layer: by_layer.get(layer, 0) / dbu for layer in LAYERS}, len(wire.vias)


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
