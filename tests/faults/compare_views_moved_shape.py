#!/usr/bin/env python3
"""Copy a hand-off's acq_tile views and move one metal shape of the top cell in the copy's GDS.

Usage: $PYTHON_EXE compare_views_moved_shape.py HANDOFF_DIR OUT_DIR [--layer 30/0] [--shift-um 2] [--rewrite-only]
"""
import argparse
import shutil
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("handoff")
parser.add_argument("out")
parser.add_argument("--layer", default="30/0", help="layer/datatype of the shape, Metal3 by default")
parser.add_argument("--shift-um", type=float, default=2.0)
parser.add_argument("--rewrite-only", action="store_true", help="write the GDS again and move nothing")
args = parser.parse_args()

source = Path(args.handoff) / "acq_tile"
target = Path(args.out) / "acq_tile"
shutil.rmtree(target, ignore_errors=True)
shutil.copytree(source, target)

layout = db.Layout()
layout.read(str(source / "acq_tile.gds"))
top = layout.top_cell()

# ONE SHAPE MOVED
# The shape is taken from the top cell's own routing: one in a library cell would move in
# every placement of that cell.
if not args.rewrite_only:
    layer, datatype = (int(number) for number in args.layer.split("/"))
    index = layout.find_layer(db.LayerInfo(layer, datatype))
    shapes = [] if index is None else [shape for shape in top.shapes(index).each() if not shape.is_text()]
    if not shapes:
        raise SystemExit(f"no shape on {args.layer} in the top cell {top.name}")
    shape = shapes[len(shapes) // 2]
    before = shape.dbbox()
    shape.transform(db.DTrans(args.shift_um, 0.0))
    print(f"moved a {args.layer} shape of {top.name} from {before} to {shape.dbbox()} um")

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamp = True
layout.write(str(target / "acq_tile.gds"), options)
print(f"wrote {target / 'acq_tile.gds'}")
