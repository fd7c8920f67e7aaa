#!/usr/bin/env python3
"""Fail on negative slack, overflow or router violations at the last stage a level reached."""
import argparse
import pathlib
import re
import sys


def pending_keys(path):
    keys = set()
    if path and pathlib.Path(path).exists():
        for line in pathlib.Path(path).read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def listed(keys, level, check):
    # The project's own key, without a colon: stage/LEVEL/CHECK
    return f"stage/{level}/{check}" in keys


def last_stage(reports, suffix):
    """Every report of this kind from the last stage that wrote one."""
    stages = {}
    for path in reports.glob(f"*_{suffix}.txt"):
        match = re.match(r"(\d+)_", path.name)
        if match:
            stages.setdefault(int(match.group(1)), []).append(path)
    return sorted(stages[max(stages)]) if stages else []


def worst_slack(path):
    slacks = [float(m.group(1)) for m in re.finditer(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", path.read_text(), re.M)]
    if not slacks:
        raise ValueError(f"{path}: no slack line")
    return min(slacks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending")
    parser.add_argument("pairs", nargs="+", help="LEVEL REPORT_FOLDER ...")
    args = parser.parse_args()
    keys = pending_keys(args.pending)
    failures = 0
    for level, folder in zip(args.pairs[0::2], args.pairs[1::2]):
        reports = pathlib.Path(folder)
        for suffix, check in (("setup", "slack"), ("hold", "slack")):
            paths = last_stage(reports, suffix)
            if not paths:
                if suffix == "setup":
                    print(f"FAIL {level}: no setup report in {reports}")
                    failures += 1
                continue
            slack, path = min((worst_slack(path), path) for path in paths)
            state = "ok" if slack >= 0 else ("listed" if listed(keys, level, check) else "FAIL")
            print(f"{state:6} {level} {path.name}: worst {suffix} slack {slack:+.3f} ns")
            failures += state == "FAIL"
        for path in sorted(reports.glob("*_route_summary.txt")):
            text = path.read_text()
            for name, check in (("overflow", "overflow"), ("violations", "violations")):
                match = re.search(rf"^{name}\s+(\d+)", text, re.M)
                if match is None:
                    print(f"FAIL {level} {path.name}: no '{name}' line")
                    failures += 1
                    continue
                count = int(match.group(1))
                state = "ok" if count == 0 else ("listed" if listed(keys, level, check) else "FAIL")
                print(f"{state:6} {level} {path.name}: {name} {count}")
                failures += state == "FAIL"
    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
