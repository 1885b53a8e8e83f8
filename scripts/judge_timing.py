import pathlib
import sys

CORNERS = ["slow", "fast", "typ"]
INSERTION_NS = 5.1
SKEW_NS = 0.7
SHIFT_PERIOD_NS = 40.0
SHIFT_CORNERS = [("slow", "max", "setup"), ("fast", "min", "hold")]
TILE_SCAN_PINS = 16
PICOFARADS = {"PF": 1.0, "FF": 0.001}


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


# PARASITICS
def planned(folder):
    """The reads that time_levels.sh chose, by corner and session."""
    path = folder / "parasitics.txt"
    if not path.exists():
        return {}, [f"no list of parasitics {path}"]
    plan, problems = {}, []
    for line in path.read_text(errors="replace").splitlines():
        words = line.split()
        try:
            corner, session, instance, origin, scale, spef = words
            plan.setdefault((corner, session), []).append((instance, spef, origin, float(scale)))
        except ValueError:
            problems.append(f"unparsed line in {path}: {line!r}")
    return plan, problems


def reads(path):
    """The reads that a session logged, each with its capacitance unit in pF."""
    if not path.exists():
        return [], [f"no session log {path}"]
    found, problems = [], []
    for line in path.read_text(errors="replace").splitlines():
        if not line.startswith("parasitics "):
            continue
        words = line.split()
        try:
            instance, spef, key, value, unit = words[1:]
            if key != "C_UNIT":
                raise ValueError
            found.append((instance, spef, float(value) * PICOFARADS[unit.upper()]))
        except (KeyError, ValueError):
            problems.append(f"unparsed line in {path}: {line!r}")
    return found, problems


def parasitics(folder, corner, sessions):
    plan, problems = planned(folder)
    rows = [row for session in sessions for row in plan.get((corner, session), [])]
    expected = rows[0][3] if rows else None
    used = {}
    counts = []
    for session in sessions:
        path = folder / f"{corner}_{session}.log"
        wanted = plan.get((corner, session), [])
        found, unparsed = reads(path)
        problems += unparsed
        if not wanted:
            problems.append(f"parasitics.txt lists no read for the {session} session")
        if not found:
            problems.append(f"the {session} session read no SPEF, see {path}")
            continue
        if [read[:2] for read in found] != [row[:2] for row in wanted]:
            problems.append(f"the {session} session read other files than parasitics.txt lists, see {path}")
            continue
        for (instance, spef, scale), (_, _, origin, corner_scale) in zip(found, wanted):
            used["top" if session != "tile" and instance == "-" else "tile"] = (spef, scale, origin)
            if origin != "given" and abs(scale - corner_scale) > 1e-6:
                problems.append(f"the {session} session read {spef} at C_UNIT {scale:g} pF, not {corner_scale:g}")

        drivers = figures(path)
        total, left = number(drivers, "drivers"), number(drivers, "drivers_unannotated")
        if total is None or left is None:
            problems.append(f"no count of drivers without parasitics in {path}")
            continue
        counts.append(f"{session} {left:.0f} of {total:.0f}")
        if total > 0 and left >= total:
            problems.append(f"the {session} session's SPEF gave no driver parasitics, see {path}")

    parts = []
    for level in ("tile", "top"):
        if level in used:
            spef, scale, origin = used[level]
            note = {"given": " given on the command line", "estimate": " estimated at placement"}.get(origin, "")
            parts.append(f"{level} {spef} at {scale:g}{note}")
    if any(origin == "given" for _, _, origin in used.values()):
        parts.append("a file given on the command line is not held to the scale")
    scale = "none" if expected is None else f"{expected:g}"
    failures = judge(not problems, f"{corner} parasitics, C_UNIT scale {scale} at this corner: " + ", ".join(parts))
    for problem in problems:
        print(f"     {problem}")
    if counts:
        print(f"     {corner}: drivers without parasitics: " + ", ".join(counts))
    return failures


# FLAT TIMING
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

    for corner in CORNERS:
        failures += parasitics(folder, corner, ["tile", "top", "flat"])

    print()
    print(f"{'corner':7} {'check':6} {'level':5} {'own, ns':>8} {'flat, ns':>9} {'change':>8}  worst flat endpoint")
    for corner, check, level, mine, seen, change, where in rows:
        print(f"{corner:7} {check:6} {level:5} {show(mine):>8} {show(seen):>9} {show(change):>8}  {where}")
    return failures


# FLAT TIMING IN SHIFT MODE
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

    for corner, _, _ in SHIFT_CORNERS:
        failures += parasitics(folder, corner, ["flat"])

    print()
    print(f"{'corner':7} {'check':6} {'path':10} {'slack, ns':>9}  worst path")
    for corner, check, what, slack, start, end in rows:
        where = f"{start} to {end}" if end else start
        print(f"{corner:7} {check:6} {what:10} {show(slack):>9}  {where}")
    return failures


def show_count(value):
    return "none" if value is None else f"{value:.0f}"


# CLOCK TREE
def clock(folder):
    failures = parasitics(folder, "slow", ["flat"])
    both = figures(folder / "slow_flat.log")
    if not both:
        return failures + judge(False, f"no flat session at the slow corner, see {folder}/slow_flat.log")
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
