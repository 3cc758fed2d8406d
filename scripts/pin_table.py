#!/usr/bin/env python3
"""Pin and supply pad tables of doc/integration.rst, from a routed Bangor-FB database.

Run as: openroad -python -exit scripts/pin_table.py DESIGN.odb --run NAME [--doc doc/integration.rst] [--check]

The tables go between the 'pin table' comment lines of the document. With --check the document is only compared
with the tables, and a difference fails.
"""

import argparse
import re
import sys
import traceback
from collections import defaultdict
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from doc_tables import list_table, replace_section

BEGIN = ".. pin table begin"
END = ".. pin table end"
SUPPLY = ("POWER", "GROUND")


def um(value, dbu):
    return f"{value / dbu:.2f}"


def edge_of(box, die):
    """Edge of the outline that a pin shape touches or lies nearest to."""
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def shapes(bterm):
    return [box for bpin in bterm.getBPins() for box in bpin.getBoxes() if box.getTechLayer() is not None]


def signal_rows(block, faults):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    ports = defaultdict(dict)
    for bterm in block.getBTerms():
        if bterm.getSigType() in SUPPLY:
            continue
        boxes = shapes(bterm)
        if len(boxes) != 1:
            faults.append(f"port {bterm.getName()} has {len(boxes)} pin shapes")
            continue
        box = boxes[0]
        edge = edge_of(box, die)
        along = (box.yMin() + box.yMax()) // 2 if edge in ("west", "east") else (box.xMin() + box.xMax()) // 2
        match = re.fullmatch(r"(.+)\[(\d+)\]", bterm.getName())
        base, bit = (match[1], int(match[2])) if match else (bterm.getName(), None)
        ports[base][bit] = (bterm.getIoType().lower(), edge, box.getTechLayer().getName(), along,
                            box.xMax() - box.xMin(), box.yMax() - box.yMin())
    rows = []
    for base, bits in ports.items():
        kinds = {(direction, edge, layer, width, height) for direction, edge, layer, _, width, height in bits.values()}
        if len(kinds) != 1:
            faults.append(f"the bits of {base} lie on more than one edge or layer, or differ in direction or size")
            continue
        direction, edge, layer, width, height = kinds.pop()
        indices = sorted(bits)
        if indices == [None]:
            name = base
            positions = um(bits[None][3], dbu)
        else:
            if indices != list(range(len(indices))):
                faults.append(f"bus {base} has bits {indices}")
                continue
            name = f"{base}[{indices[-1]}:0]"
            positions = ", ".join(um(bits[index][3], dbu) for index in indices)
        first = min(bit[3] for bit in bits.values())
        rows.append((edge, first, name, direction, layer, f"{um(width, dbu)} x {um(height, dbu)}", positions))
    order = {"west": 0, "south": 1, "east": 2, "north": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1], row[2]))
    return rows


def supply_rows(block, faults):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    pads = defaultdict(list)
    for bterm in block.getBTerms():
        if bterm.getSigType() not in SUPPLY:
            continue
        for box in shapes(bterm):
            pads[(bterm.getName(), edge_of(box, die), box.getTechLayer().getName(), box.yMin(), box.yMax())].append(box)
    rows = []
    for (rail, edge, layer, y0, y1), boxes in sorted(pads.items(), key=lambda item: (item[0][0], item[0][1] != "north")):
        boxes.sort(key=lambda box: box.xMin())
        if edge not in ("north", "south"):
            faults.append(f"{rail} has a pad on the {edge} edge")
        rows.append((rail, edge, layer, str(len(boxes)), f"{um(y0, dbu)} to {um(y1, dbu)}",
                     ", ".join(f"{um(box.xMin(), dbu)} to {um(box.xMax(), dbu)}" for box in boxes)))
    return rows


def main():
    parser = argparse.ArgumentParser(prog="pin_table.py")
    parser.add_argument("odb", type=Path)
    parser.add_argument("--run", required=True, help="run that the database comes from")
    parser.add_argument("--doc", type=Path, default=Path("doc/integration.rst"))
    parser.add_argument("--check", action="store_true", help="compare the document with the tables only")
    arguments = parser.parse_args()
    if not arguments.odb.is_file():
        sys.exit(f"pin_table: FAIL, no file {arguments.odb}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(arguments.odb))
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    faults = []
    signals = signal_rows(block, faults)
    supplies = supply_rows(block, faults)
    if faults:
        for message in faults:
            print(f"FAIL {message}")
        sys.exit(f"pin_table: FAIL, {len(faults)} findings in {arguments.odb}")
    count = sum(1 for bterm in block.getBTerms() if bterm.getSigType() not in SUPPLY)
    lines = [f"{BEGIN}: written by scripts/pin_table.py from the final database of run {arguments.run}", ""]
    lines += list_table(
        f"Signal pins of run {arguments.run}: {count} pins on a {um(die.xMax() - die.xMin(), dbu)} x "
        f"{um(die.yMax() - die.yMin(), dbu)} um outline, centres along the edge in um from the south-west corner, "
        "bit 0 first",
        ("Port", "Direction", "Edge", "Layer", "Pin size (um)", "Position"),
        [(f"``{name}``", direction, edge, layer, size, positions)
         for edge, _, name, direction, layer, size, positions in signals])
    lines += list_table(
        f"Supply pads of run {arguments.run}, in um",
        ("Rail", "Edge", "Layer", "Pads", "y", "x of each pad"),
        [(f"``{rail}``", *rest) for rail, *rest in supplies])
    lines.append(END)

    try:
        text, updated = replace_section(arguments.doc, lines, BEGIN, END)
    except (OSError, ValueError) as error:
        sys.exit(f"pin_table: FAIL, {error}")
    if arguments.check:
        if updated != text:
            sys.exit(f"pin_table: FAIL, the tables in {arguments.doc} differ from {arguments.odb}")
        print(f"pin_table: {arguments.doc} agrees with {arguments.odb}")
        return
    arguments.doc.write_text("\n".join(updated) + "\n")
    print(f"pin_table: {count} signal pins and {sum(int(row[3]) for row in supplies)} supply pads written to {arguments.doc}")


try:
    main()
except SystemExit:
    raise
except BaseException:
    traceback.print_exc()
    print("pin_table: FAIL, the script stopped on an error")
    sys.exit(1)
