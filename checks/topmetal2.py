"""TopMetal2 is left to the chip: the block's GDS holds no shape on it.

Where a TopMetal2 shape does appear, pairs of lines over 5 um wide that run side
by side for over 50 um must keep 5 um apart (the kit's TM2.bR), so this check
reports every shape and fails on any.
"""

import os
import sys

import klayout.db as db

TOPMETAL2 = (134, None)

gds = sys.argv[1] if len(sys.argv) > 1 else "build/layout/final.gds"
if not os.path.exists(gds):
    print(f"FAIL  no layout at {gds}")
    sys.exit(1)

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()

count = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer != TOPMETAL2[0]:
        continue
    region = db.Region(top.begin_shapes_rec(index))
    shapes = region.count()
    count += shapes
    if shapes:
        print(f"TopMetal2 {info.layer}/{info.datatype}: {shapes} shapes, first at {region.bbox()}")

if count:
    print(f"FAIL  {count} TopMetal2 shapes in {gds}; the chip owns TopMetal2")
    sys.exit(1)
print(f"pass  no TopMetal2 shape in {gds}, so TM2.bR has nothing to hold")
