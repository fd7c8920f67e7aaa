"""Passes only when a sign-off run failed a check on one of the named items."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the run's report.json")
    parser.add_argument("--check", required=True)
    parser.add_argument("--items", nargs="+", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as source:
            report = json.load(source)
        check = report["checks"][arguments.check]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"MISSED {arguments.check}: no result in {arguments.report} ({error})")
    failed = [item for item in check["items"] if item["status"] == "fail"]
    caught = [item for item in failed if item["name"] in arguments.items]
    for item in failed:
        print(f"{item['status']} {arguments.check}:{item['name']} {item['text']}")
    if check["status"] != "fail" or not caught:
        sys.exit(f"MISSED {arguments.check}: status {check['status']}, "
                 f"no failed item among {' '.join(arguments.items)}")
    print(f"CAUGHT {arguments.check}:{' '.join(item['name'] for item in caught)}")


if __name__ == "__main__":
    main()
