#!/usr/bin/env python3
import json
import sys

if len(sys.argv) != 4:
    sys.exit("usage: report_excerpt.py REPORT_JSON RUN_NAME OUTPUT_JSON")
report_path, run_name, output_path = sys.argv[1:]
with open(report_path) as handle:
    report = json.load(handle)

for key in ("verdict", "checks", "figures"):
    if key not in report:
        sys.exit(f"{report_path}: no '{key}' section")

checks = {}
for name, check in report["checks"].items():
    checks[name] = {
        "status": check["status"],
        "items": {item["name"]: f'{item["status"]}: {item["text"][:100]}' for item in check.get("items", [])},
    }

excerpt = {
    "generated_by": f"scripts/report_excerpt.py from the sign-off report of run {run_name}",
    "run": run_name,
    "version": report.get("version"),
    "verdict": report["verdict"],
    "figures": report["figures"],
    "checks": checks,
}
with open(output_path, "w") as handle:
    json.dump(excerpt, handle, indent=1, sort_keys=False)
    handle.write("\n")
