#!/usr/bin/env python3
import argparse
import json
import os
import shlex
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_suffix(".tcl")


def session(folder, parasitics, extra):
    folder.mkdir(parents=True, exist_ok=True)
    env = os.environ | {"PARASITICS": parasitics, "OUT": str(folder)} | extra
    with open(folder / "session.log", "w") as log:
        status = subprocess.run(shlex.split(os.environ["PNR"]) + [str(SCRIPT)], env=env,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    if status:
        sys.exit(f"compare_rc: the {parasitics} session failed; see {folder / 'session.log'}")


def checks(path):
    # Messages that the timer prints while it reports can land ahead of the report.
    text = path.read_text()
    start = text.find('{"checks"')
    return json.loads(text[start:])["checks"] if start >= 0 else []


# DELAYS OF A PATH
# The data delay runs from the launching register's clock pin (or the input port) to the
# endpoint, so that the clock tree's own change is shown apart.
def figures(check):
    clock = check.get("source_clock_path") or []
    data = check["source_path"]
    launch = clock[-1]["arrival"] if clock else data[0]["arrival"]
    capture = (check.get("target_clock_path") or [{"arrival": 0.0}])[-1]["arrival"]
    return {"start": check["startpoint"], "end": check["endpoint"],
            "delay": (check["data_arrival_time"] - launch) * 1e9, "launch": launch * 1e9,
            "capture": capture * 1e9, "slack": check["slack"] * 1e9, "pins": [step["pin"] for step in data]}


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--paths", type=int, default=500)
    parser.add_argument("--limit-pct", type=float, default=5.0)
    args = parser.parse_args()
    out = Path(args.out)

    # EXTRACTED TIMING
    session(out / "extracted", "extracted", {"PATH_COUNT": str(args.paths)})
    # The report gives up to that many paths in each group, so the worst are taken over all
    # groups. Recovery and removal checks (group asynchronous) are no setup paths.
    timed = [figures(check) for check in checks(out / "extracted" / "paths.json")
             if check["path_group"] != "asynchronous"]
    extracted = sorted(timed, key=lambda path: path["slack"])[:args.paths]
    if len(extracted) < args.paths:
        sys.exit(f"compare_rc: {len(extracted)} paths timed, {args.paths} asked for")

    # SAME PATHS WITH GLOBAL-ROUTE PARASITICS
    # Input pins are enough to hold a path: each picks the arc into its cell.
    with open(out / "paths.tcl", "w") as listing:
        for path in extracted:
            pins = path["pins"]
            held = [pins[0]] + [pin for index, pin in enumerate(pins[:-1]) if index % 2 == 1]
            listing.write(" ".join(tcl_word(pin) for pin in held + [pins[-1]]) + "\n")
    session(out / "global_route", "global_route", {"PATH_LIST": str(out / "paths.tcl")})
    estimated = []
    for index in range(len(extracted)):
        found = checks(out / "global_route" / f"path_{index}.json")
        if not found:
            sys.exit(f"compare_rc: path {index} to {extracted[index]['end']} not found with global-route parasitics")
        estimated.append(figures(found[0]))

    # COMPARISON
    rows = []
    for ext, est in zip(extracted, estimated):
        if ext["pins"] != est["pins"]:
            sys.exit(f"compare_rc: path to {ext['end']} took other pins with global-route parasitics")
        rows.append({"end": ext["end"], "ext": ext["delay"], "gr": est["delay"],
                     "error": 100 * (est["delay"] / ext["delay"] - 1),
                     "launch": est["launch"] - ext["launch"], "capture": est["capture"] - ext["capture"],
                     "slack_ext": ext["slack"], "slack_gr": est["slack"]})
    total = 100 * (sum(row["gr"] for row in rows) / sum(row["ext"] for row in rows) - 1)
    worst = max(rows, key=lambda row: abs(row["error"]))
    failing = [row for row in rows if abs(row["error"]) > args.limit_pct]
    mean = sum(row["error"] for row in rows) / len(rows)
    slack_shift = [row["slack_gr"] - row["slack_ext"] for row in rows]

    with open(out / "paths.tsv", "w") as table:
        table.write("endpoint\textracted_ns\tglobal_route_ns\terror_pct\tlaunch_shift_ns\tcapture_shift_ns"
                    "\tslack_extracted_ns\tslack_global_route_ns\n")
        for row in rows:
            table.write(f"{row['end']}\t{row['ext']:.4f}\t{row['gr']:.4f}\t{row['error']:+.2f}\t{row['launch']:+.4f}"
                        f"\t{row['capture']:+.4f}\t{row['slack_ext']:+.4f}\t{row['slack_gr']:+.4f}\n")
    lines = [
        f"paths: {len(rows)} worst setup endpoints, slack {rows[0]['slack_ext']:+.3f} to {rows[-1]['slack_ext']:+.3f} ns extracted",
        f"data delay, all paths: global route {sum(row['gr'] for row in rows):.3f} ns against extracted "
        f"{sum(row['ext'] for row in rows):.3f} ns ({total:+.2f}%)",
        f"data delay per path: mean {mean:+.2f}%, from {min(row['error'] for row in rows):+.2f}% "
        f"to {max(row['error'] for row in rows):+.2f}%",
        f"worst path: {worst['end']} {worst['gr']:.3f} ns against {worst['ext']:.3f} ns ({worst['error']:+.2f}%)",
        f"clock arrival shift: launch {min(row['launch'] for row in rows):+.3f} to {max(row['launch'] for row in rows):+.3f} ns, "
        f"capture {min(row['capture'] for row in rows):+.3f} to {max(row['capture'] for row in rows):+.3f} ns",
        f"slack, global route minus extracted: {min(slack_shift):+.3f} to {max(slack_shift):+.3f} ns",
        f"paths beyond {args.limit_pct:g}%: {len(failing)}",
    ]
    lines += [f"  {row['end']} {row['gr']:.3f} ns against {row['ext']:.3f} ns ({row['error']:+.2f}%)"
              for row in sorted(failing, key=lambda row: -abs(row["error"]))[:12]]
    verdict = "PASS" if not failing and abs(total) <= args.limit_pct else "FAIL"
    lines.append(f"{verdict}: global-route delay {'within' if verdict == 'PASS' else 'not within'} "
                 f"{args.limit_pct:g}% of extracted delay")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(verdict != "PASS")


if __name__ == "__main__":
    main()
