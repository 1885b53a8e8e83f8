import pathlib
import re
import sys

CORNERS = ["slow", "fast", "typ"]
INSERTION_NS = 5.1
SKEW_NS = 0.7
SHIFT_PERIOD_NS = 40.0
SHIFT_CORNERS = [("slow", "max", "setup"), ("fast", "min", "hold")]
TILE_SCAN_PINS = 16


def figures(path):
    found = {}
    if not path.exists():
        return found
    for line in path.read_text(errors="replace").splitlines():
        words = line.split()
        if len(words) >= 3 and words[0] == "figure":
            found[" ".join(words[1:-1])] = words[-1]
    return found


def number(table, name):
    try:
        return float(table[name])
    except (KeyError, ValueError):
        return None


def show(value):
    return "none" if value is None else f"{value:+.3f}"


def judge(ok, text):
    print(("PASS " if ok else "FAIL ") + text)
    return 0 if ok else 1


def flat(folder):
    failures = 0
    rows = []
    for corner in CORNERS:
        own = {level: figures(folder / f"{corner}_{level}.log") for level in ("tile", "top")}
        both = figures(folder / f"{corner}_flat.log")
        for side, check in (("max", "setup"), ("min", "hold")):
            engine = number(both, f"slack_{side}")
            parts = []
            for level in ("tile", "top"):
                mine = number(own[level], f"slack_{side}")
                seen = number(both, f"slack_{side}_{level}")
                change = None if mine is None or seen is None else seen - mine
                rows.append((corner, check, level, mine, seen, change, both.get(f"slack_{side}_{level}_at", "")))
                parts.append(f"{level} {show(seen)} against its own {show(mine)}")
                if mine is None or seen is None:
                    failures += judge(False, f"{corner} {check}: no figure for the {level}, see {folder}/{corner}_*.log")
            ideal = " (ideal clocks)" if both.get("clock_tree_built") == "0" else ""
            failures += judge(engine is not None and engine >= 0,
                              f"{corner} {check} flat {show(engine)} ns{ideal}: " + ", ".join(parts))

    print()
    for corner in CORNERS:
        notes = []
        for level in ("tile", "top", "flat"):
            path = folder / f"{corner}_{level}.log"
            text = path.read_text(errors="replace") if path.exists() else ""
            match = re.search(r"(\d+) nets have no parasitics", text)
            notes.append(f"{level} {match.group(1) if match else 0}")
        print(f"     {corner}: nets without parasitics: " + ", ".join(notes))
    print(f"{'corner':7} {'check':6} {'level':5} {'own, ns':>8} {'flat, ns':>9} {'change':>8}  worst flat endpoint")
    for corner, check, level, mine, seen, change, where in rows:
        print(f"{corner:7} {check:6} {level:5} {show(mine):>8} {show(seen):>9} {show(change):>8}  {where}")
    return failures


def shift(folder):
    failures = 0
    rows = []
    for corner, side, check in SHIFT_CORNERS:
        path = folder / f"{corner}_flat.log"
        both = figures(path)
        if not both:
            failures += judge(False, f"{corner} {check} flat shift: no session, see {path}")
            continue
        period = number(both, "clock_period_clk")
        if period != SHIFT_PERIOD_NS:
            failures += judge(False, f"{corner} {check} flat shift: clk period {show(period)} ns, not the "
                                     f"shift mode's {SHIFT_PERIOD_NS}, see {path}")
            continue
        engine = number(both, f"slack_{side}")
        tile = number(both, f"slack_{side}_tile")
        top = number(both, f"slack_{side}_top")
        ideal = " (ideal clocks)" if both.get("clock_tree_built") == "0" else ""
        failures += judge(None not in (engine, tile, top) and engine >= 0,
                          f"{corner} {check} flat shift {show(engine)} ns{ideal}: tile {show(tile)}, top {show(top)}")
        rows.append((corner, check, "tile", tile, both.get(f"slack_{side}_tile_at", ""), ""))
        rows.append((corner, check, "top", top, both.get(f"slack_{side}_top_at", ""), ""))

        for kind in ("entry", "exit"):
            name = f"scan_{kind}_{side}"
            slack = number(both, name)
            pins = number(both, f"{name}_pins")
            timed = number(both, f"{name}_timed")
            start = both.get(f"{name}_from", "?")
            end = both.get(f"{name}_to", "?")
            ok = slack is not None and slack >= 0 and pins == TILE_SCAN_PINS and timed == pins
            count = f"{show_count(timed)} of {show_count(pins)} tile pins timed, {TILE_SCAN_PINS} expected"
            failures += judge(ok, f"{corner} {check} tile scan {kind} {show(slack)} ns: {start} to {end} ({count})")
            rows.append((corner, check, f"scan {kind}", slack, start, end))

    print()
    for corner, _, _ in SHIFT_CORNERS:
        path = folder / f"{corner}_flat.log"
        match = re.search(r"(\d+) nets have no parasitics", path.read_text(errors="replace") if path.exists() else "")
        print(f"     {corner}: nets without parasitics: flat {match.group(1) if match else 0}")
    print(f"{'corner':7} {'check':6} {'path':10} {'slack, ns':>9}  worst path")
    for corner, check, what, slack, start, end in rows:
        where = f"{start} to {end}" if end else start
        print(f"{corner:7} {check:6} {what:10} {show(slack):>9}  {where}")
    return failures


def show_count(value):
    return "none" if value is None else f"{value:.0f}"


def clock(folder):
    both = figures(folder / "slow_flat.log")
    if not both:
        return judge(False, f"no flat session at the slow corner, see {folder}/slow_flat.log")
    failures = 0
    flops = int(number(both, "clock_flops") or 0)
    srams = int(number(both, "clock_srams") or 0)
    earliest = number(both, "clock_flop_earliest")
    latest = number(both, "clock_flop_latest")
    sram_earliest = number(both, "clock_sram_earliest")
    sram_latest = number(both, "clock_sram_latest")
    built = both.get("clock_tree_built") == "1"
    failures += judge(built, f"clock tree built ({both.get('clock_port_sinks', '?')} sinks on the clk port's net)")
    failures += judge(flops > 0 and srams > 0, f"{flops} flop and {srams} SRAM clock pins on clk")
    if None in (earliest, latest, sram_earliest, sram_latest):
        return failures + judge(False, "no clock arrivals")
    insertion = max(latest, sram_latest)
    where = both["clock_flop_latest_at"] if latest >= sram_latest else both["clock_sram_latest_at"]
    failures += judge(insertion <= INSERTION_NS,
                      f"insertion {insertion:.3f} ns at {where}, at most {INSERTION_NS} ns")
    failures += judge(latest - earliest <= SKEW_NS,
                      f"skew {latest - earliest:.3f} ns over {flops} flops ({earliest:.3f} at "
                      f"{both['clock_flop_earliest_at']} to {latest:.3f} at {both['clock_flop_latest_at']}), "
                      f"at most {SKEW_NS} ns")
    print(f"     SRAM clock pins {sram_earliest:.3f} to {sram_latest:.3f} ns, flops {earliest:.3f} to {latest:.3f} ns")
    for name, value in sorted(both.items()):
        if name.startswith("clock_tile_pin "):
            print(f"     {name.split()[1]} {float(value):.3f} ns")
    return failures


if __name__ == "__main__":
    folder, check = pathlib.Path(sys.argv[1]), sys.argv[2]
    judges = {"flat": flat, "shift": shift, "clock": clock}
    if check not in judges:
        sys.exit(f"FAIL unknown check {check}")
    failed = judges[check](folder)
    print(f"{check} timing check: {failed} failed" if failed else f"{check} timing check: all passed")
    sys.exit(1 if failed else 0)
