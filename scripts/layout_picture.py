# Layout picture for the README: macros in grey, standard cells coloured by unit, the upper supply straps drawn
# lightly over them (openroad -python)
import sys
import struct
import zlib

from openroad import Design, Tech

PALETTE = [(230, 25, 75), (60, 180, 75), (255, 200, 25), (0, 130, 200), (245, 130, 48), (145, 30, 180),
           (70, 200, 200), (240, 50, 230), (150, 190, 40), (250, 150, 180), (0, 128, 128), (170, 140, 230),
           (170, 110, 40), (128, 0, 0), (100, 200, 150), (128, 128, 0), (0, 0, 128), (90, 90, 90)]


def unit_of(inst):
    master = inst.getMaster().getName()
    if master.startswith(("sg13g2_buf", "sg13g2_dlygate", "sg13g2_antenna", "sg13g2_tie")):
        return "buffers, ties and diodes"
    unit = inst.getName().split(".")[0]
    if unit.startswith("u_symbol_port"):
        return "u_symbol_port"
    if unit.endswith("_reset"):
        return "reset synchronizers"
    return unit if unit.startswith("u_") else "top level"


def main():
    database, picture = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    die = block.getDieArea()
    scale = width / die.xMax()
    height = int(die.yMax() * scale)
    pixels = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]
    colours = {}

    def fill(box, colour):
        x0 = max(0, int(box.xMin() * scale))
        x1 = min(width - 1, int(box.xMax() * scale))
        y0 = max(0, int(box.yMin() * scale))
        y1 = min(height - 1, int(box.yMax() * scale))
        for y in range(y0, y1 + 1):
            row = pixels[height - 1 - y]
            row[3 * x0:3 * x1 + 3] = bytes(colour) * (x1 - x0 + 1)

    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            fill(inst.getBBox(), (160, 160, 160))
        elif master.getType() not in ("CORE_WELLTAP", "CORE_SPACER"):
            unit = unit_of(inst)
            if unit not in colours:
                colours[unit] = (215, 215, 215) if unit.startswith("buffers") else PALETTE[len(colours) % len(PALETTE)]
            fill(inst.getBBox(), colours[unit])

    def shade(box, colour, weight):
        x0 = max(0, int(box.xMin() * scale))
        x1 = min(width - 1, int(box.xMax() * scale))
        y0 = max(0, int(box.yMin() * scale))
        y1 = min(height - 1, int(box.yMax() * scale))
        for y in range(y0, y1 + 1):
            row = pixels[height - 1 - y]
            for x in range(x0, x1 + 1):
                for channel in range(3):
                    row[3 * x + channel] = round((1 - weight) * row[3 * x + channel] + weight * colour[channel])

    # TopMetal1 supply straps only; the Metal5 and Metal1 grids would cover the macros and cells
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia() or wire.getTechLayer().getName() != "TopMetal1":
                    continue
                shade(wire, (40, 60, 120), 0.2)

    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(picture, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    for unit, colour in sorted(colours.items()):
        print(f"{unit}: rgb{colour}")


main()
