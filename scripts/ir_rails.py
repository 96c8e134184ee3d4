#!/usr/bin/env python3
"""Each rail's static drop from a sign-off report, against a bound in mV per rail.

Usage: ir_rails.py REPORT.json RAIL=MV [RAIL=MV ...]
"""
import json
import re
import sys


def main():
    if len(sys.argv) < 3:
        print("IR RAILS FAIL: usage: ir_rails.py REPORT.json RAIL=MV ...")
        return 1
    bounds = {}
    for item in sys.argv[2:]:
        rail, _, value = item.partition("=")
        bounds[rail] = float(value)
    try:
        report = json.load(open(sys.argv[1]))
        items = report["checks"]["ir"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"IR RAILS FAIL: cannot run: no ir check in {sys.argv[1]} ({error})")
        return 1

    # Items read 'drop/VSS' with text '1.7898 % (at most 2), 11.3 mV at ...'
    drops = {}
    for item in items:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        found = re.search(r"([0-9.]+) mV", item.get("text", ""))
        if not found:
            print(f"IR RAILS FAIL: cannot run: unparsed item {name}: {item.get('text')}")
            return 1
        drops[name[len("drop/"):]] = float(found.group(1))

    failed = 0
    for rail, bound in bounds.items():
        if rail not in drops:
            print(f"MISS {rail}: no drop in the report")
            failed += 1
        elif drops[rail] > bound:
            print(f"MISS {rail}: {drops[rail]:.2f} mV, above {bound:.2f} mV")
            failed += 1
        else:
            print(f"met  {rail}: {drops[rail]:.2f} mV, at most {bound:.2f} mV")
    if failed:
        print(f"IR RAILS FAIL: {failed} of {len(bounds)} rails")
        return 1
    print(f"IR RAILS PASS: {len(bounds)} rails")
    return 0


if __name__ == "__main__":
    sys.exit(main())
