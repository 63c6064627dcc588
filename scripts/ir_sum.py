#!/usr/bin/env python3
import argparse
import json
import re
import sys

LIMIT = 3.0
RAILS = ("VDD", "VSS")
DROP = re.compile(r"^([0-9.]+) %")


def stop(message):
    print(f"FAIL ir: {message}")
    sys.exit(1)


def drops(path):
    try:
        with open(path) as file:
            report = json.load(file)
        items = report["checks"]["ir"]["items"]
        level = report["top"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        stop(f"cannot read the ir items of {path}: {error!r}")
    found = {}
    for item in items:
        rail = item.get("name", "").removeprefix("drop/")
        if rail in RAILS:
            match = DROP.match(item.get("text", ""))
            if not match:
                stop(f"{path}: drop/{rail} not understood: {item.get('text')!r}")
            found[rail] = float(match.group(1))
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        stop(f"{path}: no drop for {', '.join(missing)}")
    return level, found


def main():
    parser = argparse.ArgumentParser(description="static drop of both levels added per rail")
    parser.add_argument("reports", nargs=2, metavar="REPORT", help="report.json of the quadrant and of the top")
    levels = [drops(path) for path in parser.parse_args().reports]
    if levels[0][0] == levels[1][0]:
        stop(f"both reports are of {levels[0][0]}")

    failed = 0
    for rail in RAILS:
        total = sum(found[rail] for _, found in levels)
        parts = " + ".join(f"{found[rail]:.2f}% in {level}" for level, found in levels)
        passed = total <= LIMIT
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} ir {rail}: {parts} = {total:.2f}% (limit {LIMIT:.0f}%)")
    sys.exit(1 if failed else 0)


main()
