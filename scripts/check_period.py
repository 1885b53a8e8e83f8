import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

# Written in parts, so that this file does not hold the values that it looks for.
OLD_NS = "7" ".14"
OLD_PS = "71" "40"
# Either value as a number of its own, with trailing zeros or a unit, never inside a longer number
PATTERN = re.compile(r"(?<![\w.])(?:%s0*|%s(?:\.0*)?)(?!\d|\.\d)" % (re.escape(OLD_NS), OLD_PS))

EXEMPTIONS = [
    ("runs/", "run records", lambda path: path.startswith("runs/")),
    ("README.rst", "release notes", lambda path: path == "README.rst"),
    ("tb/*.sv", "locked bench copies that this project cannot edit; every runner gives them +period_ns",
     lambda path: path.startswith("tb/") and "/" not in path[3:] and path.endswith(".sv")),
]


def count(number, word):
    return "%d %s%s" % (number, word, "" if number == 1 else "s")


def tracked_files(root):
    result = subprocess.run(["git", "ls-files", "-z"], cwd=root, capture_output=True)
    if result.returncode != 0:
        raise RuntimeError("git ls-files in %s: %s" % (root, result.stderr.decode(errors="replace").strip()))
    return [name for name in result.stdout.decode().split("\0") if name]


def folder_files(root):
    names = []
    for folder, subfolders, files in os.walk(root):
        subfolders[:] = sorted(name for name in subfolders if name != ".git")
        for name in sorted(files):
            names.append(os.path.relpath(os.path.join(folder, name), root).replace(os.sep, "/"))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", help="read every file below this folder instead of the files that git tracks")
    args = parser.parse_args()

    try:
        if args.root:
            root = Path(args.root)
            if not root.is_dir():
                raise RuntimeError("no folder %s" % root)
            names = folder_files(root)
        else:
            root = Path(__file__).resolve().parent.parent
            names = tracked_files(root)
    except (OSError, RuntimeError) as error:
        print("FAIL the files cannot be listed: %s" % error)
        return 1
    if not names:
        print("FAIL no files to read below %s" % root)
        return 1

    # READ
    hits = []
    exempted = {label: [] for label, _, _ in EXEMPTIONS}
    unreadable = []
    binary = []
    read = 0
    for name in names:
        try:
            data = (root / name).read_bytes()
        except OSError as error:
            unreadable.append("%s: %s" % (name, error.strerror or error))
            continue
        read += 1
        if b"\0" in data:
            binary.append(name)
            continue
        for number, line in enumerate(data.decode("utf-8", errors="replace").splitlines(), 1):
            if not PATTERN.search(line):
                continue
            hit = "%s:%d: %s" % (name, number, line.strip()[:120])
            label = next((label for label, _, held in EXEMPTIONS if held(name)), None)
            if label:
                exempted[label].append(hit)
            else:
                hits.append(hit)

    # REPORT
    for hit in hits:
        print(hit)
    for label, reason, _ in EXEMPTIONS:
        files = sorted({hit.split(":", 1)[0] for hit in exempted[label]})
        where = (": " + ", ".join(files)) if 0 < len(files) <= 5 else ""
        print("EXEMPT %s (%s): %s in %s not held%s" % (
            label, reason, count(len(exempted[label]), "line"), count(len(files), "file"), where))
    if binary:
        print("SKIP %s with binary content: %s" % (count(len(binary), "file"), ", ".join(binary)))
    for problem in unreadable:
        print("FAIL cannot read %s" % problem)
    if hits:
        print("FAIL a period of %s ns or %s ps left on %s in %s" % (
            OLD_NS, OLD_PS, count(len(hits), "line"), count(len({hit.split(":", 1)[0] for hit in hits}), "file")))
    if hits or unreadable:
        return 1
    print("PASS no period of %s ns or %s ps in %s read" % (OLD_NS, OLD_PS, count(read, "file")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
