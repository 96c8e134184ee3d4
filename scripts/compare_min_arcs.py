#!/usr/bin/env python3
"""Port by port, the hold requirement and the minimum clock-to-output of two fast timing views.

Usage: compare_min_arcs.py OLD.lib NEW.lib

For each pin it takes the largest hold constraint and the smallest clock-to-output delay over
every table entry, and prints the pins whose hold grows or whose clock-to-output shrinks, either
of which takes hold margin from the chip. Exits 1 when a view cannot be read or when the two
views do not have the same pins.
"""
import re
import sys


def read(path):
    pins = {}
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"MIN ARCS FAIL: cannot read {path}: {error}")
    for match in re.finditer(r'pin\("?([^")]+)"?\)\s*\{', text):
        name = match.group(1)
        end = text.find("\n    pin(", match.end())
        body = text[match.end(): end if end > 0 else len(text)]
        hold = None
        clock_to_output = None
        for timing in re.finditer(r'timing\(\)\s*\{(.*?)\n      \}', body, re.S):
            group = timing.group(1)
            kind = re.search(r'timing_type\s*:\s*(\w+)', group)
            if not kind:
                continue
            numbers = [float(v) for values in re.findall(r'values\(([^;]*)\);', group)
                       for v in re.findall(r'-?[0-9.]+(?:e-?[0-9]+)?', values)]
            if not numbers:
                continue
            if kind.group(1) == "hold_rising":
                hold = max(numbers) if hold is None else max(hold, max(numbers))
            elif kind.group(1) == "rising_edge":
                delays = [float(v) for part in re.findall(r'cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\(([^;]*)\);', group)
                          for v in re.findall(r'-?[0-9.]+(?:e-?[0-9]+)?', part)]
                if delays:
                    low = min(delays)
                    clock_to_output = low if clock_to_output is None else min(clock_to_output, low)
        pins[name] = (hold, clock_to_output)
    if not pins:
        sys.exit(f"MIN ARCS FAIL: no pin in {path}")
    return pins


def main():
    if len(sys.argv) != 3:
        sys.exit("MIN ARCS FAIL: usage: compare_min_arcs.py OLD.lib NEW.lib")
    old, new = read(sys.argv[1]), read(sys.argv[2])
    if set(old) != set(new):
        sys.exit(f"MIN ARCS FAIL: pins differ: {sorted(set(old) ^ set(new))[:8]}")
    worse = []
    for name in sorted(old):
        (old_hold, old_out), (new_hold, new_out) = old[name], new[name]
        if old_hold is not None and new_hold is not None and new_hold > old_hold:
            worse.append((new_hold - old_hold, f"{name}: hold {old_hold:.1f} -> {new_hold:.1f} ps"))
        if old_out is not None and new_out is not None and new_out < old_out:
            worse.append((old_out - new_out, f"{name}: minimum clock-to-output {old_out:.1f} -> {new_out:.1f} ps"))
    holds = [n for n in old if old[n][0] is not None]
    outputs = [n for n in old if old[n][1] is not None]
    print(f"{len(holds)} inputs with a hold arc, {len(outputs)} outputs with a clock-to-output arc")
    for loss, line in sorted(worse, reverse=True)[:15]:
        print(f"worse by {loss:5.1f} ps  {line}")
    if worse:
        print(f"MIN ARCS: {len(worse)} arcs take hold margin from the chip, the most {max(l for l, _ in worse):.1f} ps")
    else:
        print("MIN ARCS: no arc takes hold margin from the chip")


if __name__ == "__main__":
    main()
