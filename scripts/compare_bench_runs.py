#!/usr/bin/env python3
"""Two sign-off runs of bench, coverage and mutants on one RTL, an old testbench against a new one.

Usage: compare_bench_runs.py OLD_RUN NEW_RUN

Each run folder holds report.json and mutants/mutants.csv. The comparison fails when the new
testbench misses a mutant that the old one caught, and when anything cannot be read.
"""
import csv
import json
import re
import sys

VERDICTS = ("caught", "survived", "equivalent", "set aside")
DRAWS = ("all", "control")
COVERAGE = re.compile(r"([0-9.]+) % \(at least [0-9.]+\), (\d+) of (\d+) covered"
                      r"(?:; not (.+?)(?: and (\d+) more)?)?(?:; see \S+)?$")
MUTANTS = re.compile(r"[0-9.]+ % \(at least [0-9.]+\), (\d+) of (\d+) caught")


class Unreadable(Exception):
    pass


def read_report(folder):
    path = f"{folder}/report.json"
    try:
        with open(path) as file:
            report = json.load(file)
        checks = report["checks"]
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: {error}")
    result = {"verdict": verdict, "checks": {}, "coverage": {}, "mutants": {},
              "benches": {name: digest for name, digest in report.get("inputs", {}).items() if name == "tb/im2c_tb.sv"}}
    for check in ("bench", "coverage", "mutants"):
        if check not in checks:
            raise Unreadable(f"{path}: no {check} check")
        result["checks"][check] = checks[check].get("status")
    items = {item.get("name"): item.get("text", "") for item in checks["coverage"].get("items", [])}
    for kind in ("lines", "branches"):
        if kind not in items:
            raise Unreadable(f"{path}: no coverage item {kind}")
        found = COVERAGE.match(items[kind])
        if not found:
            raise Unreadable(f"{path}: unparsed coverage item {kind}: {items[kind]}")
        points = found.group(4).split(", ") if found.group(4) else []
        result["coverage"][kind] = {"percent": float(found.group(1)), "covered": int(found.group(2)),
                                    "total": int(found.group(3)), "points": points,
                                    "more": int(found.group(5) or 0)}
    items = {item.get("name"): item.get("text", "") for item in checks["mutants"].get("items", [])}
    for draw in DRAWS:
        if draw not in items:
            raise Unreadable(f"{path}: no mutants item {draw}")
        found = MUTANTS.match(items[draw])
        if not found:
            raise Unreadable(f"{path}: unparsed mutants item {draw}: {items[draw]}")
        result["mutants"][draw] = (int(found.group(1)), int(found.group(2)))
    return result


def read_mutants(folder):
    path = f"{folder}/mutants/mutants.csv"
    mutants = {}
    try:
        with open(path, newline="") as file:
            rows = list(csv.reader(file))
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    if not rows or rows[0] != ["number", "draw", "verdict", "run", "change"]:
        raise Unreadable(f"{path}: no header 'number,draw,verdict,run,change'")
    for line, row in enumerate(rows[1:], 2):
        if len(row) != 5 or not row[0].isdigit() or row[1] not in DRAWS or row[2] not in VERDICTS:
            raise Unreadable(f"{path}:{line}: unparsed row {row}")
        mutants[int(row[0])] = {"draw": row[1], "verdict": row[2], "run": row[3], "change": row[4]}
    if not mutants:
        raise Unreadable(f"{path}: no mutants")
    return mutants


def counts(mutants, draw):
    drawn = [m for m in mutants.values() if m["draw"] == draw and m["verdict"] in ("caught", "survived")]
    return sum(m["verdict"] == "caught" for m in drawn), len(drawn)


def main():
    if len(sys.argv) != 3:
        print("BENCH COMPARE FAIL: usage: compare_bench_runs.py OLD_RUN NEW_RUN")
        return 1
    runs = {"old": sys.argv[1], "new": sys.argv[2]}
    reports = {}
    mutants = {}
    try:
        for name, folder in runs.items():
            reports[name] = read_report(folder)
            mutants[name] = read_mutants(folder)
    except Unreadable as error:
        print(f"BENCH COMPARE FAIL: cannot run: {error}")
        return 1

    # The CSV must give the report's own counts.
    for name in runs:
        for draw in DRAWS:
            if counts(mutants[name], draw) != reports[name]["mutants"][draw]:
                print(f"BENCH COMPARE FAIL: cannot run: {name} mutants.csv gives {draw} "
                      f"{counts(mutants[name], draw)}, the report {reports[name]['mutants'][draw]}")
                return 1

    # VERDICTS AND FIGURES
    for name, folder in runs.items():
        report = reports[name]
        checks = ", ".join(f"{check} {status}" for check, status in report["checks"].items())
        print(f"{name}: {folder}")
        print(f"  verdict {report['verdict']} ({checks})")
        for bench, digest in sorted(report["benches"].items()):
            print(f"  {bench} sha256 {digest[:16]}")
        for kind, figure in report["coverage"].items():
            print(f"  {kind:8} {figure['percent']:6.2f} % ({figure['covered']} of {figure['total']})")
            for point in figure["points"]:
                print(f"    not {point}")
            if figure["more"]:
                print(f"    and {figure['more']} more")
        for draw in DRAWS:
            caught, total = counts(mutants[name], draw)
            print(f"  mutants {draw:7} {caught} of {total} caught")

    # MUTANTS BY NUMBER
    # Both runs draw from the same RTL with the same seed, so a number names the same change.
    if set(mutants["old"]) != set(mutants["new"]):
        print(f"BENCH COMPARE FAIL: cannot run: the draws differ, numbers only in old "
              f"{sorted(set(mutants['old']) - set(mutants['new']))}, only in new "
              f"{sorted(set(mutants['new']) - set(mutants['old']))}")
        return 1
    for number in sorted(mutants["old"]):
        if mutants["old"][number]["change"] != mutants["new"][number]["change"]:
            print(f"BENCH COMPARE FAIL: cannot run: mutant {number} differs between the draws")
            return 1

    def caught(name, number):
        return mutants[name][number]["verdict"] == "caught"

    lost = [n for n in sorted(mutants["old"]) if caught("old", n) and not caught("new", n)]
    gained = [n for n in sorted(mutants["old"]) if caught("new", n) and not caught("old", n)]
    print(f"caught by old, not by new: {len(lost)}")
    for number in lost:
        old = mutants["old"][number]
        print(f"  {number} ({old['draw']}, old {old['run']}, new {mutants['new'][number]['verdict']}): {old['change']}")
    print(f"caught by new, not by old: {len(gained)}")
    for number in gained:
        new = mutants["new"][number]
        print(f"  {number} ({new['draw']}, new {new['run']}, old {mutants['old'][number]['verdict']}): {new['change']}")
    for name in runs:
        survivors = [n for n in sorted(mutants[name]) if mutants[name][n]["verdict"] == "survived"]
        print(f"survivors of {name}: {len(survivors)}")
        for number in survivors:
            print(f"  {number} ({mutants[name][number]['draw']}): {mutants[name][number]['change']}")

    if lost:
        print(f"BENCH COMPARE FAIL: the new testbench misses {len(lost)} of the mutants that the old one caught")
        return 1
    print("BENCH COMPARE PASS: the new testbench catches every mutant that the old one caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
