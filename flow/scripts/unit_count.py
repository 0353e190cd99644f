#!/usr/bin/env python3
"""Cells per unit from a hierarchical synthesis report, summed over instances."""
import collections
import re
import sys

text = open(sys.argv[1]).read()
blocks = re.findall(r'^=== (\S+) ===\n(.*?)(?=^=== |\Z)', text, re.S | re.M)
if not blocks:
    sys.exit(f'{sys.argv[1]}: no module statistics found')

cells = collections.Counter()
instances = collections.Counter()
for name, body in blocks:
    match = re.search(r'^\s+(\d+)\s+\S+\s+cells$', body, re.M)
    if not match and not re.search(r'^\s+\d+\s+- wires$', body, re.M):
        sys.exit(f'{sys.argv[1]}: no statistics for {name}')

    # A module of wiring and submodules alone has no cell line.
    unit = name.split('$')[0]
    cells[unit] += int(match.group(1)) if match else 0
    instances[unit] += 1

print('unit,instances,cells')
for unit, count in cells.most_common():
    print(f'{unit},{instances[unit]},{count}')
print(f'total,,{sum(cells.values())}')
