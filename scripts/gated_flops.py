#!/usr/bin/env python3

import argparse
import sys

import netlist


# A bank gate is any gate below the level's root gate: at a level with a root gate a flop needs
# two gates on its clock path, at a level without one a single gate.
def level_counts(graph, has_root_gate):
    flops = 0
    gated = 0
    banked = 0
    for instance in graph.module.instances:
        if instance.kind == "assign" or instance.kind not in graph.cells:
            continue
        if graph.cell(instance).is_flop():
            flops += 1
            root, gates, inversions = netlist.clock_root(graph, instance.pins["CLK"])
            if gates:
                gated += 1
            if len(gates) >= (2 if has_root_gate else 1):
                banked += 1
    return flops, gated, banked


# Every load reached from the clock port through buffers must be a gate's clock pin; cells with
# no output (antenna diodes) load the net but pass nothing on.
def root_gate_problems(graph, port):
    problems = []
    gates = 0
    pending = [port]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in graph.loads.get(net, []):
            if load == "port":
                problems.append("%s reaches output port %s ungated" % (port, pin))
                continue
            cell = graph.cell(load)
            if not cell.outputs():
                continue
            if cell.clock_gate and pin == "CLK":
                gates += 1
            elif cell.is_buffer() or cell.is_inverter():
                pending += [n for p, n in load.pins.items() if p in cell.outputs()]
            else:
                problems.append("%s reaches %s pin %s (%s) before a clock gate" % (port, load.name.lstrip("\\"), pin, load.kind))
    if gates == 0:
        problems.append("%s reaches no clock gate" % port)
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=4, action="append", required=True, metavar=("MODULE", "NETLIST", "COPIES", "ROOT_PORT"),
                        help="a level, its netlist, its number of copies in the block, and the clock port that must "
                             "reach a gate first (- for none)")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--target", type=float, default=90.0, help="least gated share in percent")
    args = parser.parse_args()

    cells = netlist.read_liberty(args.liberty)
    problems = []
    total_flops = 0
    total_gated = 0
    print("%-16s %7s %8s %8s %7s %8s" % ("level", "copies", "flops", "gated", "share", "banked"))
    for name, path, copies, root_port in args.level:
        module = netlist.read_verilog(path)[name]
        graph = netlist.Graph(module, cells, {m: c for m, c in cells.items()})
        flops, gated, banked = level_counts(graph, root_port != "-")
        share = 100.0 * gated / flops if flops else 0.0
        print("%-16s %7s %8d %8d %6.1f%% %8d" % (name, copies, flops, gated, share, banked))
        total_flops += int(copies) * flops
        total_gated += int(copies) * gated
        if root_port != "-":
            found = root_gate_problems(graph, root_port)
            problems += ["%s: %s" % (name, p) for p in found]
            if not found:
                print("%-16s %s reaches only clock gates" % ("", root_port))
    share = 100.0 * total_gated / total_flops if total_flops else 0.0
    print("%-16s %7s %8d %8d %6.1f%%  (target at least %.0f%%)" % ("block", "", total_flops, total_gated, share, args.target))
    if share < args.target:
        problems.append("block: %.1f%% of flops gated, below %.0f%%" % (share, args.target))

    for problem in problems[:20]:
        print("ERROR " + problem)
    if len(problems) > 20:
        print("ERROR and %d more" % (len(problems) - 20))
    if problems:
        sys.exit(1)
    print("GATED FLOPS PASS")


if __name__ == "__main__":
    main()
