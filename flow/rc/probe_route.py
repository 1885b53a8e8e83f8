#!/usr/bin/env python3
import argparse
import re
import sys

from fit_layer_rc import routed_nets


def layer_rules(lef, layer, dbu):
    body = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}", lef, re.M | re.S).group(1)
    width = round(float(re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M).group(1)) * dbu)
    spacing = re.search(r"^\s*SPACING\s+([\d.]+)", body, re.M) or re.search(r"^\s*WIDTH 0\.00\s+([\d.]+)", body, re.M)
    vertical = re.search(r"DIRECTION\s+VERTICAL", body) is not None
    return width, round(float(spacing.group(1)) * dbu), vertical


def tracks(text, layer, axis):
    found = re.search(rf"^TRACKS {axis} (-?\d+) DO (\d+) STEP (\d+) LAYER {layer} ;", text, re.M)
    start, count, step = (int(value) for value in found.groups())
    return [start + k * step for k in range(count)], step


# SHAPES TO KEEP CLEAR OF
def supply_boxes(text, layer):
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    boxes = []
    for width, x1, y1, x2, y2 in re.findall(
            rf"(?:ROUTED|NEW) {layer} (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)",
            section.group(1) if section else ""):
        half = int(width) // 2
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        boxes.append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    return boxes


def macro_boxes(text, lef, dbu):
    sizes = {name: (float(width), float(height)) for name, width, height in
             re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef, re.M | re.S)}
    boxes = []
    for master, x, y, orient in re.findall(r"^\s*- \S+ (\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\w+) ;", text, re.M):
        if master in sizes and sizes[master][0] > 20:
            width, height = (round(size * dbu) for size in sizes[master])
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((int(x), int(y), int(x) + width, int(y) + height))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--like", required=True, help="routed layer of the same direction whose track use the wires copy")
    parser.add_argument("--length", type=float, default=100.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_path).read()
    lef = "\n".join(open(path).read() for path in args.lef)
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    width, spacing, vertical = layer_rules(lef, args.layer, dbu)
    across = "X" if vertical else "Y"
    die = [int(value) for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]

    # TRACK USE OF THE ROUTED LAYER
    # The wires take every n-th track, so that they see about as many neighbours as the routed
    # layer of the same direction does.
    _, like_step = tracks(text, args.like, across)
    like_length = sum(net["length"].get(args.like, 0.0) for net in routed_nets(args.def_path, args.lef).values())
    area = (die[2] - die[0]) * (die[3] - die[1]) / dbu ** 2
    occupancy = like_length * like_step / dbu / area
    stride = max(1, round(1 / occupancy))

    # FREE TRACKS
    blocked = [(x1 - spacing, y1 - spacing, x2 + spacing, y2 + spacing)
               for x1, y1, x2, y2 in supply_boxes(text, args.layer) + macro_boxes(text, lef, dbu)]
    positions, _ = tracks(text, args.layer, across)
    low, high = (die[0], die[2]) if vertical else (die[1], die[3])
    start, stop = (die[1], die[3]) if vertical else (die[0], die[2])
    margin = 10 * dbu
    step = round(args.length * dbu)
    half = width // 2
    wires = []
    for position in positions[::stride]:
        if position - half < low + margin or position + half > high - margin:
            continue
        begin = start + margin
        while begin + step <= stop - margin:
            box = (position - half, begin, position + half, begin + step) if vertical else \
                  (begin, position - half, begin + step, position + half)
            if all(box[2] <= other[0] or box[0] >= other[2] or box[3] <= other[1] or box[1] >= other[3]
                   for other in blocked):
                wires.append((position, begin, begin + step))
            begin += step + 2 * dbu
    if len(wires) < 10:
        sys.exit(f"probe_route: only {len(wires)} free places on {args.layer}")

    # PROBE NETS
    if vertical:
        routes = [f"( {x} {y1} ) ( * {y2} )" for x, y1, y2 in wires]
    else:
        routes = [f"( {x1} {y} ) ( {x2} * )" for y, x1, x2 in wires]
    lines = [f"    - rc_probe_{args.layer}_{k} + ROUTED {args.layer} {route} + USE SIGNAL ;"
             for k, route in enumerate(routes)]
    count = int(re.search(r"^NETS (\d+) ;", text, re.M).group(1))
    text = re.sub(r"^NETS \d+ ;", f"NETS {count + len(lines)} ;", text, count=1, flags=re.M)
    text = text.replace("\nEND NETS", "\n" + "\n".join(lines) + "\nEND NETS", 1)
    open(args.out, "w").write(text)
    print(f"probe_route: {len(wires)} wires of {args.length:g} um on {args.layer}, every {stride} tracks "
          f"({args.like} uses {occupancy:.2f} of its tracks)")


if __name__ == "__main__":
    main()
