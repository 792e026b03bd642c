# Copies a block's GDS for the top's merge with a prefix on every cell that the block itself defines,
# its vias in particular. The router and pdngen name generated vias by their size (VIA45_1_2_58_58), so a
# block and its top can define different vias under one name; in a merge by cell name the block's
# definition would then replace the top's. Cells of the kit's libraries, the macros named in keep and the
# block's own top cell keep their names.
#
#   klayout -zz -r scripts/gds_prefix.py -rd in_file=BLOCK.gds -rd out_file=OUT.gds -rd top=gcm_lane \
#     -rd prefix=gcm_lane_ -rd library="KIT1.gds KIT2.gds" -rd keep="MACRO1 MACRO2"
import sys

import pya

layout = pya.Layout()
layout.read(in_file)
if not layout.has_cell(top):
    sys.exit(f"gds_prefix: {in_file} has no cell {top}")

kit = set()
for path in library.split():
    cells = pya.Layout()
    cells.read(path)
    kit.update(cell.name for cell in cells.each_cell())
if not kit:
    sys.exit("gds_prefix: no library cells read")

kept = set(keep.split())
missing = [name for name in kept if not layout.has_cell(name)]
if missing:
    sys.exit(f"gds_prefix: {in_file} has no cell {' '.join(missing)}")

renamed = 0
for cell in layout.each_cell():
    if cell.name == top or cell.name in kit or cell.name in kept:
        continue
    if layout.has_cell(prefix + cell.name):
        sys.exit(f"gds_prefix: {prefix + cell.name} exists already")
    cell.name = prefix + cell.name
    renamed += 1

layout.write(out_file)
print(f"gds_prefix: {renamed} of {layout.cells()} cells of {top} renamed with prefix {prefix}")
