#!/usr/bin/env python3
"""Each rail's static drop from a sign-off report, against a bound in mV per rail.

Usage: ir_rails.py REPORT.json SUPPLY_MV RAIL=MV [RAIL=MV ...]

The report gives each drop in mV to three figures and as a share of the supply to four decimals,
so the drop is taken as that share of SUPPLY_MV.
"""
import json
import re
import sys


def main():
    if len(sys.argv) < 4:
        print("IR RAILS FAIL: usage: ir_rails.py REPORT.json SUPPLY_MV RAIL=MV ...")
        return 1
    supply_mv = float(sys.argv[2])
    bounds = {}
    for item in sys.argv[3:]:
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
        found = re.match(r"([0-9.]+) % .*, ([0-9.]+) mV", item.get("text", ""))
        if not found:
            print(f"IR RAILS FAIL: cannot run: unparsed item {name}: {item.get('text')}")
            return 1
        drop = float(found.group(1)) / 100 * supply_mv
        if abs(drop - float(found.group(2))) > 0.051 * max(1.0, float(found.group(2))) / 10:
            print(f"IR RAILS FAIL: cannot run: {name} gives {found.group(2)} mV, not {drop:.3f} mV of {supply_mv:g} mV")
            return 1
        drops[name[len("drop/"):]] = drop

    failed = 0
    for rail, bound in bounds.items():
        if rail not in drops:
            print(f"MISS {rail}: no drop in the report")
            failed += 1
        elif round(drops[rail], 3) > bound:
            print(f"MISS {rail}: {drops[rail]:.3f} mV, above {bound:.3f} mV")
            failed += 1
        else:
            print(f"met  {rail}: {drops[rail]:.3f} mV, at most {bound:.3f} mV")
    if failed:
        print(f"IR RAILS FAIL: {failed} of {len(bounds)} rails")
        return 1
    print(f"IR RAILS PASS: {len(bounds)} rails")
    return 0


if __name__ == "__main__":
    sys.exit(main())
