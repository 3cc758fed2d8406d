"""Read-back of the hand-off GDS in KLayout: one top cell of the block, within its outline, with all 14 SRAMs and
nothing on TopMetal2.

Run as: klayout -zz -rd gds=FILE -rd width=UM -rd height=UM -r scripts/handoff_gds.py
"""

import sys

import pya

TOP = "bangor_fb"
TOP_METAL2 = (134, 0)
SRAMS = {"RM_IHPSG13_1P_2048x64_c2_bm_bist": 12, "RM_IHPSG13_1P_1024x16_c2_bm_bist": 1,
         "RM_IHPSG13_1P_512x16_c2_bm_bist": 1}

faults = []
layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
print(f"readback: GDS top cells {', '.join(tops)}, {layout.cells()} cells, database unit {layout.dbu} um")
if tops != [TOP]:
    faults.append(f"top cells {tops}, expected {TOP} alone")
top = layout.cell(TOP)
if top is not None:
    box = top.dbbox()
    print(f"readback: GDS extent {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
    if box.left < -0.0005 or box.bottom < -0.0005 or box.right > float(width) + 0.0005 or box.top > float(height) + 0.0005:
        faults.append(f"extent {box} reaches outside the {width} x {height} um outline")
    counts = {name: 0 for name in SRAMS}
    for instance in top.each_inst():
        name = instance.cell.name
        if name in counts:
            counts[name] += instance.size()
    for name, count in SRAMS.items():
        if counts[name] != count:
            faults.append(f"{counts[name]} instances of {name}, planned {count}")
    layer = layout.find_layer(*TOP_METAL2)
    shapes = 0 if layer is None else sum(1 for _ in top.begin_shapes_rec(layer))
    if shapes:
        faults.append(f"{shapes} shapes on TopMetal2, which belongs to the chip grid")
    print(f"readback: GDS SRAM instances {sum(counts.values())}, {shapes} shapes on TopMetal2")

for message in faults:
    print(f"readback: FAIL {message}")
if faults:
    sys.exit(1)
print("readback: PASS, GDS")
