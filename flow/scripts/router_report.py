# Reads the detailed router's violation report (detailed_route -output_drc).
# Each violation gives its type, the nets that it names and its box in um
# with its layer. A line that fits no violation, or a violation without a
# box, stops the caller.
import re
import sys

BBOX = re.compile(r"\s*bbox = \(\s*([^,\s]+),\s*([^)\s]+)\s*\) - \(\s*([^,\s]+),\s*([^)\s]+)\s*\) on Layer (\S+)")


def read_violations(path, caller):
    violations = []
    with open(path) as report:
        current = None
        for number, line in enumerate(report, 1):
            if match := re.match(r"\s*violation type: (.*)", line):
                current = {"type": match[1].strip(), "nets": [], "box": None, "layer": None}
                violations.append(current)
            elif current is None:
                if line.strip():
                    sys.exit(f"{caller}: {path}:{number}: a line before any violation: {line.strip()}")
            elif "srcs:" in line:
                current["nets"] = re.findall(r"\bnet:(\S+)", line)
            elif match := BBOX.match(line):
                current["box"] = tuple(float(match[i]) for i in range(1, 5))
                current["layer"] = match[5]
    for violation in violations:
        if violation["box"] is None:
            sys.exit(f"{caller}: {path}: the violation {violation['type']} has no place")
    return violations
