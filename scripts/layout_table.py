import argparse
import csv
import json
import re
import sys
from pathlib import Path

LEVELS = {"acq_tile": "tile", "acq_top": "top"}
STAGES = ["2_floorplan", "3_3_place_gp", "3_4_place_resized", "3_place", "4_cts", "5_1_grt", "6_final"]
TABLE_STAGES = {"3_3_place_gp": "global placement", "3_place": "placement", "6_final": "routed"}
TILE_MASTER = "acq_tile"
SIGNOFF = "sign-off"
DECIMALS = {"cells": 0, "pins": 0, "um": 3, "um2": 4, "mW": 9}
RECORD_FIELDS = {"design": 1, "area": 2, "instances": 1, "master": 4, "tie": 3, "buffer": 2, "wire": 3, "end": 0}
REPORT_FIGURES = ["power_mw", "leakage_power_mw", "clock_power_mw", "cell_area_um2", "wire_length_um"]

# BUFFER STEPS
# A buffer is given to the step that made it by its name and by the stage whose database first
# holds that name. The stage is needed because global placement, the placement's repair and the
# global route's repair share prefixes.
DESIGN_REPAIR = re.compile(r"^(fanout|wire|load_slew|max_cap)\d+$")
TIMING_REPAIR = re.compile(r"^(rebuffer|remap|split)\d+$")
FLOW_NAME = re.compile(r"^(input|output|rebuffer|remap|split|fanout|wire|load_slew|max_cap|hold)\d+$"
                       r"|^(clkbuf|clkload|clock_|scan_in_buffer_|scan_out_buffer_|scan_enable_)|_clock_tap$")
STEPS = [
    ("spare cells", "spare_* from global placement, never in use in a release",
     lambda name, master, stage: name.startswith("spare_")),
    ("synthesis", "names without a flow prefix, in the floor plan's netlist",
     lambda name, master, stage: stage == "2_floorplan" and not FLOW_NAME.search(name)),
    ("port buffers", "input*, output* from global placement",
     lambda name, master, stage: stage == "3_3_place_gp" and re.match(r"^(input|output)\d+$", name)),
    ("scan chains and scan_en tree", "scan_in_buffer_*, scan_out_buffer_*, scan_enable_* from the scan stitch",
     lambda name, master, stage: stage in ("2_floorplan", "3_3_place_gp")
     and re.match(r"^scan_(in_buffer|out_buffer|enable)_", name)),
    ("timing-driven global placement", "rebuffer*, remap*, fanout*, wire*, load_slew*, max_cap* new at global placement",
     lambda name, master, stage: stage == "3_3_place_gp" and (DESIGN_REPAIR.match(name) or TIMING_REPAIR.match(name))),
    ("placement design repair", "fanout*, wire*, load_slew*, max_cap* new at resizing",
     lambda name, master, stage: stage in ("3_4_place_resized", "3_place") and DESIGN_REPAIR.match(name)),
    ("timing repair", "rebuffer*, remap*, split* new at the floor plan, placement, clock tree, global route or ECO",
     lambda name, master, stage: stage in ("2_floorplan", "3_place", "4_cts", "5_1_grt", "6_final")
     and TIMING_REPAIR.match(name)),
    ("hold repair", "hold* and sg13g2_dlygate*",
     lambda name, master, stage: re.match(r"^hold\d+$", name) or master.startswith("sg13g2_dlygate")),
    ("clock tree", "clkbuf*, clkload*, clock_*, *_clock_tap new at the clock tree",
     lambda name, master, stage: stage == "4_cts" and re.search(r"^(clkbuf|clkload|clock_)|_clock_tap$", name)),
    ("global-route design repair", "fanout*, wire*, load_slew*, max_cap* new at global route",
     lambda name, master, stage: stage == "5_1_grt" and DESIGN_REPAIR.match(name)),
]
UNATTRIBUTED = ("unattributed", "none of the above")
EARLY_STEPS = {"spare cells", "synthesis", "port buffers", "scan chains and scan_en tree", "timing-driven global placement",
               "placement design repair", "timing repair", "hold repair"}


def fail(text):
    sys.exit(f"layout_table: {text}")


# FIGURES OF ONE DATABASE
def read_figures(path, level):
    if not path.is_file():
        fail(f"{path} is missing")
    figures = {"area": {}, "masters": {}, "ties": [], "buffers": [], "wire": {}}
    ended = False
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind, values = fields[0], fields[1:]
        if kind not in RECORD_FIELDS or len(values) != RECORD_FIELDS[kind] or ended:
            fail(f"{path}:{number}: cannot read '{line}'")
        try:
            if kind == "design" and values[0] != level:
                fail(f"{path} holds {values[0]}, not {level}")
            elif kind == "area":
                figures["area"][values[0]] = float(values[1])
            elif kind == "instances":
                figures["instances"] = int(values[0])
            elif kind == "master":
                figures["masters"][values[0]] = (values[1], int(values[2]), float(values[3]))
            elif kind == "tie":
                figures["ties"].append((values[0].replace("\\", ""), values[1], int(values[2])))
            elif kind == "buffer":
                figures["buffers"].append((values[0].replace("\\", ""), values[1]))
            elif kind == "wire":
                figures["wire"][values[0]] = (int(values[1]), float(values[2]))
            elif kind == "end":
                ended = True
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line}'")
    if not ended:
        fail(f"{path} ends early")
    if set(figures["area"]) != {"die", "core"} or set(figures["wire"]) != {"signal", "clock"}:
        fail(f"{path} lacks an area or wire line")
    if sum(count for _, count, _ in figures["masters"].values()) != figures.get("instances"):
        fail(f"{path}: the masters' counts do not add up to the instances")
    return figures


def unit_area(figures, master):
    if master not in figures["masters"]:
        fail(f"master {master} has no master line")
    return figures["masters"][master][2]


def class_total(figures, cell_class):
    counts = [(count, count * area) for kind, count, area in figures["masters"].values() if kind == cell_class]
    return sum(count for count, _ in counts), sum(area for _, area in counts)


def first_stage(name, stages, upto):
    first = upto
    for stage in reversed(STAGES[:STAGES.index(upto)]):
        if name not in stages[stage]:
            break
        first = stage
    return first


def step_of(name, master, stage):
    for label, _, rule in STEPS:
        if rule(name, master, stage):
            return label
    return UNATTRIBUTED[0]


# SIGN-OFF POWER
def read_power(folder):
    table = Path(folder) / "power" / "instances.tsv"
    report = Path(folder) / "report.json"
    for path in (table, report):
        if not path.is_file():
            fail(f"{path} is missing")
    power = {}
    with table.open() as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if reader.fieldnames != columns:
            fail(f"{table} has columns {reader.fieldnames}, not {columns}")
        for row in reader:
            if None in row or None in row.values():
                fail(f"{table}:{reader.line_num}: expected {len(columns)} columns")
            try:
                power[row["instance"]] = (row["cell"], *(float(row[column]) * 1e3 for column in columns[2:]))
            except ValueError:
                fail(f"{table}:{reader.line_num}: cannot read {row}")
    figures = json.loads(report.read_text()).get("figures", {})
    for name in REPORT_FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{report} has no figure {name}")
    return power, figures


def summed(power, names, column):
    index = {"internal": 1, "switching": 2, "leakage": 3, "total": 4}[column]
    return sum(power[name][index] for name in names)


def difference(value, reference):
    if not reference:
        return "reference is 0"
    percent = 100 * (value - reference) / reference
    return f"{0.0 if abs(percent) < 0.0005 else percent:+.3f}%"


# ROWS OF ONE LEVEL
def level_rows(level, figures, power, report, tile_report):
    label = LEVELS[level]
    rows = []

    # Values are kept at the CSV's precision, so that a run set against its own CSV shows no change.
    def add(figure, stage, unit, value, note=""):
        value = round(value, DECIMALS[unit]) if DECIMALS[unit] else round(value)
        rows.append({"level": label, "figure": figure, "stage": stage, "unit": unit, "value": value, "note": note})

    routed = figures["6_final"]
    add("die area", "routed", "um2", routed["area"]["die"])
    add("core area", "routed", "um2", routed["area"]["core"])

    # Standard cells and what they leave out
    for stage, name in TABLE_STAGES.items():
        count, area = class_total(figures[stage], "standard")
        note = "all but SRAMs, tiles, fill, taps, end caps and antenna diodes" if stage == "3_3_place_gp" else ""
        add("standard cells", name, "cells", count, note)
        add("standard cells", name, "um2", area)
    for master, (kind, count, area) in sorted(routed["masters"].items()):
        if kind == "block":
            add(f"left out: {'tiles' if master == TILE_MASTER else 'SRAMs'} ({master})", "routed", "cells", count)
            add(f"left out: {'tiles' if master == TILE_MASTER else 'SRAMs'} ({master})", "routed", "um2", count * area)
    for kind, figure in (("filler", "left out: fill cells"), ("tap", "left out: tap cells"),
                         ("endcap", "left out: end caps")):
        count, area = class_total(routed, kind)
        add(figure, "routed", "cells", count)
        add(figure, "routed", "um2", area)
    for stage, name in TABLE_STAGES.items():
        count, area = class_total(figures[stage], "antenna")
        add("antenna diodes", name, "cells", count)
        add("antenna diodes", name, "um2", area)
    count, area = class_total(routed, "standard")
    _, antenna_area = class_total(routed, "antenna")
    add("standard cells and antenna diodes", "routed", "um2", area + antenna_area,
        f"report.json {report['cell_area_um2']:,.0f} um2 ({difference(area + antenna_area, report['cell_area_um2'])})")

    # Tie cells
    for stage, name in TABLE_STAGES.items():
        ties = figures[stage]["ties"]
        first_row = stage == "3_3_place_gp"
        add("tie cells", name, "cells", len(ties), "sg13g2_tiehi and sg13g2_tielo" if first_row else "")
        add("tie cells", name, "um2", sum(unit_area(figures[stage], master) for _, master, _ in ties))
        add("tie cells, pins driven", name, "pins", sum(sinks for _, _, sinks in ties),
            "input pins and ports, antenna diodes not counted" if first_row else "")
        add("tie cells, largest fanout", name, "pins", max((sinks for _, _, sinks in ties), default=0))
        add("tie cells driving no pin", name, "cells", sum(1 for _, _, sinks in ties if sinks == 0))

    # Buffers and inverters by step
    names = {stage: {name for name, _ in figures[stage]["buffers"]} for stage in STAGES}
    groups = {}
    for stage in ("3_place", "6_final"):
        for name, master in figures[stage]["buffers"]:
            step = step_of(name, master, first_stage(name, names, stage))
            groups.setdefault((step, stage), []).append((name, master))
    for step, prefixes in [(label, note) for label, note, _ in STEPS] + [UNATTRIBUTED]:
        for stage in ("3_place", "6_final"):
            if stage == "3_place" and step not in EARLY_STEPS:
                continue
            cells = groups.get((step, stage), [])
            figure = f"buffers and inverters: {step}"
            first_row = stage == "3_place" or step not in EARLY_STEPS
            add(figure, TABLE_STAGES[stage], "cells", len(cells), prefixes if first_row else "")
            add(figure, TABLE_STAGES[stage], "um2", sum(unit_area(figures[stage], master) for _, master in cells))
    for stage in ("3_place", "6_final"):
        cells = figures[stage]["buffers"]
        add("buffers and inverters: all", TABLE_STAGES[stage], "cells", len(cells), "sg13g2_buf*, inv*, dlygate*")
        add("buffers and inverters: all", TABLE_STAGES[stage], "um2",
            sum(unit_area(figures[stage], master) for _, master in cells))

    # Routed wire
    signal_nets, signal = routed["wire"]["signal"]
    clock_nets, clock = routed["wire"]["clock"]
    if signal <= 0:
        fail(f"{level} 6_final.odb holds no routed wire")
    add("wire length", "routed", "um", signal + clock,
        f"report.json {report['wire_length_um']:,.0f} um ({difference(signal + clock, report['wire_length_um'])})")
    add("wire length, signal nets", "routed", "um", signal, f"{signal_nets:,} nets")
    add("wire length, clock nets", "routed", "um", clock, f"{clock_nets:,} nets marked as clock")

    # Power of the workload at typical
    routed_names = {name for name, _ in routed["buffers"]} | {name for name, _, _ in routed["ties"]}
    missing = sorted(routed_names - set(power))
    if missing:
        fail(f"the sign-off power table of {level} lacks {len(missing)} routed cells, such as {missing[0]}")
    unknown = sorted({cell for cell, *_ in power.values()} - set(routed["masters"]))
    if unknown:
        fail(f"the sign-off power table of {level} holds cells that the routed layout lacks: {unknown[:3]}")
    everything = list(power)
    total = summed(power, everything, "total")
    leakage = summed(power, everything, "leakage")
    tiles = [name for name, (cell, *_) in power.items() if cell == TILE_MASTER]
    count_note = ""
    if len(power) != routed["instances"]:
        count_note = f", {len(power):,} instances against {routed['instances']:,} routed"
    if tiles:
        tile_power = tile_report["power_mw"]
        add("power, total of the level's own cells and SRAMs", SIGNOFF, "mW", total,
            f"tiles are 0 in instances.tsv{count_note}")
        add("power, total", SIGNOFF, "mW", total + len(tiles) * tile_power,
            f"with {len(tiles)} tiles at {tile_power:.4f} mW each, report.json {report['power_mw']:.4f} mW "
            f"({difference(total + len(tiles) * tile_power, report['power_mw'])})")
    else:
        add("power, total", SIGNOFF, "mW", total,
            f"report.json {report['power_mw']:.4f} mW ({difference(total, report['power_mw'])}){count_note}")
    add("power, leakage", SIGNOFF, "mW", leakage,
        f"report.json {report['leakage_power_mw']:.6f} mW ({difference(leakage, report['leakage_power_mw'])})")
    classes = {master: kind for master, (kind, _, _) in routed["masters"].items()}
    add("power, standard cells", SIGNOFF, "mW",
        summed(power, [name for name in everything if classes[power[name][0]] == "standard"], "total"))
    add("power, SRAMs", SIGNOFF, "mW",
        summed(power, [name for name in everything if classes[power[name][0]] == "block"
                       and power[name][0] != TILE_MASTER], "total"))
    add("power, tie cells", SIGNOFF, "mW", summed(power, [name for name, _, _ in routed["ties"]], "total"))
    for step in [label for label, _, _ in STEPS] + [UNATTRIBUTED[0]]:
        note = f"report.json clock power {report['clock_power_mw']:.4f} mW" if step == "clock tree" else ""
        add(f"power, buffers and inverters: {step}", SIGNOFF, "mW",
            summed(power, [name for name, _ in groups.get((step, "6_final"), [])], "total"), note)
    return rows


# EARLIER RUN
def key(row):
    return (row["level"], row["figure"], row["stage"], row["unit"])


def compare(rows, before_path):
    path = Path(before_path)
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open() as stream:
        reader = csv.DictReader(stream)
        needed = {"level", "figure", "stage", "unit", "value"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            fail(f"{path} lacks one of the columns {sorted(needed)}")
        before = {}
        for row in reader:
            if row["value"] == "":
                continue
            try:
                before[key(row)] = float(row["value"])
            except ValueError:
                fail(f"{path}:{reader.line_num}: cannot read value '{row['value']}'")
    for row in rows:
        earlier = before.pop(key(row), None)
        row["before"] = earlier
        if earlier is None:
            row["note"] = "; ".join(filter(None, [row["note"], "not in the earlier run"]))
    for (level, figure, stage, unit), value in before.items():
        rows.append({"level": level, "figure": figure, "stage": stage, "unit": unit, "value": None,
                     "before": value, "note": "not in this run"})


# OUTPUT
def csv_number(value, unit):
    if value is None:
        return ""
    return f"{value:.{DECIMALS[unit]}f}" if DECIMALS[unit] else str(round(value))


def text_number(value, unit, signed=False):
    if value is None:
        return ""
    sign = "+" if signed else ""
    if unit == "mW":
        return f"{value:{sign}.6f}"
    return f"{value:{sign},.0f}"


def write_csv(path, rows, comparing):
    columns = ["level", "figure", "stage", "unit", "value"] + (["before", "change", "change_pct"] if comparing else []) \
        + ["note"]
    with path.open("w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(columns)
        for row in rows:
            line = [row["level"], row["figure"], row["stage"], row["unit"], csv_number(row["value"], row["unit"])]
            if comparing:
                change = None if row["value"] is None or row["before"] is None else row["value"] - row["before"]
                percent = f"{100 * change / row['before']:.3f}" if change is not None and row["before"] else ""
                line += [csv_number(row["before"], row["unit"]), csv_number(change, row["unit"]), percent]
            writer.writerow(line + [row["note"]])


def write_rst(path, rows, comparing, sources):
    header = ["Level", "Figure", "Stage", "Value"] + (["Before", "Change"] if comparing else []) + ["Unit", "Note"]
    lines = ["Layout make-up", "==============", ""]
    lines += [f"Layouts from ``{sources['build']}``, power from ``{sources['tile']}`` and ``{sources['top']}``"
              + (f", compared with ``{sources['before']}``." if comparing else "."), ""]
    lines += [".. list-table::", "   :header-rows: 1", f"   :widths: 6 30 12 10{' 10 10' if comparing else ''} 6 40", ""]
    for cells in [header] + [table_cells(row, comparing) for row in rows]:
        cells = [re.sub(r"([\\*`|]|_(?!\w))", r"\\\1", cell) for cell in cells]
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" if cell else "     -" for cell in cells[1:]]
    lines += ["", "Standard cells are counted as in the utilization of ``scripts/check_floorplan.tcl``: every",
              "instance except blocks (SRAMs, hardened tiles), fill, taps, end caps and antenna diodes. Sign-off's",
              "cell area also holds the antenna diodes.", "",
              "A buffer or inverter is put under the step that made it by its name prefix and by the first",
              "database of the flow that holds that name (floor plan, global placement, resizing, placement,",
              "clock tree, global route, final). Cells from synthesis carry no prefix. Names that fit no step",
              "are listed as unattributed.", "",
              "Power is the sum of each sign-off run's ``power/instances.tsv`` on the workload at typical. The",
              "top's table holds its tiles at zero, and the top's report counts each tile with its own run.", ""]
    path.write_text("\n".join(lines))


def table_cells(row, comparing):
    cells = [row["level"], row["figure"], row["stage"], text_number(row["value"], row["unit"])]
    if comparing:
        change = None if row["value"] is None or row["before"] is None else row["value"] - row["before"]
        if change is not None and row["before"]:
            shown = f"{text_number(change, row['unit'], signed=True)} ({100 * change / row['before']:+.1f}%)"
        else:
            shown = text_number(change, row["unit"], signed=True)
        cells += [text_number(row["before"], row["unit"]), shown]
    return cells + [row["unit"], row["note"]]


def main():
    parser = argparse.ArgumentParser(description="Area, cell and power make-up of the tile's and the top's layouts")
    parser.add_argument("--figures", required=True, help="folder of LEVEL.STAGE.txt from layout_table.tcl")
    parser.add_argument("--build", required=True)
    parser.add_argument("--tile-signoff", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--before", default="")
    arguments = parser.parse_args()

    figures = {level: {stage: read_figures(Path(arguments.figures) / f"{level}.{stage}.txt", level)
                       for stage in STAGES} for level in LEVELS}
    tile_power, tile_report = read_power(arguments.tile_signoff)
    top_power, top_report = read_power(arguments.top_signoff)
    rows = level_rows("acq_tile", figures["acq_tile"], tile_power, tile_report, tile_report)
    rows += level_rows("acq_top", figures["acq_top"], top_power, top_report, tile_report)

    comparing = bool(arguments.before)
    if comparing:
        compare(rows, arguments.before)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    write_csv(out / "layout_table.csv", rows, comparing)
    sources = {"build": arguments.build, "tile": arguments.tile_signoff, "top": arguments.top_signoff,
               "before": arguments.before}
    write_rst(out / "layout_table.rst", rows, comparing, sources)
    print(f"{out}/layout_table.csv and layout_table.rst, {len(rows)} rows")


if __name__ == "__main__":
    main()
