#!/usr/bin/env python3

import argparse
import json
import re
import sys

FIGURES = ("power_mw", "macro_power_mw", "clock_power_mw", "workload_ns")


def read_run(path, workload, problems):
    try:
        with open(path) as text:
            report = json.load(text)
    except (OSError, ValueError) as error:
        problems.append("%s: %s" % (path, error))
        return None
    figures = report.get("figures", {})
    power = report.get("checks", {}).get("power")
    if power is None:
        problems.append("%s: no power check" % path)
        return None
    if power.get("status") != "pass":
        problems.append("%s: power check %s" % (path, power.get("status")))
    run = {"path": path, "name": report.get("name", "?")}
    for name in FIGURES:
        value = figures.get(name)
        if not isinstance(value, (int, float)):
            problems.append("%s: no figure %s" % (path, name))
            return None
        run[name] = float(value)

    # The bench run that gave the activity, and its window
    texts = [item.get("text", "") for item in power.get("items", [])] + power.get("notes", [])
    found = [re.search(r" on the run (\S+),", text) for text in texts]
    names = [match.group(1) for match in found if match]
    if names != ["test=" + workload]:
        problems.append("%s: power of the run %s, expected test=%s" % (path, names or "?", workload))
    window = [re.search(r"counted from (\S+) to (\S+) ns", text) for text in texts]
    window = [match.groups() for match in window if match]
    run["window"] = "%s to %s ns" % window[0] if window else "?"
    if not window:
        problems.append("%s: no activity window in the power notes" % path)

    # What a hardened block counted with, at the top
    run["levels"] = {}
    for text in texts:
        match = re.search(r"each (\S+) counts with the ([0-9.]+) mW of its own run", text)
        if match:
            run["levels"][match.group(1)] = float(match.group(2))
    return run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--full", nargs=2, required=True, metavar=("TOP", "PART"),
                        help="report.json of the top's and the partition's full-load runs")
    parser.add_argument("--partial", nargs=2, required=True, metavar=("TOP", "PART"))
    parser.add_argument("--idle", nargs=2, required=True, metavar=("TOP", "PART"))
    parser.add_argument("--workloads", nargs=3, default=["workload", "partial", "idle"],
                        help="bench runs of the full, partial and idle reports")
    parser.add_argument("--partition", default="bti_partition")
    parser.add_argument("--copies", type=int, required=True, help="partitions in the top")
    parser.add_argument("--own-macro-limit", type=float, default=1.0,
                        help="most the top's own SRAMs may draw, in mW")
    parser.add_argument("--idle-limit", type=float, default=15.0)
    parser.add_argument("--partial-limit", type=float, default=40.0)
    args = parser.parse_args()

    problems = []
    block = {}
    print("%-8s %-14s %10s %10s %10s %12s  %s" % ("run", "level", "power mW", "macro mW", "clock mW",
                                                   "workload ns", "window"))
    for load, paths, workload in zip(("full", "partial", "idle"), (args.full, args.partial, args.idle),
                                     args.workloads):
        top = read_run(paths[0], workload, problems)
        part = read_run(paths[1], workload, problems)
        if top is None or part is None:
            continue
        for run in (top, part):
            print("%-8s %-14s %10.3f %10.3f %10.3f %12.0f  %s" % (load, run["name"], run["power_mw"],
                  run["macro_power_mw"], run["clock_power_mw"], run["workload_ns"], run["window"]))

        # The top must count each partition with the partition's run of the same workload.
        # Either the top names the partition run it counted, or the partition's power came in
        # through power.macro_mw, and then the top's macros hold it and the top's own two SRAMs.
        counted = top["levels"].get(args.partition)
        if counted is not None and abs(counted - part["power_mw"]) > 0.005:
            problems.append("%s: %s counted with %.2f mW, its %s run gives %.3f mW"
                            % (top["path"], args.partition, counted, workload, part["power_mw"]))
        own_macros = top["macro_power_mw"] - args.copies * part["power_mw"]
        print("%-8s top macros %.3f mW = %d x %.3f mW of the partition + %.3f mW of its own (%s)" % (
            load, top["macro_power_mw"], args.copies, part["power_mw"], own_macros,
            "its own run" if counted is not None else "power.macro_mw"))
        if own_macros < -0.005 or own_macros > args.own_macro_limit:
            problems.append("%s: macro power %.3f mW is not %d partitions of %.3f mW and the top's SRAMs"
                            % (top["path"], top["macro_power_mw"], args.copies, part["power_mw"]))

        # Standard cells: the top's own and those of every partition
        cells = (top["power_mw"] - top["macro_power_mw"]
                 + args.copies * (part["power_mw"] - part["macro_power_mw"]))
        block[load] = (top["power_mw"], cells)
        print("%-8s block %.3f mW, standard cells %.3f mW (top %.3f + %d x %.3f)" % (
            load, top["power_mw"], cells, top["power_mw"] - top["macro_power_mw"], args.copies,
            part["power_mw"] - part["macro_power_mw"]))

    # TARGETS
    if all(load in block for load in ("full", "partial", "idle")):
        full = block["full"][0]
        idle_ratio = 100.0 * block["idle"][1] / full
        partial_ratio = 100.0 * block["partial"][0] / full
        print("idle standard-cell power: %.3f of %.3f mW, %.2f%% of full load (limit %.0f%%)"
              % (block["idle"][1], full, idle_ratio, args.idle_limit))
        print("partial-load block power: %.3f of %.3f mW, %.2f%% of full load (limit %.0f%%)"
              % (block["partial"][0], full, partial_ratio, args.partial_limit))
        if idle_ratio > args.idle_limit:
            problems.append("idle standard-cell power %.2f%% of full load" % idle_ratio)
        if partial_ratio > args.partial_limit:
            problems.append("partial-load block power %.2f%% of full load" % partial_ratio)
    else:
        problems.append("a run's figures are missing, so no ratio is given")

    for problem in problems:
        print("ERROR " + problem)
    if problems:
        sys.exit(1)
    print("POWER TARGETS PASS")


if __name__ == "__main__":
    main()
