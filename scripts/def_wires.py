"""Counts the routing pieces that differ between two DEFs of one design, by layer."""

import argparse
import collections
import re
import sys

PIECE = re.compile(r"(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW)\s+")
KEYWORDS = {"TAPER", "TAPERRULE", "STYLE", "MASK", "VIRTUAL"}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_section(path, section):
    """Each statement of a section, keyed by its name, with the text after the name."""
    statements = {}
    inside = False
    current = []
    with open(path) as source:
        for line in source:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                break
            current.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(current)
                current = []
                name = text.split()[1]
                statements[name] = text
    if not inside:
        sys.exit(f"{path}: no {section} section")
    return statements


def pieces(text):
    """The routing pieces of a net statement, each as (layer, kind, text)."""
    found = []
    for part in PIECE.split(text)[1:]:
        part = part.split(" + ")[0].rstrip(" ;")
        words = part.split()
        if not words:
            continue
        layer = words[0]
        body = part[len(layer):]
        if " RECT " in body:
            found.append((layer, "patch", part))
            continue
        if len(POINT.findall(body)) >= 2:
            found.append((layer, "wire", part))
        tail = body[body.rfind(")") + 1:].split()
        if tail and tail[0] not in KEYWORDS:
            found.append((tail[0].split("_")[0], "via", part))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--changed", required=True)
    arguments = parser.parse_args()

    start = read_section(arguments.start, "NETS")
    changed = read_section(arguments.changed, "NETS")
    removed = collections.Counter()
    added = collections.Counter()
    nets_changed = []
    for name in sorted(set(start) | set(changed)):
        before = collections.Counter(pieces(start.get(name, "")))
        after = collections.Counter(pieces(changed.get(name, "")))
        if before == after:
            continue
        nets_changed.append(name)
        for (layer, kind, _), count in (before - after).items():
            removed[(layer, kind)] += count
        for (layer, kind, _), count in (after - before).items():
            added[(layer, kind)] += count

    print(f"nets in start {len(start)}, in changed {len(changed)}")
    print(f"nets added {len(set(changed) - set(start))}, removed {len(set(start) - set(changed))}")
    print(f"nets whose routing differs {len(nets_changed)}")
    print(f"{'layer':<12}{'kind':<8}{'removed':>10}{'added':>10}")
    for key in sorted(set(removed) | set(added)):
        print(f"{key[0]:<12}{key[1]:<8}{removed[key]:>10}{added[key]:>10}")
    special_start = read_section(arguments.start, "SPECIALNETS")
    special_changed = read_section(arguments.changed, "SPECIALNETS")
    differing = [name for name in set(special_start) | set(special_changed)
                 if special_start.get(name) != special_changed.get(name)]
    print(f"special nets whose wiring differs {len(differing)}")
    print("nets: " + " ".join(nets_changed))


if __name__ == "__main__":
    main()
