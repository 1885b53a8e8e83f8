#!/usr/bin/env python3
"""Count what a metal-only change altered: the nets whose routes differ from the release's,
their wire by layer, and the cells whose connections moved.

Usage: eco_report.py RELEASE.def CHANGED.def
"""
import re
import sys
from collections import defaultdict


def read_def(path):
    """Routes and connections of every net, and the placement of every component."""
    nets = {}
    components = {}
    section = None
    current = None
    text = []
    units = 1000.0
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "UNITS" and len(fields) >= 4:
                units = float(fields[3])
            if fields[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(fields) >= 2:
                section = fields[0]
                continue
            if fields[0] == "END" and len(fields) >= 2 and fields[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and fields[0] == "-":
                components[fields[1]] = " ".join(fields[2:])
            elif section == "NETS":
                if fields[0] == "-":
                    current = fields[1]
                    text = [line]
                else:
                    text.append(line)
                if line.rstrip().endswith(";") and current is not None:
                    nets[current] = "".join(text)
                    current = None
    return nets, components, units


def connections(net_text):
    head = net_text.split("+ ROUTED")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def wire_by_layer(net_text, units):
    """Length of each layer's segments in um."""
    lengths = defaultdict(float)
    routed = re.split(r"\+ ROUTED|\bNEW\b", net_text)[1:]
    for piece in routed:
        fields = piece.split()
        if not fields:
            continue
        layer = fields[0]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece)
        previous = None
        for x, y in points:
            if previous is not None:
                x = previous[0] if x == "*" else float(x)
                y = previous[1] if y == "*" else float(y)
                lengths[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / units
            else:
                x = float(x)
                y = float(y)
            previous = (x, y)
    return lengths


def main():
    release_nets, release_components, units = read_def(sys.argv[1])
    changed_nets, changed_components, _ = read_def(sys.argv[2])

    moved = [name for name, text in changed_components.items() if release_components.get(name) != text]
    added = [name for name in changed_components if name not in release_components]
    removed = [name for name in release_components if name not in changed_components]

    rerouted = []
    rewired = []
    for name, text in changed_nets.items():
        before = release_nets.get(name)
        if before == text:
            continue
        rerouted.append(name)
        if before is None or connections(before) != connections(text):
            rewired.append(name)
    gone = [name for name in release_nets if name not in changed_nets]

    layers_before = defaultdict(float)
    layers_after = defaultdict(float)
    longest = (0.0, "")
    for name in rerouted:
        after = wire_by_layer(changed_nets[name], units)
        total = sum(after.values())
        if total > longest[0]:
            longest = (total, name)
        for layer, length in after.items():
            layers_after[layer] += length
        if name in release_nets:
            for layer, length in wire_by_layer(release_nets[name], units).items():
                layers_before[layer] += length

    print(f"components added {len(added)}, removed {len(removed)}, moved or changed {len(moved)}")
    print(f"nets rerouted {len(rerouted)}, of them with changed connections {len(rewired)}, new "
          f"{sum(1 for name in rerouted if name not in release_nets)}, gone {len(gone)}")
    print(f"longest rerouted net {longest[1]}: {longest[0]:.1f} um")
    print("wire of the rerouted nets by layer, um (release, change):")
    for layer in sorted(set(layers_before) | set(layers_after)):
        print(f"  {layer:10s} {layers_before[layer]:9.1f} {layers_after[layer]:9.1f}")
    for name in sorted(rewired):
        print(f"  rewired {name}: {sum(wire_by_layer(changed_nets[name], units).values()):.1f} um")
    sys.exit(1 if added or removed or moved else 0)


if __name__ == "__main__":
    main()
