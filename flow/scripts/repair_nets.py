# Takes up the wires of the signal nets that the detailed router's last
# report names in its violations, so that the repair routes them again.
#   openroad -python -no_init -exit repair_nets.py DB REPORT OUT_DB NAMES
# Every violation is printed with its nets. A supply net keeps its wires:
# only signal nets are routed again. The stage stops when the report can't
# be read; a report without violations leaves nothing to route.
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from router_report import read_violations  # noqa: E402

source, report_path, target, names_path = sys.argv[1:5]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

violations = read_violations(report_path, "repair")


def find_net(name):
    return block.findNet(name) or block.findNet(name.replace("\\", ""))


rerouted = {}
for violation in violations:
    x, y, layer = violation["box"][0], violation["box"][1], violation["layer"]
    signal = []
    for name in violation["nets"]:
        net = find_net(name)
        if net is None:
            sys.exit(f"repair: the report names net {name}, which the database does not hold")
        if not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND"):
            signal.append(net)
            rerouted[net.getName()] = net
    print(f"repair: {violation['type']} on {layer} at ({x:.3f}, {y:.3f}) um, nets {' '.join(violation['nets']) or 'none named'}; "
          + (f"routed again: {' '.join(net.getName() for net in signal)}" if signal else "no signal net to route again"))

for net in rerouted.values():
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    if not net.getGuides():
        sys.exit(f"repair: net {net.getName()} has no route guide for the router")
print(f"repair: {len(violations)} violations in the router's report, {len(rerouted)} signal nets taken up")
with open(names_path, "w") as out:
    out.write("".join(name + "\n" for name in sorted(rerouted)))
odb.write_db(db, target)
