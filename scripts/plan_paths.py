#!/usr/bin/env python3
"""Failing setup endpoints of a routed layout, counted by unit and by path class.

Reads what scripts/plan_paths.tcl wrote (paths.json: the worst path of each failing endpoint)
and writes classes.csv (one row an endpoint), summary.txt (counts by unit and class, and the
worst paths of each class broken down). A path belongs to the first class that fits:

  port       starts or ends at a top-level port (a port budget)
  macro      starts or ends at an SRAM macro, or passes one (macro access)
  gate       ends at a regional clock gate's enable
  logic      12 or more logic cells, or logic alone takes more than 60% of the period
  wire       wires carry 25% or more of the data path, or start and end lie 60 um or more apart
  flop       the rest: short paths, where clock-to-Q, setup and the clock skew take the cycle

Usage: plan_paths.py FOLDER PERIOD_PS UNCERTAINTY_PS (the endpoints are those that the report holds)
Exits 1 when the report is missing, unreadable or holds no path.
"""
import collections
import csv
import json
import sys


def fail(text):
    print(f"PLAN PATHS FAIL: {text}")
    sys.exit(1)


def unit_of(pin):
    name = pin.split("/")[0]
    head = name.split(".")[0]
    return head if head.startswith("u_") else "top"


def classify(check, period):
    src = check["source_path"]
    start, end = src[0], src[-1]
    cells = [p for p in src[1:] if p.get("instance")]
    if not start.get("instance") or not end.get("instance") or end["pin"].count("/") == 0:
        return "port"
    if any(p["cell"].startswith("fake") for p in src):
        return "macro"
    if end["pin"].endswith("/ENA") or end["cell"].startswith("ICG"):
        return "gate"
    launch = check["source_clock_path"][-1]["arrival"] if check.get("source_clock_path") else src[0]["arrival"]
    wire = 0.0
    logic = 0.0
    ncells = 0
    for prev, pin in zip(src, src[1:]):
        step = pin["arrival"] - prev["arrival"]
        if prev.get("instance") == pin.get("instance") and pin.get("instance"):
            logic += step
            ncells += 1
        else:
            wire += step
    data = end["arrival"] - launch
    distance = (abs(start["x"] - end["x"]) + abs(start["y"] - end["y"])) * 1e6
    logic_only = logic
    if ncells >= 12 or logic_only >= 0.6 * period:
        return "logic"
    if wire >= 0.25 * data or distance >= 60.0:
        return "wire"
    return "flop"


def breakdown(check):
    src = check["source_path"]
    launch = check["source_clock_path"][-1]["arrival"] if check.get("source_clock_path") else src[0]["arrival"]
    capture = check["target_clock_path"][-1]["arrival"] if check.get("target_clock_path") else 0.0
    wire = logic = 0.0
    ncells = 0
    for prev, pin in zip(src, src[1:]):
        step = pin["arrival"] - prev["arrival"]
        if prev.get("instance") == pin.get("instance") and pin.get("instance"):
            logic += step
            ncells += 1
        else:
            wire += step
    start, end = src[0], src[-1]
    return {
        "slack_ps": check["slack"] * 1e12,
        "launch_ps": launch * 1e12,
        "capture_ps": capture * 1e12,
        "crpr_ps": check.get("crpr", 0.0) * 1e12,
        "clk_to_q_ps": (src[0]["arrival"] - launch) * 1e12 if start.get("instance") else 0.0,
        "logic_cells": ncells,
        "logic_ps": logic * 1e12,
        "wire_ps": wire * 1e12,
        "setup_ps": check.get("margin", 0.0) * 1e12,
        "distance_um": (abs(start["x"] - end["x"]) + abs(start["y"] - end["y"])) * 1e6,
    }


def main():
    if len(sys.argv) != 4:
        fail("usage: plan_paths.py FOLDER PERIOD_PS UNCERTAINTY_PS")
    folder, period_ps, uncertainty_ps = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
    try:
        text = open(f"{folder}/paths.json").read()
        data = json.loads(text[text.index("{"):])
    except (OSError, ValueError) as error:
        fail(f"cannot read {folder}/paths.json: {error}")
    checks = [c for c in data.get("checks", []) if c.get("path_group") == "clk_core"]
    others = [c for c in data.get("checks", []) if c.get("path_group") != "clk_core"]
    if not data.get("checks"):
        fail("no failing path in the report")
    rows = []
    for check in checks:
        for key in ("source_path", "slack"):
            if key not in check:
                fail(f"path to {check.get('endpoint')} lacks {key}")
        row = {"endpoint": check["endpoint"], "startpoint": check["startpoint"],
               "unit": unit_of(check["endpoint"]), "class": classify(check, period_ps * 1e-12)}
        row.update(breakdown(check))
        rows.append(row)
    rows.sort(key=lambda r: r["slack_ps"])
    with open(f"{folder}/classes.csv", "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=list(rows[0].keys()))
        writer.writeheader()
        for row in rows:
            writer.writerow({k: (f"{v:.1f}" if isinstance(v, float) else v) for k, v in row.items()})

    classes = ["flop", "logic", "wire", "macro", "port", "gate"]
    units = sorted({r["unit"] for r in rows})
    count = collections.Counter((r["unit"], r["class"]) for r in rows)
    lines = [f"clk_core setup at {period_ps:g} ps, {uncertainty_ps:g} ps uncertainty: "
             f"{len(rows)} endpoints, worst {rows[0]['slack_ps']:.1f} ps, "
             f"total {sum(r['slack_ps'] for r in rows):.1f} ps"]
    if others:
        lines.append(f"other groups failing: {collections.Counter(c.get('path_group') for c in others)}")
    lines.append("")
    lines.append("unit".ljust(14) + "".join(c.rjust(7) for c in classes) + "  total".rjust(8) + "  worst".rjust(9))
    for unit in units:
        mine = [r for r in rows if r["unit"] == unit]
        lines.append(unit.ljust(14) + "".join(str(count[(unit, c)]).rjust(7) for c in classes)
                     + str(len(mine)).rjust(8) + f"{min(r['slack_ps'] for r in mine):9.1f}")
    lines.append("total".ljust(14) + "".join(str(sum(count[(u, c)] for u in units)).rjust(7) for c in classes)
                 + str(len(rows)).rjust(8))
    lines.append("")
    keys = ["slack_ps", "launch_ps", "capture_ps", "crpr_ps", "clk_to_q_ps", "logic_cells", "logic_ps",
            "wire_ps", "setup_ps", "distance_um"]
    for cls in classes:
        mine = [r for r in rows if r["class"] == cls]
        if not mine:
            continue
        lines.append(f"class {cls}: {len(mine)} endpoints, worst three")
        for r in mine[:3]:
            lines.append(f"  {r['startpoint']} -> {r['endpoint']}")
            lines.append("    " + "  ".join(f"{k[:-3] if k.endswith('_ps') else k} {r[k]:.1f}" if isinstance(r[k], float)
                                           else f"{k} {r[k]}" for k in keys))
    try:
        ports = [line.rstrip("\n").split("\t") for line in open(f"{folder}/message_port.tsv")]
    except OSError as error:
        fail(f"cannot read {folder}/message_port.tsv: {error}")
    for direction in ("input", "output"):
        mine = [float(p[2]) for p in ports if len(p) == 4 and p[1] == direction]
        if not mine:
            fail(f"no message port {direction} path in the report")
        worst = min(mine)
        lines.append(f"message port {direction}s: {len(mine)} ports, worst setup slack {worst:.1f} ps")
    open(f"{folder}/summary.txt", "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
