#!/usr/bin/env python3
"""Fail on negative slack, overflow, router violations, antenna faults or unrouted nets."""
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


def stage_number(path):
    match = re.match(r"(\d+)_", path.name)
    return int(match.group(1)) if match else None


def last_stage(reports, suffix):
    """Every report of this kind from the last stage that wrote one, and that stage's number."""
    stages = {}
    for path in reports.glob(f"*_{suffix}.txt"):
        number = stage_number(path)
        if number is not None:
            stages.setdefault(number, []).append(path)
    if not stages:
        return None, []
    last = max(stages)
    return last, sorted(stages[last])


def worst_slack(path):
    slacks = [float(m.group(1)) for m in re.finditer(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", path.read_text(), re.M)]
    if not slacks:
        raise ValueError(f"{path}: no slack line")
    return min(slacks)


def counts(path):
    """The 'name count' lines of a stage summary."""
    found = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"(\w+) (\d+)", line.strip())
        if match:
            found[match.group(1)] = int(match.group(2))
    return found


class Level:
    def __init__(self, name, reports, keys):
        self.name = name
        self.reports = reports
        self.keys = keys
        self.failures = 0

    def judge(self, what, count, check):
        state = "ok" if count == 0 else ("listed" if listed(self.keys, self.name, check) else "FAIL")
        print(f"{state:6} {self.name} {what}")
        self.failures += state == "FAIL"

    def fail(self, message):
        print(f"FAIL   {self.name}: {message}")
        self.failures += 1

    def slack(self):
        # Setup and hold of the last stage that reports setup: a stage after the clock tree
        # reports both, and a missing hold report fails.
        setup_stage, setup_paths = last_stage(self.reports, "setup")
        if not setup_paths:
            self.fail(f"no setup report in {self.reports}")
            return
        hold_stage, hold_paths = last_stage(self.reports, "hold")
        if hold_stage != setup_stage:
            self.fail(f"no hold report from stage {setup_stage}, the last that reports setup")
        for paths, kind in ((setup_paths, "setup"), (hold_paths if hold_stage == setup_stage else [], "hold")):
            if paths:
                slack, path = min((worst_slack(path), path) for path in paths)
                self.judge(f"{path.name}: worst {kind} slack {slack:+.3f} ns", int(slack < 0), "slack")

    def routing(self):
        # Overflow of the global route before detailed routing
        for path in sorted(self.reports.glob("*_route_summary.txt")):
            found = counts(path)
            if "overflow" not in found:
                self.fail(f"{path.name}: no 'overflow' line")
            else:
                self.judge(f"{path.name}: overflow {found['overflow']}", found["overflow"], "overflow")

        # Router markers and antenna faults of the last stage that routed
        routed = [path for path in self.reports.glob("*_summary.txt")
                  if stage_number(path) is not None and "violations" in counts(path)]
        if not routed:
            self.fail(f"no routing summary in {self.reports}")
        else:
            path = max(routed, key=stage_number)
            found = counts(path)
            for name in ("violations", "antennas"):
                if name not in found:
                    self.fail(f"{path.name}: no '{name}' line")
                else:
                    self.judge(f"{path.name}: {name} {found[name]}", found[name], name)

        # Unrouted nets in the final database
        finished = [path for path in self.reports.glob("*_summary.txt")
                    if stage_number(path) is not None and "unrouted" in counts(path)]
        if not finished:
            self.fail(f"no count of unrouted nets in {self.reports}")
        else:
            path = max(finished, key=stage_number)
            self.judge(f"{path.name}: unrouted {counts(path)['unrouted']}", counts(path)["unrouted"], "unrouted")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending")
    parser.add_argument("pairs", nargs="+", help="LEVEL REPORT_FOLDER ...")
    args = parser.parse_args()
    keys = pending_keys(args.pending)
    failures = 0
    for name, folder in zip(args.pairs[0::2], args.pairs[1::2]):
        level = Level(name, pathlib.Path(folder), keys)
        level.slack()
        level.routing()
        failures += level.failures
    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
