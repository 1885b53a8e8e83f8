#!/usr/bin/env python3
import argparse
import math
import re
import sys

STAGES = ["placement", "cts", "global_route"]


# ENDPOINT SLACKS
# Recovery and removal checks form the group asynchronous. They are kept apart from setup.
def slacks(path, recovery=False):
    found = {}
    for group, body in re.findall(r"^max_delay/setup group (\S+)\n(.*?)(?=^max_delay/setup group|\Z)",
                                  open(path).read(), re.M | re.S):
        if (group == "asynchronous") != recovery:
            continue
        for endpoint, slack in re.findall(r"^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)", body, re.M):
            found[endpoint] = min(float(slack), found.get(endpoint, math.inf))
    if not found:
        sys.exit(f"derive_margins: no endpoint in {path}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--worst", type=int, default=500)
    parser.add_argument("--step", type=float, default=0.05, help="margins are rounded up to this, in ns")
    parser.add_argument("--level", required=True, help="acq_tile or acq_top, whose written margins bound the window")
    parser.add_argument("--margins", default="flow/rc/stage_margin.tcl")
    args = parser.parse_args()

    # WRITTEN MARGINS
    written = re.search(rf"^\s*{args.level}\s*\{{([^}}]*)\}}", open(args.margins).read(), re.M)
    if not written:
        sys.exit(f"derive_margins: no margins of {args.level} in {args.margins}")
    written = {stage: float(value) for stage, value in re.findall(r"(\w+) ([\d.]+)", written.group(1))}
    if set(written) != set(STAGES):
        sys.exit(f"derive_margins: {args.margins} gives {sorted(written)} for {args.level}, not {STAGES}")

    extracted = slacks(f"{args.folder}/extracted.rpt")
    extracted_recovery = slacks(f"{args.folder}/extracted.rpt", recovery=True)
    critical = sorted(extracted, key=extracted.get)[:args.worst]
    lines = [f"extracted: {len(extracted)} setup endpoints, WNS {min(extracted.values()):+.3f} ns, "
             f"recovery {min(extracted_recovery.values()):+.3f} ns"]
    for stage in STAGES:
        timed = slacks(f"{args.folder}/{stage}.rpt")
        missing = [endpoint for endpoint in critical if endpoint not in timed]
        if missing:
            sys.exit(f"derive_margins: {len(missing)} endpoints, such as {missing[0]}, not timed at {stage}")
        # An endpoint with more slack at the stage than the stage's worst plus its margin is left
        # out: the later repairs may spend that slack down to their own margins, which their
        # checks hold, so its loss measures that spending and not what this margin must cover.
        window = min(timed.values()) + written[stage]
        near = [endpoint for endpoint in critical if timed[endpoint] <= window]
        loss = sorted(timed[endpoint] - extracted[endpoint] for endpoint in near)
        every = sorted(timed[endpoint] - extracted[endpoint] for endpoint in extracted if endpoint in timed)
        worst = min(timed.values()) - min(extracted.values())
        margin = math.ceil(max(loss[-1], worst) / args.step - 1e-9) * args.step
        recovery = slacks(f"{args.folder}/{stage}.rpt", recovery=True)
        recovery_loss = max(recovery[endpoint] - extracted_recovery[endpoint]
                            for endpoint in extracted_recovery if endpoint in recovery)
        lines.append(f"{stage}: WNS {min(timed.values()):+.3f} ns, WNS loss to extracted {worst:+.3f} ns, "
                     f"loss at {len(near)} of the {args.worst} worst endpoints within {written[stage]:.2f} ns of the "
                     f"stage's worst {loss[0]:+.3f} to {loss[-1]:+.3f} ns "
                     f"(median {loss[len(loss) // 2]:+.3f}), at all {len(every)} endpoints up to {every[-1]:+.3f} ns, "
                     f"margin {margin:.2f} ns; recovery WNS {min(recovery.values()):+.3f} ns, "
                     f"loss up to {recovery_loss:+.3f} ns")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
