#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys


def level_power(folder, name, hardened):
    with open(os.path.join(folder, name + ".json")) as text:
        groups = json.load(text)
    with open(os.path.join(folder, name + ".json.macros")) as text:
        macros = {m["name"]: m for m in json.load(text)}
    with open(os.path.join(folder, name + ".json.masters")) as text:
        masters = json.load(text)
    total = groups["Total"]["total"]
    sram = sum(m["total"] for n, m in macros.items() if masters[n] not in hardened)
    return total - sram, sram


def window(folder):
    with open(os.path.join(folder, "sim.log")) as text:
        for line in text:
            found = re.match(r"WINDOW (\w+) (\d+) (\d+) ps, (\d+) clk cycles.*, (\d+) bench errors", line)
            if found:
                return found.groups()
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--full", required=True, help="folder of the full-load run")
    parser.add_argument("--partial", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--levels", nargs="+", required=True, help="level instances: top first, then the partitions")
    parser.add_argument("--hardened", nargs="+", default=["bti_partition"], help="masters that are levels, not SRAMs")
    parser.add_argument("--macros", type=int, default=30, help="SRAMs in the block")
    parser.add_argument("--idle-limit", type=float, default=15.0)
    parser.add_argument("--partial-limit", type=float, default=40.0)
    args = parser.parse_args()

    problems = []
    runs = {"full": args.full, "partial": args.partial, "idle": args.idle}
    figures = {}
    print("%-8s %-10s %12s %12s %12s" % ("run", "level", "cells mW", "SRAM mW", "total mW"))
    for run, folder in runs.items():
        found = window(folder)
        if found is None:
            problems.append("%s: no power window in %s/sim.log" % (run, folder))
            continue
        test, start, end, cycles, errors = found
        if int(errors) != 0:
            problems.append("%s: the bench failed before the end of its window" % run)
        cells = 0.0
        sram = 0.0
        for level in args.levels:
            level_cells, level_sram = level_power(folder, level, args.hardened)
            cells += level_cells
            sram += level_sram
            print("%-8s %-10s %12.3f %12.3f %12.3f" % (run, level, 1e3 * level_cells, 1e3 * level_sram,
                                                       1e3 * (level_cells + level_sram)))
        figures[run] = (cells, sram)
        print("%-8s %-10s %12.3f %12.3f %12.3f  (%s, %.3f to %.3f us, %s clk cycles)" % (
            run, "block", 1e3 * cells, 1e3 * sram, 1e3 * (cells + sram), test, int(start) / 1e6, int(end) / 1e6, cycles))

    # MACROS IN IDLE
    deselected = 0
    for level in args.levels:
        with open(os.path.join(args.idle, level + ".enables.json")) as text:
            enables = json.load(text)
        for macro, pins in sorted(enables.items()):
            low = all(value is not None and value["T1"] == 0 and value["TX"] == 0 for value in pins.values())
            if low and len(pins) == 2:
                deselected += 1
            else:
                problems.append("idle: %s/%s enables not low throughout: %s" % (level, macro, pins))
    print("idle: %d of %d SRAMs with A_MEN and A_BIST_MEN low throughout the window" % (deselected, args.macros))
    if deselected != args.macros:
        problems.append("idle: %d SRAMs deselected, expected %d" % (deselected, args.macros))

    # TARGETS
    if all(run in figures for run in runs):
        full_cells, full_sram = figures["full"]
        idle_ratio = 100.0 * figures["idle"][0] / full_cells
        partial_ratio = 100.0 * sum(figures["partial"]) / (full_cells + full_sram)
        print("idle standard-cell power: %.1f%% of full load (limit %.0f%%)" % (idle_ratio, args.idle_limit))
        print("partial-load block power: %.1f%% of full load (limit %.0f%%)" % (partial_ratio, args.partial_limit))
        if idle_ratio > args.idle_limit:
            problems.append("idle standard-cell power %.1f%% of full load" % idle_ratio)
        if partial_ratio > args.partial_limit:
            problems.append("partial-load block power %.1f%% of full load" % partial_ratio)

    for problem in problems:
        print("ERROR " + problem)
    if problems:
        sys.exit(1)
    print("POWER PASS")


if __name__ == "__main__":
    main()
