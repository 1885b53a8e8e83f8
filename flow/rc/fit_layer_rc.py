#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]


# VIA DEFINITIONS
def lef_vias(paths):
    vias = {}
    for path in paths:
        text = re.sub(r"#.*", "", open(path).read())
        for name, body in re.findall(r"^\s*(?i:VIA)\s+(\S+).*?\n(.*?)^\s*(?i:END)\s+\1\b", text, re.M | re.S):
            layers = re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)
            cuts = [layer for layer in layers if layer in CUTS]
            metals = [layer for layer in layers if layer in LAYERS]
            if cuts and len(metals) == 2:
                vias[name] = (metals[0], cuts[0], metals[1])
    return vias


def def_vias(text):
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for entry in section.group(1).split(";") if section else []:
        name = re.search(r"-\s+(\S+)", entry)
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
        if name and layers:
            vias[name.group(1)] = layers.groups()
    return vias


# ROUTED LENGTH AND VIAS OF EACH NET
def routed_nets(def_path, lef_paths):
    text = open(def_path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    vias = lef_vias(lef_paths) | def_vias(text)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    nets = {}
    for entry in section.split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head or "ROUTED" not in entry:
            continue
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        length = defaultdict(float)
        cuts = defaultdict(float)
        tokens = re.findall(r"\(|\)|[^\s()]+", entry[entry.index("ROUTED"):])
        layer, last, i = None, None, 0
        while i < len(tokens):
            token = tokens[i]
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer, last = tokens[i + 1], None
                i += 2
            elif token == "(":
                close = tokens.index(")", i)
                values = tokens[i + 1:close]
                if last is None or len(values) >= 2:
                    x = float(values[0]) if values[0] != "*" else last[0]
                    y = float(values[1]) if values[1] != "*" else last[1]
                    if last is not None:
                        length[layer] += (abs(x - last[0]) + abs(y - last[1])) / dbu
                    last = (x, y)
                i = close + 1
            elif token == "RECT" or token == "VIRTUAL":
                close = tokens.index(")", i)
                i = close + 1
            elif token == "MASK":
                i += 2
            elif token in vias:
                bottom, cut, top = vias[token]
                cuts[cut] += 1
                layer = top if layer == bottom else bottom
                i += 1
            elif token == "+":
                break
            elif token in ("TAPER", "STYLE", "TAPERRULE"):
                i += 1 if token == "TAPER" else 2
            else:
                sys.exit(f"fit_layer_rc: {token} in the wiring of {head.group(1)} is no known via")
        nets[head.group(1).replace("\\", "")] = {
            "use": use.group(1) if use else "SIGNAL", "length": length, "cuts": cuts}
    return nets


# EXTRACTED TOTALS OF EACH NET
def extracted_nets(spef_path):
    names = {}
    totals = {}
    net, mode = None, None
    with open(spef_path) as spef:
        for line in spef:
            parts = line.split()
            if not parts:
                continue
            if parts[0] == "*NAME_MAP":
                mode = "map"
            elif parts[0] == "*D_NET":
                net = names.get(parts[1], parts[1]).replace("\\", "")
                totals[net] = {"cap": float(parts[2]), "res": 0.0}
                mode = None
            elif parts[0] == "*RES":
                mode = "res"
            elif parts[0].startswith("*") and parts[0][1:].isdigit() and mode == "map":
                names[parts[0]] = parts[1]
            elif parts[0].startswith("*"):
                mode = mode if mode == "map" else None
            elif mode == "res" and len(parts) == 4:
                totals[net]["res"] += float(parts[3])
    return totals


def fit(rows, columns, values):
    matrix = np.array([[row.get(column, 0.0) for column in columns] for row in rows])
    target = np.array(values)
    solution, *_ = np.linalg.lstsq(matrix, target, rcond=None)
    predicted = matrix @ solution
    error = np.sqrt(np.mean(((predicted - target) / target) ** 2))
    return dict(zip(columns, solution)), error


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--probe-def", help="routed DEF with the test route of thin layers")
    parser.add_argument("--probe-spef")
    parser.add_argument("--slow-scale", type=float, required=True)
    parser.add_argument("--fast-scale", type=float, required=True)
    parser.add_argument("--min-share", type=float, default=0.01)
    parser.add_argument("--min-nets", type=int, default=1000)
    parser.add_argument("--source", required=True, help="what the table was fitted on, for its first line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    routed = routed_nets(args.def_path, args.lef)
    extracted = extracted_nets(args.spef)
    signal = [name for name, net in routed.items()
              if net["use"] == "SIGNAL" and name in extracted and extracted[name]["cap"] > 0]
    clock = [name for name, net in routed.items() if net["use"] == "CLOCK" and name in extracted]
    if len(signal) < args.min_nets:
        sys.exit(f"fit_layer_rc: only {len(signal)} routed signal nets in {args.def_path}")

    # LAYERS WITH ENOUGH LENGTH
    total = defaultdict(float)
    for name in signal:
        for layer, length in routed[name]["length"].items():
            total[layer] += length
    length_sum = sum(total.values())
    fitted = [layer for layer in LAYERS if total[layer] >= args.min_share * length_sum]
    thin = [layer for layer in LAYERS if layer not in fitted]

    # CAPACITANCE AND RESISTANCE BY LEAST SQUARES
    rows = [{**routed[name]["length"], **routed[name]["cuts"]} for name in signal]
    cap, cap_error = fit(rows, fitted, [extracted[name]["cap"] * 1e3 for name in signal])
    cuts = [cut for cut in CUTS if any(row.get(cut) for row in rows)]
    res, res_error = fit(rows, fitted + cuts, [extracted[name]["res"] for name in signal])
    source = {layer: "tile" for layer in fitted}

    # THIN LAYERS FROM THE TEST ROUTE
    if args.probe_def:
        probes = routed_nets(args.probe_def, args.lef)
        probe_extracted = extracted_nets(args.probe_spef)
        for layer in thin:
            names = [name for name, net in probes.items() if name.startswith("rc_probe_")
                     and set(net["length"]) == {layer} and name in probe_extracted]
            if len(names) < 10:
                continue
            lengths = np.array([probes[name]["length"][layer] for name in names])
            cap[layer] = float(np.sum([probe_extracted[name]["cap"] * 1e3 for name in names]) / lengths.sum())
            res[layer] = float(np.sum([probe_extracted[name]["res"] for name in names]) / lengths.sum())
            source[layer] = f"test route, {len(names)} wires"

    # CUTS THAT THE TILE DOES NOT USE
    # The extraction gives each cut the technology LEF's resistance, which the fit above
    # confirms for the cuts that the tile uses. A cut the tile lacks takes that value.
    lef = "\n".join(open(path).read() for path in args.lef)
    for cut in CUTS:
        if cut not in cuts:
            stated = re.search(rf"^LAYER {cut}\s*$.*?^\s*RESISTANCE\s+([\d.]+)\s*;.*?^END {cut}", lef, re.M | re.S)
            res[cut] = float(stated.group(1))
            source[cut] = "technology LEF"
    for cut in cuts:
        source[cut] = "tile"
    missing = [layer for layer in LAYERS if layer not in source]
    if missing:
        sys.exit(f"fit_layer_rc: no extracted length on {', '.join(missing)}; give --probe-def")
    negative = [key for key, value in list(cap.items()) + list(res.items()) if value <= 0]
    if negative:
        sys.exit(f"fit_layer_rc: fitted values not positive for {', '.join(negative)}")

    # AVERAGES FOR PLACEMENT ESTIMATES
    # Placement estimates have no vias, so their resistance per um takes the routed nets' vias in.
    def average(names):
        share = defaultdict(float)
        for name in names:
            for key, amount in list(routed[name]["length"].items()) + list(routed[name]["cuts"].items()):
                share[key] += amount
        whole = sum(share[layer] for layer in LAYERS)
        return (sum(res[key] * amount for key, amount in share.items()) / whole,
                sum(cap[layer] * share[layer] for layer in LAYERS) / whole)

    signal_rc = average(signal)
    clock_rc = average(clock) if clock else signal_rc

    # TABLE
    def corner_lines(scale):
        lines = [f"set_layer_rc -layer {layer} -resistance {res[layer] * 1e-3:.5e} "
                 f"-capacitance {cap[layer] * scale * 1e-3:.5e}" for layer in LAYERS]
        lines += [f"set_layer_rc -via {cut} -resistance {res[cut] * 1e-3:.5e}" for cut in CUTS]
        lines += [f"set_wire_rc -signal -resistance {signal_rc[0] * 1e-3:.5e} -capacitance {signal_rc[1] * scale * 1e-3:.5e}",
                  f"set_wire_rc -clock -resistance {clock_rc[0] * 1e-3:.5e} -capacitance {clock_rc[1] * scale * 1e-3:.5e}"]
        return lines

    with open(args.out, "w") as out:
        out.write(f"# Generated by flow/rc/fit_layer_rc.py from {args.source}. Do not edit.\n")
        out.write("# Units are kohm and pF per um, and kohm per via.\n\n")
        out.write("# SLOW CORNER AND DEFAULT\n")
        out.write("\n".join(corner_lines(args.slow_scale)) + "\n\n")
        out.write("# FAST CORNER\n")
        out.write("# A session that has no corner named fast keeps the slow values.\n")
        out.write("if { [sta::find_corner fast] != \"NULL\" } {\n")
        out.write("\n".join(f"  {line} -corner fast" for line in corner_lines(args.fast_scale)) + "\n}\n")

    with open(args.summary, "w") as out:
        out.write(f"signal nets fitted: {len(signal)}, clock nets: {len(clock)}\n")
        out.write(f"capacitance fit, relative rms error per net: {cap_error:.3f}\n")
        out.write(f"resistance fit, relative rms error per net: {res_error:.3f}\n")
        out.write(f"{'layer':10} {'length um':>12} {'share':>7} {'R ohm/um':>9} {'C nom fF/um':>11} "
                  f"{'C slow':>7} {'C fast':>7}  source\n")
        for layer in LAYERS:
            out.write(f"{layer:10} {total[layer]:12.0f} {total[layer] / length_sum:7.3f} {res[layer]:9.4f} "
                      f"{cap[layer]:11.4f} {cap[layer] * args.slow_scale:7.4f} {cap[layer] * args.fast_scale:7.4f}  "
                      f"{source[layer]}\n")
        for cut in CUTS:
            count = sum(row.get(cut, 0) for row in rows)
            out.write(f"{cut:10} {count:12.0f} vias   R {res[cut]:.2f} ohm  {source[cut]}\n")
        out.write(f"signal average: R {signal_rc[0]:.4f} ohm/um, C nom {signal_rc[1]:.4f} fF/um\n")
        out.write(f"clock average: R {clock_rc[0]:.4f} ohm/um, C nom {clock_rc[1]:.4f} fF/um\n")


if __name__ == "__main__":
    main()
