# ==============================================================================
# check_gds.py  Stream view against the abstract
# ==============================================================================

import re
import sys

import klayout.db as db

gds_path, lef_path, design = sys.argv[1:4]

with open(lef_path) as stream:
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", stream.read(), re.M)
width, height = float(size.group(1)), float(size.group(2))

layout = db.Layout()
layout.read(gds_path)
faults = []
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    faults.append(f"top cells {tops}, {design} expected")
top = layout.cell(design)

box = top.dbbox()
if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.right - width) > 1e-3 or abs(box.top - height) > 1e-3:
    faults.append(f"extent {box}, the abstract's outline is 0,0 to {width},{height}")

# The kit has no layout of the SRAMs, so the stream holds an empty cell of
# each macro's name, placed where the macro stands
macros = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("fakeram"):
        macros.setdefault(name, []).append(instance)
for name, instances in sorted(macros.items()):
    cell = layout.cell(name)
    shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
    print(f"check_gds: {len(instances)} x {name}, {shapes} shapes and {cell.child_cells()} subcells")
count = sum(len(instances) for instances in macros.values())
if count != 10:
    faults.append(f"{count} SRAM instances, 10 expected at LANES = 2")

print(f"check_gds: top {design}, {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells")
for fault in faults:
    print(f"check_gds: {fault}")
print("check_gds: " + ("FAIL" if faults else "PASS"))
sys.exit(1 if faults else 0)
