#!/usr/bin/env python3

import argparse
import sys

import netlist
import scan_chains


class Stage:
    def __init__(self, path, edge, root):
        self.path = path         # instance names from the level down, as the netlist spells them
        self.edge = edge         # 0 rising, 1 falling at the level's clock port
        self.root = root
        self.hop_in = 0          # inversions from the previous stage's Q, or scan_in, to SCD


# Stages of the chain that ends on out_bit, in shift order, and the inversions from the last
# stage's Q to out_bit. Follows scan_chains' trace, with the inversions kept hop by hop.
def trace(level, out_bit, problems, memo):
    key = (id(level), out_bit)
    if key in memo:
        return memo[key]
    graph = level.graph
    stages = []                  # reversed while tracing
    hop_out = 0
    parity = 0
    net = out_bit
    seen = set()

    def close_hop():
        nonlocal hop_out
        if stages:
            stages[-1].hop_in = parity
        else:
            hop_out = parity

    while True:
        if net in seen:
            problems.append("%s: loop at %s" % (out_bit, net))
            memo[key] = None
            return None
        seen.add(net)
        driver = graph.driver.get(net)
        if driver is None:
            problems.append("%s: net %s has no driver" % (out_bit, net))
            memo[key] = None
            return None
        if driver[0] == "port":
            close_hop()
            stages.reverse()
            memo[key] = (driver[1], stages, hop_out)
            return memo[key]
        instance, pin = driver
        cell = graph.cell(instance)
        if instance.kind in level.blocks:
            block = level.blocks[instance.kind]
            inner = trace(block, pin, problems, memo)
            if inner is None:
                memo[key] = None
                return None
            start, inner_stages, inner_hop_out = inner
            clock_edge = level.block_clock_edges(instance, block, problems)
            parity ^= inner_hop_out
            if inner_stages:
                close_hop()
                for stage in reversed(inner_stages):
                    outer = Stage([instance.name] + stage.path, stage.edge ^ clock_edge.get(stage.root, 0),
                                  level.root_of_pin(instance, stage.root))
                    outer.hop_in = stage.hop_in
                    stages.append(outer)
                parity = stages[-1].hop_in
            net = instance.pins[start]
        elif cell.is_flop():
            if "SCD" not in instance.pins or "D" not in instance.pins:
                problems.append("%s: passes %s, a flop without scan input" % (out_bit, instance.name))
                memo[key] = None
                return None
            close_hop()
            root, gates, inversions = netlist.clock_root(graph, instance.pins["CLK"])
            stages.append(Stage([instance.name], inversions % 2, root if isinstance(root, str) else None))
            parity = 0
            net = instance.pins["SCD"]
        elif cell.is_buffer():
            net = graph.input_net(instance)
        elif cell.is_inverter():
            parity ^= 1
            net = graph.input_net(instance)
        else:
            problems.append("%s: passes %s (%s), which is no flop, buffer or inverter" % (out_bit, instance.name, instance.kind))
            memo[key] = None
            return None


# UNLOAD MODEL
# The bench loads the chains, clears scan_en after the next falling edge, gives one rising and
# one falling edge, sets scan_en again and reads scan_out before the first shift edge (read 0)
# and a quarter period after each one. scan_in holds pattern bit j - 1 at shift edge j and
# pattern bit j from a quarter period after it. A value is (source, inversion): ("flop", k) is
# stage k's captured value and ("bit", b) the second pattern's bit b.
def unload(stages, hop_out, reads):
    values = [(("flop", k), 0) for k in range(len(stages))]

    def passed(k, pattern_bit):
        if k == 0:
            return (("bit", pattern_bit), stages[0].hop_in)
        source, inverted = values[k - 1]
        return (source, inverted ^ stages[k].hop_in)

    def output():
        source, inverted = values[-1]
        return (source, inverted ^ hop_out)

    seen = [output()]
    for edge in range(1, reads):
        values = [passed(k, edge - 1) if s.edge == 0 else values[k] for k, s in enumerate(stages)]
        seen.append(output())
        values = [passed(k, edge) if s.edge == 1 else values[k] for k, s in enumerate(stages)]
    return seen


def sv_path(path, pin):
    parts = ["dut"] + [name + " " if name.startswith("\\") else name for name in path]
    return ".".join(parts) + "." + pin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True, help="level netlist first, then its blocks' netlists")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--resets", nargs="+", required=True)
    parser.add_argument("--tie-high", nargs="*", default=[], help="inputs held at 1 in the bench's instance")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--out", required=True, help="folder for the testbench set-up")
    args = parser.parse_args()

    cells = netlist.read_liberty(args.liberty)
    modules = {}
    for path in args.netlist:
        modules.update(netlist.read_verilog(path))
    top = modules[args.top]
    level = scan_chains.Level(top, cells, modules, args.scan_enable)

    # CHAINS
    problems = []
    memo = {}
    outputs = sorted(top.port_bits("scan_out"), key=lambda b: int(b.split("[")[1][:-1]))
    chains = []
    for out_bit in outputs:
        found = trace(level, out_bit, problems, memo)
        reference = level.chain(out_bit, problems)
        if found is None or reference is None:
            chains.append(None)
            continue
        start, stages, hop_out = found
        ref_start, ref_stages, ref_inverted = reference
        names = ["/".join(n.lstrip("\\") for n in s.path) for s in stages]
        ref_names = [s[1] for s in ref_stages if s[0] == "flop"]
        inverted = (sum(s.hop_in for s in stages) + hop_out) % 2
        if start != ref_start or names != ref_names or inverted != ref_inverted or len(ref_names) != len(ref_stages):
            problems.append("%s: the hop-by-hop trace differs from scan_chains.py's" % out_bit)
        chains.append((out_bit, stages, hop_out, scan_chains.latency(ref_stages), inverted))

    # CAPTURED VALUES IN READ ORDER
    flops = []
    maps = []
    rows = []
    for chain in chains:
        if chain is None:
            maps.append(None)
            continue
        out_bit, stages, hop_out, length, inverted = chain
        base = len(flops)
        flops += stages
        seen = unload(stages, hop_out, length + 8)
        captured = [(base + s[1], i) for (s, i) in seen[:length] if s[0] == "flop"]
        pattern = seen[length:]
        if len(captured) != length or any(s != ("bit", b) or i != inverted for b, (s, i) in enumerate(pattern)):
            problems.append("%s: the unload model does not give %d captured values and then the pattern at the "
                            "chain's shift latency" % (out_bit, length))
        observed = {k for k, i in captured}
        lost = [k for k in range(base, len(flops)) if k not in observed]
        maps.append(captured)
        rows.append((out_bit, len(stages), length, sum(s.edge for s in stages), len(observed), lost))

    # TESTBENCH SET-UP
    with open(args.out + "/capture_setup.svh", "w") as out:
        out.write("// Written by scripts/scan_capture.py from %s.\n" % " ".join(args.netlist))
        out.write("localparam int CHAINS = %d;\n" % len(chains))
        out.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(c[3] if c else 0) for c in chains))
        out.write("localparam bit INVERTED [CHAINS] = '{%s};\n" % ", ".join(str(c[4] if c else 0) for c in chains))
        out.write("localparam string LEVEL = \"%s\";\n" % args.top)
        out.write("localparam int FLOPS = %d;\n" % len(flops))
        out.write("logic [FLOPS-1:0] flop_d;\nlogic [FLOPS-1:0] flop_q;\nlogic [FLOPS-1:0] flop_clk;\n")
        out.write("bit   [FLOPS-1:0] flop_falling;\n\n")
        out.write("task automatic sample_flops();\n")
        for index, stage in enumerate(flops):
            out.write("    flop_d[%d] = %s;\n" % (index, sv_path(stage.path, "D")))
            out.write("    flop_q[%d] = %s;\n" % (index, sv_path(stage.path, "Q")))
            out.write("    flop_clk[%d] = %s;\n" % (index, sv_path(stage.path, "CLK")))
        out.write("endtask\n\ninitial begin\n")
        for index, stage in enumerate(flops):
            if stage.edge:
                out.write("    flop_falling[%d] = 1'b1;\n" % index)
        out.write("end\n")
    with open(args.out + "/capture_map.txt", "w") as out:
        for chain, captured in zip(chains, maps):
            out.write("%d\n" % (len(captured) if captured else 0))
            for flop, inverted in captured or []:
                out.write("%d %d\n" % (flop, inverted))
    with open(args.out + "/capture_flops.txt", "w") as out:
        for stage in flops:
            out.write("%s\n" % "/".join(n.lstrip("\\") for n in stage.path))
    with open(args.out + "/capture_dut.svh", "w") as out:
        out.write("// Written by scripts/scan_capture.py from %s.\n" % " ".join(args.netlist))
        out.write("%s dut (\n" % args.top)
        connections = []
        for name in top.order:
            direction, msb, lsb = top.ports[name]
            if name in args.clocks:
                value = "shift_clock"
            elif name in args.resets or name in args.tie_high:
                value = "'1"
            elif name in (args.scan_enable, args.test_mode, "scan_in", "scan_out"):
                value = name
            elif direction == "input":
                value = "'0"
            else:
                value = ""
            connections.append("    .%s (%s)" % (name, value))
        out.write(",\n".join(connections) + "\n);\n\n")
        resets = sorted(level.reset_nets(["dut"]))
        out.write("localparam int RESET_NETS = %d;\n" % len(resets))
        out.write("wire [RESET_NETS-1:0] reset_pins;\n")
        out.write("assign reset_pins = {\n    %s\n};\n" % ",\n    ".join(resets))

    # REPORT
    print("%-14s %7s %8s %8s %9s  %s" % ("chain", "flops", "shift", "falling", "observed", "not observed after capture"))
    for out_bit, count, length, falling, observed, lost in rows:
        print("%-14s %7d %8d %8d %9d  %s" % (out_bit, count, length, falling, observed,
                                             ", ".join("/".join(n.lstrip("\\") for n in flops[k].path) for k in lost) or "-"))
    print("flops on chains: %d" % len(flops))
    for problem in problems:
        print("ERROR " + problem)
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
