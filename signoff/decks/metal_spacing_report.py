"""Reads the report of the metal spacing deck and judges it.

  klayout -b -r signoff/decks/metal_spacing_report.py -rd report=FILE.lyrdb [-rd expect=M3.S.1:2]

Prints the markers of each rule with the first places (um) and the gap
that each measures (nm). Exits 1 when the
report is missing, unreadable, is not on quad_agent or lacks one of the
deck's seven rules, and when the markers differ from what is expected:
none, or exactly the counts given by expect (RULE:COUNT, comma separated).
"""

import collections
import re
import sys
from pathlib import Path
from xml.etree import ElementTree

RULES = [f"M{n}.S.1" for n in range(1, 8)]
SHOWN = 8

path = Path(report)  # noqa: F821, given by klayout -rd report=
wanted = {}
for entry in filter(None, globals().get("expect", "").split(",")):
    rule, count = entry.split(":")
    wanted[rule] = int(count)


def segment_gap(a, b, c, d):
    """The shortest distance between the segments ab and cd, which don't cross."""
    def to_segment(p, q, r):
        dx, dy = r[0] - q[0], r[1] - q[1]
        t = 0.0 if dx == dy == 0 else max(0.0, min(1.0, ((p[0] - q[0]) * dx + (p[1] - q[1]) * dy) / (dx * dx + dy * dy)))
        return ((p[0] - q[0] - t * dx) ** 2 + (p[1] - q[1] - t * dy) ** 2) ** 0.5
    return min(to_segment(a, c, d), to_segment(b, c, d), to_segment(c, a, b), to_segment(d, a, b))


def fail(text):
    print(f"METAL SPACING FAIL: {text}")
    sys.exit(1)


try:
    root = ElementTree.parse(path).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"no readable report at {path}: {error}")
if root.findtext("top-cell") != "quad_agent":
    fail(f"{path} is not a report on quad_agent")
declared = [entry.findtext("name") for entry in root.iterfind("categories/category")]
if missing := [rule for rule in RULES if rule not in declared]:
    fail(f"the deck did not run {', '.join(missing)}")

places = collections.defaultdict(list)
for item in root.iterfind("items/item"):
    rule = item.findtext("category", "").strip("'\"")
    text = " ".join(value.text or "" for value in item.iterfind("values/value"))
    points = [tuple(map(float, pair)) for pair in re.findall(r"(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)", text)]
    if rule not in RULES or len(points) != 4:
        fail(f"a marker that can't be read: {rule} {text[:80]}")
    places[rule].append((min(points), 1000 * segment_gap(*points)))

for rule in RULES:
    found = places.get(rule, [])
    shown = "; ".join(f"({x:.3f}, {y:.3f}) {gap:.1f} nm" for (x, y), gap in sorted(found)[:SHOWN])
    print(f"{rule}: {len(found)} markers" + (f" at {shown}" + (" ..." if len(found) > SHOWN else "") if found else ""))
counts = {rule: len(found) for rule, found in places.items()}
if counts != wanted:
    fail(f"markers {counts or 'none'}, expected {wanted or 'none'}")
print(f"METAL SPACING PASS: markers {counts or 'none'}, as expected")
