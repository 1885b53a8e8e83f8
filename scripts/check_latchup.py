#!/usr/bin/env python3
import argparse
import math
import os
import re
import signal
import subprocess
import sys
import threading
import time

import klayout.db as db
import klayout.rdb as rdb

RULES = ("LU.c", "LU.c1")
DECK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                    "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc")

# The abutted-tie rules grow each contact 29 steps of 0.21 um (6.09 um) through Activ, and
# a marker is the rest of a tie between two grown zones, which ends at the tie's next
# contact. Every cell has rail contacts on a 0.48 um pitch and the widest cell is under
# 20 um, so a marker depends on layout within about 2 x 6.09 + 20 = 32 um. We take 50 um.
REACH = 50.0
TILE_CELL = "acq_tile"


class DeckError(Exception):
    pass


# RULE EXTRACTION
ASSIGNMENT = re.compile(r"^([A-Za-z_]\w*) = (.+)$")
IDENTIFIER = re.compile(r"(?<![\w.$@:])([A-Za-z_]\w*)(?!\w)(?!\s*:(?!:))")
RULE_START = re.compile(r"^\s*-> ")
ENGINE_WORDS = {"do", "end", "true", "false", "nil", "source", "acute_limit", "if", "else",
                "and", "or", "not"}


def names_in(text):
    text = re.sub(r'"[^"]*"', '""', text)
    return set(IDENTIFIER.findall(text))


def rule_block(lines, rule):
    output = re.compile(r'^\s*end\.\(\)\.output\("%s",' % re.escape(rule))
    ends = [i for i, line in enumerate(lines) if output.match(line)]
    if len(ends) != 1:
        raise DeckError(f"rule {rule}: {len(ends)} blocks in the deck")
    start = ends[0]
    while start >= 0 and not RULE_START.match(lines[start]):
        start -= 1
    if start < 0:
        raise DeckError(f"rule {rule}: no start of its block")
    block = lines[start:ends[0] + 1]
    local = set(re.findall(r"\w+", block[0].partition("(;")[2].partition(")")[0]))
    local |= {m.group(1) for m in (re.match(r"^\s*(\w+) = ", line) for line in block) if m}
    needed = set()
    for line in block[1:-1]:
        needed |= names_in(line)
    return block, needed - local - ENGINE_WORDS


def extract(deck, rules=RULES):
    with open(deck) as handle:
        lines = handle.read().split("\n")

    first_layer = next((i for i, line in enumerate(lines)
                        if re.match(r"^[A-Za-z_]\w* = source\.", line)), None)
    if first_layer is None:
        raise DeckError("no layer statements in the deck")
    first_rule = next((i for i in range(first_layer, len(lines)) if RULE_START.match(lines[i])), None)
    if first_rule is None:
        raise DeckError("no rule blocks in the deck")

    # Layer statements, one a line
    statements = {}
    for i in range(first_layer, first_rule):
        line = lines[i]
        match = ASSIGNMENT.match(line)
        if match:
            if match.group(1) in statements:
                raise DeckError(f"layer {match.group(1)} assigned twice (lines {statements[match.group(1)] + 1}, {i + 1})")
            statements[match.group(1)] = i
        elif line.strip() and not line.startswith("#") and not re.match(r"^\$\w+ = ", line):
            raise DeckError(f"unparsed line {i + 1} among the layer statements: {line.strip()}")

    # Rule blocks and their layers, transitively
    blocks = []
    wanted = set()
    for rule in rules:
        block, needed = rule_block(lines, rule)
        blocks.append(block)
        wanted |= needed
    kept = set()
    while wanted:
        name = wanted.pop()
        if name in kept:
            continue
        if name not in statements:
            raise DeckError(f"layer {name} is needed but has no statement in the deck")
        kept.add(name)
        rhs = ASSIGNMENT.match(lines[statements[name]]).group(2)
        wanted |= (names_in(rhs) - ENGINE_WORDS) - kept

    text = lines[:first_layer]
    text += [lines[i] for i in sorted(statements[name] for name in kept)]
    text.append("")
    for block in blocks:
        text += block
    return "\n".join(text) + "\n", sorted(kept)


# WINDOWS
def die_and_tiles(layout):
    top = layout.top_cell()
    tiles = [inst.dbbox() for inst in top.each_inst() if inst.cell.name == TILE_CELL]
    return top.dbbox(), tiles


def split(low, high, size):
    count = max(1, math.ceil((high - low) / size - 1e-9))
    step = (high - low) / count
    return [(low + k * step, low + (k + 1) * step) for k in range(count)]


def plan_windows(die, tiles, size, reach, area=None):
    """Own parts cover the die but the tiles' interiors beyond the reach; each window adds the reach."""
    interiors = [tile.enlarged(-reach, -reach) for tile in tiles]
    xs = sorted({die.left, die.right} | {b.left for b in interiors} | {b.right for b in interiors})
    ys = sorted({die.bottom, die.top} | {b.bottom for b in interiors} | {b.top for b in interiors})
    windows = []
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            piece = db.DBox(x0, y0, x1, y1)
            if any(inner.contains(piece.center()) for inner in interiors):
                continue
            for px0, px1 in split(x0, x1, size):
                for py0, py1 in split(y0, y1, size):
                    own = db.DBox(px0, py0, px1, py1)
                    if area is not None and not own.overlaps(area):
                        continue
                    window = own.enlarged(reach, reach) & die
                    windows.append((own, window))
    windows.sort(key=lambda pair: (pair[0].bottom, pair[0].left))
    return windows


def write_windows(gds, boxes, folder):
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    paths = []
    for number, box in enumerate(boxes):
        clip = layout.clip(top.cell_index(), box)
        layout.rename_cell(clip, f"{top.name}_window{number}")
        options = db.SaveLayoutOptions()
        options.format = "GDS2"
        options.select_cell(clip)
        path = os.path.join(folder, f"window{number}.gds")
        layout.write(path, options)
        layout.prune_cell(clip, -1)
        paths.append((path, f"{top.name}_window{number}"))
    return paths


# ONE KLAYOUT RUN
def run_deck(deck, gds, cell, stem, timeout):
    """Runs the deck flat on one thread; returns seconds, peak kB and an error or None."""
    command = ["klayout", "-b", "-r", deck,
               "-rd", f"input={gds}", "-rd", f"topcell={cell}",
               "-rd", f"report={stem}.lyrdb", "-rd", f"log={stem}.deck.log",
               "-rd", "run_mode=flat", "-rd", "threads=1", "-rd", "no_recommended=false"]
    for old in (f"{stem}.lyrdb", f"{stem}.log"):
        if os.path.exists(old):
            os.remove(old)
    start = time.monotonic()
    with open(f"{stem}.log", "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
    error = None
    while True:
        pid, status, usage = os.wait4(process.pid, os.WNOHANG)
        if pid:
            break
        if time.monotonic() - start > timeout:
            os.killpg(process.pid, signal.SIGKILL)
            _, status, usage = os.wait4(process.pid, 0)
            error = f"timed out after {timeout:.0f} s"
            break
        time.sleep(0.5)
    seconds = time.monotonic() - start

    # The child is reaped by wait4 for its peak memory, so Popen must not wait for it again.
    process.returncode = os.waitstatus_to_exitcode(status)
    if error is None and process.returncode != 0:
        error = f"KLayout exited with {process.returncode}"
    return seconds, usage.ru_maxrss, error


def read_markers(stem):
    """Markers by rule from the report, cross-checked against the counts the deck prints."""
    report = f"{stem}.lyrdb"
    if not os.path.exists(report):
        raise DeckError("no report")
    database = rdb.ReportDatabase("")
    database.load(report)
    categories = {}
    for category in database.each_category():
        categories[category.name().strip("'")] = category
    markers = {}
    with open(f"{stem}.log") as handle:
        printed = dict(re.findall(r"^Rule (\S+): (\d+) error", handle.read(), re.M))
    for rule in RULES:
        if rule not in categories:
            raise DeckError(f"report has no category {rule}")
        if rule not in printed:
            raise DeckError(f"log has no count of {rule}")
        shapes = []
        for item in database.each_item_per_category(categories[rule].rdb_id()):
            for value in item.each_value():
                if value.is_polygon():
                    shapes.append(value.polygon())
                elif value.is_box():
                    shapes.append(db.DPolygon(value.box()))
                else:
                    raise DeckError(f"{rule}: marker of an unexpected kind: {value}")
        if len(shapes) != int(printed[rule]):
            raise DeckError(f"{rule}: {len(shapes)} markers in the report, {printed[rule]} in the log")
        markers[rule] = shapes
    return markers


def fmt_box(box):
    return f"{box.left:.2f} {box.bottom:.2f} {box.right:.2f} {box.top:.2f}"


# WORKERS
def run_all(jobs, tasks, work):
    """Runs work(task) for every task on a fixed number of threads, each driving one KLayout."""
    results = [None] * len(tasks)
    queue = list(range(len(tasks)))
    lock = threading.Lock()

    def worker():
        while True:
            with lock:
                if not queue:
                    return
                index = queue.pop(0)
            results[index] = work(tasks[index])

    threads = [threading.Thread(target=worker) for _ in range(min(jobs, len(tasks)))]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    return results


def check(args):
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    deck = os.path.join(args.out, "lu_c.drc")
    try:
        text, layers = extract(args.deck)
    except (DeckError, OSError) as error:
        print(f"FAIL deck: {error}")
        print(f"FAIL latch-up {' '.join(RULES)} over 0 windows")
        return 1
    with open(deck, "w") as handle:
        handle.write(text)
    print(f"deck {args.deck}: {' '.join(RULES)} with {len(layers)} layer statements")

    layout = db.Layout()
    layout.read(args.gds)
    die, tiles = die_and_tiles(layout)
    area = db.DBox(*args.area) if args.area else None
    plan = plan_windows(die, tiles, args.window, args.reach, area)
    folder = os.path.join(args.out, "windows")
    os.makedirs(folder, exist_ok=True)
    print(f"layout {args.gds}: die {fmt_box(die)}, {len(tiles)} tiles, reach {args.reach:.1f} um, "
          f"{len(plan)} windows, {args.jobs} workers")
    paths = write_windows(os.path.abspath(args.gds), [window for _, window in plan], folder)
    del layout

    def work(number):
        gds, cell = paths[number]
        stem = os.path.join(folder, f"window{number}")
        seconds, peak, error = run_deck(deck, gds, cell, stem, args.timeout)
        markers = {}
        if error is None:
            try:
                markers = read_markers(stem)
            except Exception as problem:
                error = str(problem)
        return seconds, peak, error, markers

    results = run_all(args.jobs, list(range(len(plan))), work)

    # Markers in each window's own part
    failed = []
    found = {rule: [] for rule in RULES}
    for number, ((own, window), (seconds, peak, error, markers)) in enumerate(zip(plan, results)):
        counted = 0
        own_region = db.Region(own.to_itype(0.001))
        for rule, shapes in markers.items():
            for shape in shapes:
                piece = db.Region(shape.to_itype(0.001)) & own_region
                if not piece.is_empty():
                    found[rule].append(piece.bbox().to_dtype(0.001))
                    counted += 1
        state = f"{counted} markers" if error is None else f"FAILED: {error}"
        print(f"window {number:3d} box {fmt_box(window)} own {fmt_box(own)} "
              f"{seconds:8.1f} s {peak / 1024:8.0f} MB {state}")
        if error is not None:
            failed.append(number)

    for rule in RULES:
        print(f"{rule}: {len(found[rule])} markers")
        for box in sorted(found[rule], key=lambda b: (b.left, b.bottom)):
            print(f"  {rule} at {fmt_box(box)}")
    total = sum(len(boxes) for boxes in found.values())
    verdict = "PASS" if not failed and total == 0 else "FAIL"
    detail = "" if verdict == "PASS" else f": {total} markers, {len(failed)} windows failed"
    print(f"{verdict} latch-up {' '.join(RULES)} over {len(plan)} windows{detail}")
    return 0 if verdict == "PASS" else 1


# COST OF THE DECK
def cost(args):
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    deck = os.path.join(args.out, "lu_c.drc")
    text, layers = extract(args.deck)
    with open(deck, "w") as handle:
        handle.write(text)
    cx, cy = args.centre
    boxes = [db.DBox(cx - s / 2, cy - s / 2, cx + s / 2, cy + s / 2) for s in args.sizes]
    paths = write_windows(os.path.abspath(args.gds), boxes, args.out)

    def work(number):
        gds, cell = paths[number]
        stem = os.path.join(args.out, f"window{number}")
        seconds, peak, error = run_deck(deck, gds, cell, stem, args.limit)
        markers = None
        if error is None:
            try:
                markers = read_markers(stem)
            except Exception as problem:
                error = str(problem)
        line = (f"size {args.sizes[number]:.0f} box {fmt_box(boxes[number])} {seconds:.1f} s "
                f"{peak / 1024:.0f} MB " + (error or " ".join(f"{r} {len(markers[r])}" for r in RULES)))
        print(line, flush=True)
        return seconds, peak, error

    # Larger windows first, so that the smaller ones share the wait
    order = sorted(range(len(boxes)), key=lambda k: -args.sizes[k])
    results = dict(zip(order, run_all(args.parallel, order, work)))
    with open(os.path.join(args.out, "cost.txt"), "w") as handle:
        for number, size in enumerate(args.sizes):
            seconds, peak, error = results[number]
            handle.write(f"{size:.0f} {seconds:.1f} {peak} {'bound' if error else 'done'}\n")
    return forecast(args)


def forecast(args):
    """Fits the finished windows of cost.txt; a window that was stopped only bounds the fit."""
    points, bounds = [], []
    with open(os.path.join(args.out, "cost.txt")) as handle:
        for line in handle:
            size, seconds, _, state = line.split()
            (points if state == "done" else bounds).append((float(size) ** 2 / 1e6, float(seconds)))
    predict(args, points)
    for area, seconds in bounds:
        print(f"stopped: {area:.3f} mm2 ran over {seconds / 60:.0f} min")
    return 0


def schedule(times, jobs):
    """Wall time of tasks handed out longest first to a fixed number of workers."""
    ends = [0.0] * jobs
    for seconds in sorted(times, reverse=True):
        ends[ends.index(min(ends))] += seconds
    return max(ends)


def predict(args, points):
    if len(points) < 2:
        print("fit: fewer than two windows finished")
        return
    xs = [math.log(area) for area, _ in points]
    ys = [math.log(seconds) for _, seconds in points]
    mx, my = sum(xs) / len(xs), sum(ys) / len(ys)
    exponent = sum((x - mx) * (y - my) for x, y in zip(xs, ys)) / sum((x - mx) ** 2 for x in xs)
    factor = math.exp(my - exponent * mx)
    print(f"fit: t = {factor:.1f} s x (A / mm2) ^ {exponent:.3f} over {len(points)} windows")

    layout = db.Layout()
    layout.read(args.gds)
    die, tiles = die_and_tiles(layout)
    whole = die.area() / 1e6
    print(f"whole top, {whole:.3f} mm2, flat on one thread: {factor * whole ** exponent / 3600:.1f} h")
    plan = plan_windows(die, tiles, args.window, REACH)
    times = [factor * (window.area() / 1e6) ** exponent for _, window in plan]
    covered = sum(window.area() for _, window in plan) / 1e6
    for jobs in sorted({args.jobs, 7}):
        print(f"check, {len(plan)} windows of {covered:.3f} mm2 in all, {jobs} workers: "
              f"{schedule(times, jobs) / 60:.0f} min ({sum(times) / 60:.0f} min of one core)")


def main():
    parser = argparse.ArgumentParser(description="Latch-up rules LU.c and LU.c1 of the kit's deck on windows of a layout")
    sub = parser.add_subparsers(dest="command", required=True)
    run = sub.add_parser("check")
    run.add_argument("gds")
    run.add_argument("out")
    run.add_argument("--deck", default=DECK)
    run.add_argument("--jobs", type=int, default=int(os.environ.get("LATCHUP_JOBS", "4")))
    run.add_argument("--window", type=float, default=250.0, help="own part of a window, um")
    run.add_argument("--reach", type=float, default=REACH)
    run.add_argument("--timeout", type=float, default=3600.0, help="seconds a window")
    run.add_argument("--area", type=float, nargs=4, help="judge only windows over this box, um")
    timing = sub.add_parser("cost")
    timing.add_argument("gds")
    timing.add_argument("out")
    timing.add_argument("--deck", default=DECK)
    timing.add_argument("--sizes", type=float, nargs="+", default=[250.0, 500.0, 1000.0])
    timing.add_argument("--centre", type=float, nargs=2, default=[1730.64, 865.32])
    timing.add_argument("--limit", type=float, default=2700.0, help="seconds a window")
    timing.add_argument("--parallel", type=int, default=2)
    timing.add_argument("--window", type=float, default=250.0, help="own part of the check's windows, um")
    timing.add_argument("--jobs", type=int, default=int(os.environ.get("LATCHUP_JOBS", "4")))
    fit = sub.add_parser("forecast")
    fit.add_argument("gds")
    fit.add_argument("out")
    fit.add_argument("--window", type=float, default=250.0, help="own part of the check's windows, um")
    fit.add_argument("--jobs", type=int, default=int(os.environ.get("LATCHUP_JOBS", "4")))
    extract_only = sub.add_parser("extract")
    extract_only.add_argument("out")
    extract_only.add_argument("--deck", default=DECK)
    args = parser.parse_args()
    if args.command == "check":
        return check(args)
    if args.command == "cost":
        return cost(args)
    if args.command == "forecast":
        return forecast(args)
    text, layers = extract(args.deck)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"{len(layers)} layer statements: {' '.join(layers)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
