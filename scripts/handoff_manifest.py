"""List every file of the hand-off set with its origin and checksum, and the read-back results."""

import argparse
import hashlib
import json
import os
import subprocess
import sys


def parse():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, help="the hand-off folder")
    parser.add_argument("--file", action="append", default=[],
                        help="PATH:STAGE:SCRIPT:SOURCE, PATH under the root, SOURCE the database or file it came from")
    parser.add_argument("--readback", action="append", default=[], help="a read-back report")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return head + ("-dirty" if changes.strip() else "")


def main():
    args = parse()
    faults = []
    files = []
    listed = set()
    for entry in args.file:
        path, stage, script, source = entry.split(":", 3)
        full = os.path.join(args.root, path)
        listed.add(os.path.normpath(path))
        if not os.path.isfile(full):
            faults.append(f"{path}: missing")
            continue
        files.append({"file": path, "stage": stage, "script": script, "from": source,
                      "bytes": os.path.getsize(full), "sha256": checksum(full)})

    # Every level folder holds only what is listed
    for level in sorted({os.path.normpath(path).split(os.sep)[0] for path in listed}):
        for name in sorted(os.listdir(os.path.join(args.root, level))):
            if os.path.join(level, name) not in listed:
                faults.append(f"{level}/{name}: not listed")

    readback = {}
    for path in args.readback:
        if not os.path.isfile(path):
            faults.append(f"{path}: no read-back report")
            continue
        with open(path) as report:
            lines = [line.rstrip("\n") for line in report if line.strip()]
        if not lines or any(not line.startswith("PASS ") for line in lines):
            faults.append(f"{path}: read-back did not pass")
        readback[os.path.relpath(path, args.root)] = lines

    manifest = {"commit": commit(), "files": files, "readback": readback}
    with open(args.out, "w") as target:
        json.dump(manifest, target, indent=2)
        target.write("\n")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{args.out}: {len(files)} files, {len(readback)} read-back reports, commit {manifest['commit']}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
