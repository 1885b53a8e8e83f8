import json
import pathlib
import re
import sys

SHARE_PCT = 1.5


def whole_runs(folder, level):
    """Reports of whole sign-off runs of one level, newest first. An early run, or one that left checks out, is not whole."""
    found = []
    for path in pathlib.Path(folder).glob("*/report.json"):
        try:
            report = json.loads(path.read_text())
        except (OSError, ValueError):
            continue
        if report.get("top") == level and not report.get("early") and not report.get("not_run"):
            found.append((path.stat().st_mtime, path))
    return [path for _, path in sorted(found, reverse=True)]


def judge(level, path):
    try:
        report = json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        print(f"FAIL {level}: no readable sign-off report {path} ({error})")
        return 1
    check = report.get("checks", {}).get("ir")
    if not check:
        print(f"FAIL {level}: {path} has no ir check")
        return 1
    drops = [item for item in check.get("items", []) if item.get("name", "").startswith("drop/")]
    if check.get("status") not in ("pass", "fail") or not drops:
        texts = "; ".join(item.get("text", "") for item in check.get("items", []))
        print(f"FAIL {level}: the ir check of {path} did not measure ({check.get('status')}: {texts})")
        return 1

    failures = 0
    figures = report.get("figures", {})
    print(f"     {level}: {path}, verdict {report.get('verdict')}, ir_drop_pct {figures.get('ir_drop_pct')}, "
          f"ir_drop_mv {figures.get('ir_drop_mv')}")
    for item in drops:
        rail = item["name"].split("/", 1)[1]
        match = re.match(r"\s*([-+0-9.eE]+)", item.get("text", ""))
        if not match:
            print(f"FAIL {level} {rail}: no drop in '{item.get('text')}'")
            failures += 1
            continue
        share = float(match.group(1))
        ok = share <= SHARE_PCT
        print(f"{'PASS' if ok else 'FAIL'} {level} {rail}: drop {share:.3g}% against its share of {SHARE_PCT}% "
              f"(sign-off: {item['text']})")
        failures += 0 if ok else 1
    return failures


if __name__ == "__main__":
    folder = sys.argv[1]
    failed = 0
    for argument in sys.argv[2:]:
        level, _, given = argument.partition("=")
        if given:
            failed += judge(level, given)
            continue
        runs = whole_runs(folder, level)
        if not runs:
            print(f"FAIL {level}: no whole sign-off run under {folder}")
            failed += 1
        else:
            failed += judge(level, runs[0])
    print(f"IR drop check: {failed} failed" if failed else "IR drop check: all rails within their share")
    sys.exit(1 if failed else 0)
