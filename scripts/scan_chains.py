#!/usr/bin/env python3

import argparse
import sys

import netlist


def hierarchical(path, net):
    parts = []
    for name in path + [net]:
        parts.append(name + " " if name.startswith("\\") else name)
    return ".".join(parts)


class Level:
    def __init__(self, module, cells, modules, scan_enable):
        self.module = module
        self.blocks = {name: Level(modules[name], cells, modules, scan_enable)
                       for name in {i.kind for i in module.instances} if name in modules}
        self.graph = netlist.Graph(module, cells, {n: netlist.module_as_cell(b.module) for n, b in self.blocks.items()})
        self.scan_enable = scan_enable
        self.chains = {}

    # Stages of the chain that ends on an output bit, from its scan-in port: (kind, name, edge),
    # edge 0 for a rising and 1 for a falling clock at the level's own clock port.
    def trace(self, out_bit, problems):
        graph = self.graph
        stages = []
        inverted = 0
        net = out_bit
        seen = set()
        while True:
            if net in seen:
                problems.append("%s: loop at %s" % (out_bit, net))
                return None, stages, inverted
            seen.add(net)
            driver = graph.driver.get(net)
            if driver is None:
                problems.append("%s: net %s has no driver" % (out_bit, net))
                return None, stages, inverted
            if driver[0] == "port":
                stages.reverse()
                return driver[1], stages, inverted
            instance, pin = driver
            kind = instance.kind
            cell = graph.cell(instance)
            if kind in self.blocks:
                block = self.blocks[kind]
                inner = block.chain(pin, problems)
                if inner is None:
                    return None, stages, inverted
                start, inner_stages, inner_inverted = inner
                clock_edge = self.block_clock_edges(instance, block, problems)
                prefix = instance.name.lstrip("\\") + "/"
                for stage_kind, name, edge, root in reversed(inner_stages):
                    stages.append((stage_kind, prefix + name, edge ^ clock_edge.get(root, 0), self.root_of_pin(instance, root)))
                inverted ^= inner_inverted
                net = instance.pins[start]
            elif cell.is_flop():
                if "SCD" not in instance.pins:
                    problems.append("%s: passes %s, a flop without scan input" % (out_bit, instance.name))
                    return None, stages, inverted
                root, gates, inversions = netlist.clock_root(graph, instance.pins["CLK"])
                stages.append(("flop", instance.name.lstrip("\\"), inversions % 2, root if isinstance(root, str) else None))
                self.check_enable(instance, problems)
                net = instance.pins["SCD"]
            elif cell.latch:
                root, gates, inversions = netlist.clock_root(graph, instance.pins.get("GATE_N", instance.pins.get("GATE")))
                stages.append(("latch", instance.name.lstrip("\\"), inversions % 2, root if isinstance(root, str) else None))
                net = instance.pins["D"]
            elif cell.is_buffer():
                net = graph.input_net(instance)
            elif cell.is_inverter():
                inverted ^= 1
                net = graph.input_net(instance)
            else:
                problems.append("%s: passes %s (%s), which is no scan element" % (out_bit, instance.name, kind))
                return None, stages, inverted

    def chain(self, out_bit, problems):
        if out_bit not in self.chains:
            self.chains[out_bit] = None
            start, stages, inverted = self.trace(out_bit, problems)
            if start is not None:
                self.chains[out_bit] = (start, stages, inverted)
        return self.chains[out_bit]

    def root_of_pin(self, instance, root):
        if root is None or root not in instance.pins:
            return None
        found, gates, inversions = netlist.clock_root(self.graph, instance.pins[root])
        return found if isinstance(found, str) else None

    def block_clock_edges(self, instance, block, problems):
        edges = {}
        for name in block.module.order:
            if name in instance.pins:
                found, gates, inversions = netlist.clock_root(self.graph, instance.pins[name])
                edges[name] = inversions % 2
        return edges

    def check_enable(self, instance, problems):
        net = instance.pins.get("SCE")
        inversions = 0
        while True:
            driver = self.graph.driver.get(net)
            if driver is None:
                break
            if driver[0] == "port":
                if driver[1] == self.scan_enable and inversions % 2 == 0:
                    return
                break
            cell = self.graph.cell(driver[0])
            if cell.is_inverter():
                inversions += 1
            elif not cell.is_buffer():
                break
            net = self.graph.input_net(driver[0])
        problems.append("%s: SCE is not driven from %s" % (instance.name, self.scan_enable))

    def flops(self, prefix=""):
        names = []
        for instance in self.module.instances:
            if instance.kind in self.blocks:
                names += self.blocks[instance.kind].flops(prefix + instance.name.lstrip("\\") + "/")
            elif instance.kind != "assign" and self.graph.cell(instance).is_flop():
                names.append(prefix + instance.name.lstrip("\\"))
        return names

    # Nets on the flops' reset pins, leaving out tie cells
    def reset_nets(self, path):
        nets = set()
        for instance in self.module.instances:
            if instance.kind in self.blocks:
                nets |= self.blocks[instance.kind].reset_nets(path + [instance.name])
                continue
            net = instance.pins.get("RESET_B")
            if net is None or net.startswith("1'b"):
                continue
            driver = self.graph.driver.get(net)
            if driver and driver[0] != "port" and not self.graph.cell(driver[0]).inputs():
                continue
            nets.add(hierarchical(path, net))
        return nets


# Shift latency in clock periods. Data enters just after a rising edge and the output is read a
# quarter period later, so a falling-edge flop followed by rising-edge ones adds no period.
def latency(stages):
    half = 0
    for kind, name, edge, root in stages:
        if kind == "latch":
            if half % 2 == 0:
                half += 1
        elif edge == 0:
            half = half + 2 - half % 2
        else:
            half = half + 1 if half % 2 == 0 else half + 2
    return (half + 1) // 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True, help="level netlist first, then its blocks' netlists")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--resets", nargs="+", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--setup", help="testbench set-up to write")
    parser.add_argument("--dut", help="testbench DUT instance to write")
    args = parser.parse_args()

    cells = netlist.read_liberty(args.liberty)
    modules = {}
    for path in args.netlist:
        modules.update(netlist.read_verilog(path))
    top = modules[args.top]
    level = Level(top, cells, modules, args.scan_enable)

    # CHAINS
    problems = []
    outputs = top.port_bits("scan_out")
    inputs = top.port_bits("scan_in")
    rows = []
    on_chain = set()
    for index, out_bit in enumerate(sorted(outputs, key=lambda b: int(b.split("[")[1][:-1]))):
        found = level.chain(out_bit, problems)
        if found is None:
            rows.append((out_bit, None, 0, 0, 0, "-", "-", 0))
            continue
        start, stages, inverted = found
        expected = "scan_in[%s]" % out_bit.split("[")[1][:-1]
        if start != expected:
            problems.append("%s starts at %s, expected %s" % (out_bit, start, expected))
        flops = [s for s in stages if s[0] == "flop"]
        falling = sum(1 for s in flops if s[2])
        roots = sorted({str(s[3]) for s in flops})
        for stage in flops:
            on_chain.add(stage[1])
        if not flops:
            problems.append("%s: no flop between %s and the output" % (out_bit, start))
        rows.append((out_bit, start, len(flops), latency(stages), inverted, ",".join(roots),
                     "%s .. %s" % (flops[0][1], flops[-1][1]) if flops else "-", falling))

    all_flops = level.flops()
    missing = [f for f in all_flops if f not in on_chain]
    if missing:
        problems.append("%d flops on no chain, first %s" % (len(missing), ", ".join(missing[:5])))

    print("%-14s %-13s %7s %8s %8s %-22s %s" % ("chain", "scan-in", "flops", "shift", "inverted", "clocks", "first .. last"))
    for row in rows:
        if row[1] is None:
            print("%-14s %-13s broken" % (row[0], "-"))
            continue
        out_bit, start, count, shift, inverted, roots, ends, falling = row
        print("%-14s %-13s %7d %8d %8s %-22s %s%s" % (out_bit, start, count, shift, "yes" if inverted else "no", roots, ends,
                                                      "  (%d on the falling edge)" % falling if falling else ""))
    print("flops: %d, on chains: %d" % (len(all_flops), len(on_chain)))

    # TESTBENCH SET-UP
    if args.setup:
        lengths = [row[3] if row[1] else 0 for row in rows]
        with open(args.setup, "w") as out:
            out.write("// Written by scripts/scan_chains.py from %s.\n" % " ".join(args.netlist))
            out.write("localparam int CHAINS = %d;\n" % len(rows))
            out.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(n) for n in lengths))
            out.write("localparam bit INVERTED [CHAINS] = '{%s};\n" % ", ".join(str(row[4]) for row in rows))
            out.write("localparam string LEVEL = \"%s\";\n" % args.top)
    if args.dut:
        resets = sorted(level.reset_nets(["dut"]))
        with open(args.dut, "w") as out:
            out.write("// Written by scripts/scan_chains.py from %s.\n" % " ".join(args.netlist))
            out.write("%s dut (\n" % args.top)
            connections = []
            for name in top.order:
                direction, msb, lsb = top.ports[name]
                if name in args.clocks:
                    value = "shift_clock"
                elif name in args.resets:
                    value = "1'b1"
                elif name == args.scan_enable:
                    value = "scan_en"
                elif name == args.test_mode:
                    value = "test_mode"
                elif name in ("scan_in", "scan_out"):
                    value = name
                elif direction == "input":
                    value = "'0"
                else:
                    value = ""
                connections.append("    .%s (%s)" % (name, value))
            out.write(",\n".join(connections) + "\n);\n\n")
            out.write("localparam int RESET_NETS = %d;\n" % len(resets))
            out.write("wire [RESET_NETS-1:0] reset_pins;\n")
            out.write("assign reset_pins = {\n    %s\n};\n" % ",\n    ".join(resets))

    for problem in problems:
        print("ERROR " + problem)
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
