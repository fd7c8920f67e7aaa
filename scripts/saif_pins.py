#!/usr/bin/env python3

import argparse
import json
import re
import sys

import netlist

SPECIAL = re.compile(r"([^A-Za-z0-9_])")


def escape(name):
    return SPECIAL.sub(r"\\\1", name)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Net records of one instance path of a SAIF file, by plain name
def read_saif(path, scope):
    target = scope.split("/")
    records = {}
    header = {}
    stack = []
    with open(path) as text:
        for line in text:
            line = line.strip()
            if line.startswith("(INSTANCE "):
                stack.append(unescape(line.split()[1]))
                continue
            if line.startswith("(DURATION") or line.startswith("(TIMESCALE"):
                header[line.split()[0][1:]] = line
                continue
            if line == ")":
                if stack:
                    stack.pop()
                continue
            if line == "(NET":
                stack.append("NET")
                continue
            if stack[:-1] == target and stack[-1] == "NET" and line.startswith("("):
                name, values = line[1:].split(" ", 1)
                records[unescape(name)] = values[:-1]
    return header, records


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the level in the file, with /")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--enables", help="JSON of the macros' enable pins to write")
    args = parser.parse_args()

    header, records = read_saif(args.saif, args.scope)
    if not records:
        sys.exit("no nets under %s in %s" % (args.scope, args.saif))
    module = netlist.read_verilog(args.netlist)[args.top]
    cells = netlist.read_liberty(args.liberty)

    # PINS
    pins = {}
    ports = []
    missing = 0
    for name in module.order:
        for bit in module.port_bits(name):
            if bit in records:
                ports.append((bit, records[bit]))
    for instance in module.instances:
        for pin, net in instance.pins.items():
            plain = net.lstrip("\\")
            if net.startswith("1'b"):
                continue
            if plain not in records:
                missing += 1
                continue
            pins.setdefault(instance.name.lstrip("\\"), []).append((pin, records[plain]))

    with open(args.out, "w") as out:
        out.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n(DIVIDER / )\n")
        out.write("%s\n%s\n" % (header["TIMESCALE"], header["DURATION"]))
        out.write("(INSTANCE %s\n" % escape(args.top))
        out.write("(NET\n")
        for bit, values in ports:
            out.write("(%s %s)\n" % (escape(bit), values))
        out.write(")\n")
        for name, entries in pins.items():
            out.write("(INSTANCE %s\n(PORT\n" % escape(name))
            for pin, values in entries:
                out.write("(%s %s)\n" % (escape(pin), values))
            out.write(")\n)\n")
        out.write(")\n)\n")
    total = sum(len(e) for e in pins.values())
    print("%s: %d nets read, %d cell pins and %d ports written, %d cell pins on nets without activity"
          % (args.scope, len(records), total, len(ports), missing))

    # MACRO ENABLES
    if args.enables:
        enables = {}
        for instance in module.instances:
            cell = cells.get(instance.kind)
            if cell is None or cell.is_flop() or not any(p.endswith("MEN") for p in cell.pins):
                continue
            for pin in ("A_MEN", "A_BIST_MEN"):
                net = instance.pins.get(pin)
                if net is None:
                    continue
                if net.startswith("1'b"):
                    high = {"T1": 0, "TX": 0, "TC": 0} if net == "1'b0" else None
                else:
                    values = dict(re.findall(r"\((T0|T1|TX|TC) (\d+)\)", records.get(net.lstrip("\\"), "")))
                    high = {key: int(values[key]) for key in ("T1", "TX", "TC")} if values else None
                enables.setdefault(instance.name.lstrip("\\"), {})[pin] = high
        with open(args.enables, "w") as out:
            json.dump(enables, out, indent=1, sort_keys=True)


if __name__ == "__main__":
    main()
