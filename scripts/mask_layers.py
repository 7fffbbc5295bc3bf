import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Drawn layers that differ between two GDS files of one top cell")
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--layers", required=True, help="the platform's KLayout layer properties (.lyp), for the names")
parser.add_argument("--top", default="cozad_ntt")
args = parser.parse_args()

names = {}
with open(args.layers) as source:
    for found in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", source.read()):
        names[(int(found.group(1)), int(found.group(2)))] = found.group(3)

layouts = []
for path in (args.before, args.after):
    if not os.path.exists(path):
        sys.exit(f"FAIL: no layout {path}")
    layout = db.Layout()
    layout.read(path)
    if layout.cell(args.top) is None:
        sys.exit(f"FAIL: {path} has no cell {args.top}")
    layouts.append(layout)

# shapes compared flat, layer by layer, in the database unit of the first layout
keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
changed = 0
print(f"{'layer':>8}  {'name':<20} {'before (um2)':>14} {'after (um2)':>14} {'differs (um2)':>14}")
for key in keys:
    regions = []
    for layout in layouts:
        index = layout.find_layer(db.LayerInfo(*key))
        region = db.Region()
        if index is not None:
            region = db.Region(layout.cell(args.top).begin_shapes_rec(index))
            region = region.transformed(db.ICplxTrans(layout.dbu / layouts[0].dbu))
        regions.append(region.merged())
    difference = regions[0] ^ regions[1]
    dbu2 = layouts[0].dbu ** 2
    if difference.is_empty():
        continue
    changed += 1
    print(f"{key[0]:>4}/{key[1]:<3}  {names.get(key, '?'):<20} {regions[0].area() * dbu2:>14.4f} "
          f"{regions[1].area() * dbu2:>14.4f} {difference.area() * dbu2:>14.4f}")
print(f"{changed} of {len(keys)} layers differ")
