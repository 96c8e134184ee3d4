#!/usr/bin/env python3
import argparse
import json
import re
import sys

DESCRIPTION = """\
Writes the design description of one speed grade: the source with one clock's period_ns and
target_ns set to PERIOD, in the source's own layout. design_1g.json, the description of the
1 GHz grade, is generated this way from design.json by make design_1g.json and is committed
with it. Changes are made in design.json and the grade's file is then regenerated.

With --compare, nothing is written and OUTPUT is compared with the source instead. Every key
and value must be equal, except the clock's period_ns and target_ns, which must be PERIOD."""

EPILOG = "example: design_grade.py design.json clk_core 1.000 design_1g.json"


def load(path):
    with open(path) as stream:
        text = stream.read()
    return text, json.loads(text)


def clock_entry(design, port, path):
    clocks = design.get("clocks") if isinstance(design, dict) else None
    if not isinstance(clocks, list):
        raise ValueError(f"no clocks section in {path}")
    for index, clock in enumerate(clocks):
        if isinstance(clock, dict) and clock.get("port") == port:
            for key in ("period_ns", "target_ns"):
                if key not in clock:
                    raise ValueError(f"clock {port} in {path} has no {key}")
            return index, clock
    raise ValueError(f"no clock {port} in {path}")


def differences(source, grade, path=""):
    if isinstance(source, dict) and isinstance(grade, dict):
        found = []
        if list(source) != list(grade):
            found.append((path or "top level", f"keys {list(source)}", f"keys {list(grade)}"))
        for key in source:
            if key in grade:
                found += differences(source[key], grade[key], f"{path}.{key}" if path else key)
        return found
    if isinstance(source, list) and isinstance(grade, list):
        found = []
        if len(source) != len(grade):
            found.append((path, f"{len(source)} entries", f"{len(grade)} entries"))
        for index, (left, right) in enumerate(zip(source, grade)):
            found += differences(left, right, f"{path}[{index}]")
        return found
    if type(source) is not type(grade) or source != grade:
        return [(path, json.dumps(source), json.dumps(grade))]
    return []


def write(arguments):
    text, design = load(arguments.source)

    # The source must come back unchanged from the writer, or the grade's file would not keep its layout
    if json.dumps(design, indent=2) + "\n" != text:
        raise ValueError(f"{arguments.source} is not in the layout that this script writes (two-space indent, final newline)")

    marker = "@PERIOD@"
    _, clock = clock_entry(design, arguments.port, arguments.source)
    clock["period_ns"] = marker
    clock["target_ns"] = marker
    output = json.dumps(design, indent=2) + "\n"
    output = output.replace(json.dumps(marker), arguments.period)
    with open(arguments.output, "w") as stream:
        stream.write(output)
    print(f"wrote {arguments.output}: {arguments.source} with {arguments.port} at {arguments.period} ns")
    return 0


def compare(arguments):
    _, source = load(arguments.source)
    _, grade = load(arguments.output)
    index, _ = clock_entry(source, arguments.port, arguments.source)
    grade_index, grade_clock = clock_entry(grade, arguments.port, arguments.output)
    period = float(arguments.period)

    allowed = {f"clocks[{index}].period_ns", f"clocks[{index}].target_ns"}
    misses = [item for item in differences(source, grade) if item[0] not in allowed]
    for key, left, right in misses:
        print(f"MISS {key}: {left} in {arguments.source}, {right} in {arguments.output}")
    if grade_index == index:
        for key in ("period_ns", "target_ns"):
            if grade_clock[key] != period:
                print(f"MISS clocks[{index}].{key}: {json.dumps(grade_clock[key])} in {arguments.output}, not {arguments.period}")
                misses.append((key, None, None))

    if misses:
        print(f"DESIGN GRADE FAIL: {len(misses)} difference{'' if len(misses) == 1 else 's'}")
        return 1
    print(f"DESIGN GRADE PASS: {arguments.output} is {arguments.source} with {arguments.port} at {arguments.period} ns")
    return 0


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, epilog=EPILOG,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--compare", action="store_true", help="compare OUTPUT with the source instead of writing it")
    parser.add_argument("source", help="design description of the project (design.json)")
    parser.add_argument("port", help="clock port of the grade (clk_core)")
    parser.add_argument("period", help="period in ns, written as given (1.000)")
    parser.add_argument("output", help="the grade's design description")
    arguments = parser.parse_args()

    if not re.fullmatch(r"[0-9]+\.[0-9]+", arguments.period) or float(arguments.period) <= 0:
        print(f"DESIGN GRADE FAIL: cannot run: period {arguments.period!r} is not a decimal number of ns")
        return 1
    try:
        return compare(arguments) if arguments.compare else write(arguments)
    except (OSError, ValueError) as error:
        print(f"DESIGN GRADE FAIL: cannot run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
