#!/usr/bin/env python3
"""Table of the changed ends' slack, release against change, from the lines of eco_timing.tcl.

Usage: eco_timing_table.py LINES
"""
import re
import sys

LINE = re.compile(r"^(release|change) (end|clock) (slow|fast) (\S+) (\S+ )?setup (\S+) hold (\S+)$")


def main():
    slack = {}
    ends = []
    clocks = []
    with open(sys.argv[1]) as handle:
        for line in handle:
            found = LINE.match(line.strip())
            if not found:
                sys.exit(f"{sys.argv[1]}: cannot read '{line.strip()}'")
            layout, kind, corner, name, label, setup, hold = found.groups()
            if kind == "end":
                label = label.strip() if label else ""
                if (name, label) not in ends:
                    ends.append((name, label))
            else:
                if label:
                    sys.exit(f"{sys.argv[1]}: cannot read '{line.strip()}'")
                label = "worst of the clock"
                if (name, label) not in clocks:
                    clocks.append((name, label))
            slack[(layout, corner, name, "setup")] = setup
            slack[(layout, corner, name, "hold")] = hold
    columns = [(layout, corner, kind) for layout in ("release", "change") for corner in ("slow", "fast")
               for kind in ("setup", "hold")]
    for column in columns:
        for name, label in ends + clocks:
            if (column[0], column[1], name, column[2]) not in slack:
                sys.exit(f"no {column[0]} {column[1]} {column[2]} slack for {name}")
    print("Slack in ns of each changed end, release (before) and change (after), on extracted wires")
    print(f"{'end':28s} {'register or port':40s} " + " ".join(f"{l[:3]}-{c}-{k:5s}" for l, c, k in columns))
    for name, label in ends + clocks:
        values = [slack[(l, c, name, k)] for l, c, k in columns]
        print(f"{name:28s} {label:40s} " + " ".join(f"{v:>14s}" for v in values))


if __name__ == "__main__":
    main()
