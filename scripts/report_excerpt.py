#!/usr/bin/env python3
import json
import os
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: report_excerpt.py REPORT_JSON RUN_NAME OUTPUT_JSON")
report_path, run_name, output_path = sys.argv[1:]
with open(report_path) as handle:
    report = json.load(handle)

for key in ("verdict", "checks", "figures"):
    if key not in report:
        sys.exit(f"{report_path}: no '{key}' section")

# PROJECT-RELATIVE PATHS
# The project root is the working folder. Its build folder is a link to a cache on the machine,
# so the link's target is mapped back to the link's name as well.
root = os.getcwd()
prefixes = {os.path.abspath(root) + "/": "", os.path.realpath(root) + "/": ""}
for name in os.listdir(root):
    path = os.path.join(root, name)
    if os.path.islink(path):
        prefixes[os.path.realpath(path) + "/"] = name + "/"
        prefixes[os.path.realpath(path)] = name
ordered = sorted(prefixes, key=len, reverse=True)


def relative(text):
    for prefix in ordered:
        text = text.replace(prefix, prefixes[prefix])
    return text


def walk(value):
    if isinstance(value, str):
        return relative(value)
    if isinstance(value, list):
        return [walk(item) for item in value]
    if isinstance(value, dict):
        return {key: walk(item) for key, item in value.items()}
    return value


checks = {}
for name, check in report["checks"].items():
    checks[name] = {
        "status": check["status"],
        "items": {item["name"]: f'{item["status"]}: {relative(item["text"])[:100]}' for item in check.get("items", [])},
    }

excerpt = {
    "generated_by": f"scripts/report_excerpt.py from the sign-off report of run {run_name}",
    "run": run_name,
    "version": report.get("version"),
    "verdict": report["verdict"],
    "figures": walk(report["figures"]),
    "checks": checks,
}

# A path of this machine that is left over fails the excerpt.
text = json.dumps(excerpt, indent=1, sort_keys=False)
leftovers = sorted(set(re.findall(r"/(?:var|work|home|tmp|root)/[^\s\"',;)]*", text)))
if leftovers:
    sys.exit(f"{report_path}: absolute paths left in the excerpt: {', '.join(leftovers[:5])}")
with open(output_path, "w") as handle:
    handle.write(text + "\n")
