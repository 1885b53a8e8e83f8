#!/usr/bin/env python3
"""Show that acq_tile's views in two hand-off folders are the same.

Usage: $PYTHON_EXE compare_views.py REFERENCE_DIR CANDIDATE_DIR
"""
import collections
import concurrent.futures
import hashlib
import multiprocessing
import os
import sys
from pathlib import Path

import klayout.db as db

TILE = "acq_tile"
CORNERS = ["slow", "typ", "fast"]
HASHED = ([f"{TILE}.lef"] + [f"{TILE}_{corner}.lib" for corner in CORNERS]
          + [f"{TILE}_shift_{corner}.lib" for corner in CORNERS] + [f"{TILE}.v"]
          + [f"{TILE}_{corner}.spef" for corner in CORNERS])
LAYOUT = f"{TILE}.gds"
WORKERS = min(8, os.cpu_count() or 1)

layouts = []


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_layouts(paths):
    for path in paths:
        layout = db.Layout()
        layout.read(str(path))
        layouts.append(layout)


# ONE LAYER OF BOTH LAYOUTS
# Region drops texts, so the labels are compared apart as flat (string, x, y) lists.
def layer_differences(layer, datatype):
    store = db.DeepShapeStore()
    regions, labels = [], []
    for layout in layouts:
        index = layout.find_layer(db.LayerInfo(layer, datatype))
        if index is None:
            regions.append(db.Region())
            labels.append(collections.Counter())
            continue
        shapes = layout.top_cell().begin_shapes_rec(index)
        regions.append(db.Region(shapes, store))
        labels.append(collections.Counter((text.string, text.x, text.y) for text in db.Texts(shapes).each()))
    difference = regions[0] ^ regions[1]
    polygons = 0 if difference.is_empty() else difference.count()
    texts = sum(((labels[0] - labels[1]) + (labels[1] - labels[0])).values())
    return polygons, texts


def compare_layout(reference, candidate):
    read_layouts([reference, candidate])
    problems = []
    tops = [sorted(cell.name for cell in layout.top_cells()) for layout in layouts]
    if len(tops[0]) != 1 or tops[0] != tops[1]:
        problems.append(f"top cells {tops[0]} against {tops[1]}")
    if layouts[0].dbu != layouts[1].dbu:
        problems.append(f"database unit {layouts[0].dbu} against {layouts[1].dbu}")
    if problems:
        return problems, "before the XOR"
    names = [{cell.name for cell in layout.each_cell()} for layout in layouts]
    for side, extra in (("reference", names[0] - names[1]), ("candidate", names[1] - names[0])):
        if extra:
            problems.append(f"{len(extra)} cells only in the {side}: {' '.join(sorted(extra)[:5])}")

    # XOR PER LAYER
    # The workers are forked after the read, so each inherits both layouts.
    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    fork = multiprocessing.get_context("fork")
    with concurrent.futures.ProcessPoolExecutor(WORKERS, mp_context=fork) as pool:
        results = pool.map(layer_differences, *zip(*keys))
        for (layer, datatype), (polygons, texts) in zip(keys, results):
            if polygons or texts:
                problems.append(f"{layer}/{datatype}: XOR {polygons} polygons, {texts} texts differ")
    return problems, f"by XOR of {len(keys)} layers, {len(names[0])} cells"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    reference, candidate = (Path(folder) / TILE for folder in sys.argv[1:])
    equal = True

    for name in HASHED + [LAYOUT]:
        paths = [reference / name, candidate / name]
        absent = [str(path) if not path.is_file() else f"{path} (empty)" for path in paths
                  if not path.is_file() or path.stat().st_size == 0]
        if absent:
            print(f"{name:26} missing   {' '.join(absent)}")
            equal = False
            continue
        if name == LAYOUT:
            problems, note = compare_layout(*paths)
        else:
            digests = [sha256(path) for path in paths]
            problems = [] if digests[0] == digests[1] else [f"sha256 {digests[0][:16]} against {digests[1][:16]}"]
            note = "by sha256"
        print(f"{name:26} {'differs' if problems else 'equal':9} {note}")
        for problem in problems:
            print(f"    {problem}")
        equal = equal and not problems

    print("VIEWS EQUAL" if equal else "VIEWS DIFFER")
    return 0 if equal else 1


if __name__ == "__main__":
    sys.exit(main())
