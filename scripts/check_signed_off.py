import hashlib
import json
import pathlib
import sys

from check_ir_drop import whole_runs


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def judge(level, path):
    """Failures of one level: a run that did not pass, or an input that is not the one it judged."""
    try:
        report = json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        print(f"FAIL {level}: no readable sign-off report {path} ({error})")
        return 1
    if report.get("verdict") != "PASS":
        print(f"FAIL {level}: {path} gives {report.get('verdict')}, not PASS")
        return 1
    inputs = report.get("inputs") or {}
    if not inputs:
        print(f"FAIL {level}: {path} lists no inputs")
        return 1

    failures = 0
    for name, judged in sorted(inputs.items()):
        current = pathlib.Path(name)
        if not current.is_file():
            print(f"FAIL {level}: {name} is gone since sign-off")
            failures += 1
        elif sha256(current) != judged:
            print(f"FAIL {level}: {name} has changed since sign-off")
            failures += 1
    if not failures:
        print(f"PASS {level}: {path}, verdict PASS, all {len(inputs)} inputs as judged")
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
    print(f"Signed-off check: {failed} failed" if failed else "Signed-off check: every level as judged")
    sys.exit(1 if failed else 0)
