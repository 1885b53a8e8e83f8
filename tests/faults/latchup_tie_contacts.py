#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

CONT = (6, 0)
RAIL_PITCH = 3.78
TILE_CELL = "acq_tile"

# Cells with contacted diffusion drawn against a rail tie, from the library's layout: the
# PMOS side against the VDD tie, the NMOS side against the VSS tie.
BOTH = r"sg13g2_(s?dfrbpq?_\d|dlhq_\d|dlhr_\d|dllrq_\d|slgcp_\d|sighold|tiehi|tielo)"
BUTTED = {
    "LU.c": re.compile(BOTH + r"|sg13g2_(dllr|lgcp|ebufn)_\d"),
    "LU.c1": re.compile(BOTH + r"|sg13g2_sdfbbp_\d"),
}
# The contacts of a tie are removed this far beyond the outer butted cells, more than the
# 6.09 um that the rules grow a contact through Activ, so that both grown zones stay clear
# of any tie contact and the tie between them is seen.
MARGIN = 8.0
GAP = (15.0, 40.0)
CLEARANCE = 20.0


def rails(layout, top, rule, sram_boxes, column):
    """Cells on each rail of the rule's kind in the top's own rows, by the rail's height."""
    found = {}
    for inst in top.each_inst():
        name = inst.cell.name
        if not name.startswith("sg13g2_"):
            continue
        box = inst.dbbox()
        if box.left < column[0] or box.right > column[1]:
            continue
        if any(box.overlaps(sram) for sram in sram_boxes):
            continue
        # The rail tie of a cell lies at its local y = 0 (VSS) or 3.78 um (VDD).
        local = 0.0 if rule == "LU.c1" else RAIL_PITCH
        y = round(inst.dcplx_trans.trans(db.DPoint(0.0, local)).y, 3)
        found.setdefault(y, []).append((box.left, box.right, name, inst))
    return found


def choose(found, rule, target):
    butted = BUTTED[rule]
    choices = []
    for y, cells in found.items():
        cells.sort(key=lambda cell: cell[0])
        ties = [cell for cell in cells if butted.fullmatch(cell[2])]
        for k in range(len(ties) - 1):
            first, second = ties[k], ties[k + 1]
            gap = second[0] - first[1]
            if not GAP[0] <= gap <= GAP[1]:
                continue
            if k > 0 and first[0] - ties[k - 1][1] < CLEARANCE:
                continue
            if k + 2 < len(ties) and ties[k + 2][0] - second[1] < CLEARANCE:
                continue
            span = (first[0] - MARGIN, second[1] + MARGIN)
            covered = [cell for cell in cells if cell[1] > span[0] and cell[0] < span[1]]
            if covered[0][0] > span[0] or covered[-1][1] < span[1]:
                continue
            middle = db.DPoint((first[1] + second[0]) / 2, y)
            choices.append((middle.distance(target), y, first, second, span, covered))
    if not choices:
        raise SystemExit(f"no pair of butted cells for {rule} in the top's rows")
    return min(choices, key=lambda choice: choice[0])


def plant(args):
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    die = top.dbbox()
    tiles = [inst.dbbox() for inst in top.each_inst() if inst.cell.name == TILE_CELL]
    srams = [inst.dbbox() for inst in top.each_inst() if inst.cell.name.startswith("RM_IHPSG13")]
    column = (max(t.right for t in tiles if t.center().x < die.center().x),
              min(t.left for t in tiles if t.center().x > die.center().x))
    found = rails(layout, top, args.rule, srams, column)
    _, y, first, second, span, covered = choose(found, args.rule, db.DPoint(*args.near))

    # Flatten the cells on the stretch and drop the tie contacts
    for cell in covered:
        cell[3].flatten()
    cont = layout.layer(*CONT)
    band = db.DBox(span[0], y - 0.15, span[1], y + 0.15)
    removed = 0
    for shape in list(top.shapes(cont).each_overlapping(band)):
        if band.contains(shape.dbbox().center()):
            top.shapes(cont).erase(shape)
            removed += 1
    layout.write(args.out)

    place = db.DBox(first[0], y - 1.0, second[1], y + 1.0)
    with open(args.place, "w") as handle:
        handle.write(f"{args.rule} {place.left:.2f} {place.bottom:.2f} {place.right:.2f} {place.top:.2f}\n")
    print(f"{args.rule}: tie at y {y:.2f} um, {first[2]} at x {first[0]:.2f} and {second[2]} at x {second[0]:.2f}, "
          f"{len(covered)} cells flattened, {removed} contacts removed from x {span[0]:.2f} to {span[1]:.2f}")
    return 0


def judge(args):
    """Every marker of the check must be of the planted rule and lie in the planted place."""
    rule, *box = open(args.place).read().split()
    place = db.DBox(*map(float, box))
    text = open(args.log).read()
    markers = re.findall(r"^  (\S+) at (\S+) (\S+) (\S+) (\S+)$", text, re.M)
    ours = [m for m in markers if m[0] == rule and db.DBox(*map(float, m[1:])).inside(place)]
    others = [m for m in markers if m not in ours]
    failed = re.findall(r"^window .* FAILED: .*$", text, re.M)
    for line in failed:
        print(f"unseen because of a failed {line}")
    for marker in others:
        print(f"unseen because of a {marker[0]} marker away from the planted place, at {' '.join(marker[1:])}")
    if not ours:
        print(f"unseen: no {rule} marker in {place.left:.2f} {place.bottom:.2f} {place.right:.2f} {place.top:.2f}")
    if ours and not others and not failed and re.search(r"^FAIL latch-up", text, re.M):
        print(f"seen {rule} at the planted place: {len(ours)} markers, none elsewhere")
        return 0
    return 1


def main():
    parser = argparse.ArgumentParser(description="Tie contacts removed between two butted cells of the top")
    sub = parser.add_subparsers(dest="command", required=True)
    make = sub.add_parser("plant")
    make.add_argument("rule", choices=sorted(BUTTED))
    make.add_argument("gds")
    make.add_argument("out")
    make.add_argument("place")
    make.add_argument("--near", type=float, nargs=2, default=[1730.64, 500.0])
    check = sub.add_parser("judge")
    check.add_argument("place")
    check.add_argument("log")
    args = parser.parse_args()
    return plant(args) if args.command == "plant" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
