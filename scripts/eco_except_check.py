#!/usr/bin/env python3
"""Compare the [frozen] except list of a sign-off configuration with the cells an ECO removed.

Usage: eco_except_check.py CONFIG.toml REMOVED.txt
"""

import sys
import tomllib

config_path, removed_path = sys.argv[1:3]
with open(config_path, 'rb') as config_file:
    config = tomllib.load(config_file)
if 'frozen' not in config or 'except' not in config['frozen']:
    sys.exit(f'ECO EXCEPT CHECK FAIL: {config_path} has no [frozen] except list')
listed = set(config['frozen']['except'])
removed = set()
for line in open(removed_path):
    words = line.split()
    if words:
        removed.add(words[0])
if not removed:
    sys.exit(f'ECO EXCEPT CHECK FAIL: {removed_path} lists no cell')

missing = sorted(removed - listed)
extra = sorted(listed - removed)
for name in missing:
    print(f'MISS removed but not listed: {name}')
for name in extra:
    print(f'MISS listed but not removed: {name}')
if missing or extra:
    sys.exit('ECO EXCEPT CHECK FAIL')
print(f'ECO EXCEPT CHECK PASS: {len(listed)} cells listed, each removed by the ECO')
