# Removes each supply via stack from M2 up to an M5 stripe whose M3 or M4
# pad the detailed router's report names in a spacing violation with a
# signal wire, so that the wire keeps its place and the gap is gone.
#   openroad -python -no_init -exit trim_supply_stacks.py DB REPORT OUT_DB
# A stack is the V2, V3 and V4 vias and the M3 and M4 pads of one supply net
# at the crossing of its M5 stripe with an M2 rail. The rail stays joined to
# the M1 rail below it along its whole length and to the other stripes of
# its net, 5.4 um apart (pdn.tcl). Every violation of the report is printed
# with what was done about it; the stage stops when the report can't be
# read, or when a named pad does not lie on such a stack.
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from router_report import read_violations  # noqa: E402

source, report_path, target = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

SUPPLIES = {"VDD", "VSS"}
PAD_LAYERS = {"M3", "M4"}
STACK_CUTS = {"V2", "V3", "V4"}
violations = read_violations(report_path, "trim")


def cut_layer(shape):
    via = shape.getTechVia() or shape.getBlockVia()
    if shape.getTechVia() is not None:
        return via.getTopLayer().getLowerLayer().getName()
    return via.getViaParams().getCutLayer().getName()


def is_stack_shape(shape):
    if shape.isVia():
        return shape.getWireShapeType() == "STRIPE" and cut_layer(shape) in STACK_CUTS
    return shape.getTechLayer().getName() in PAD_LAYERS


def layers_of(shape):
    if not shape.isVia():
        return {shape.getTechLayer().getName()}
    via = shape.getTechVia() or shape.getBlockVia()
    if shape.getTechVia() is not None:
        return {via.getTopLayer().getName(), via.getBottomLayer().getName()}
    params = via.getViaParams()
    return {params.getTopLayer().getName(), params.getBottomLayer().getName()}


def touches(shape, box):
    x0, y0, x1, y1 = box
    return shape.xMin() <= x1 and shape.xMax() >= x0 and shape.yMin() <= y1 and shape.yMax() >= y0


def contains(shape, x, y):
    return shape.xMin() <= x <= shape.xMax() and shape.yMin() <= y <= shape.yMax()


def um(value):
    return f"{value / dbu:.3f}"


removed = {}
for violation in violations:
    x0, y0, x1, y1 = (round(value * dbu) for value in violation["box"])
    layer = violation["layer"]
    supplies = [name for name in violation["nets"] if name in SUPPLIES]
    signals = [name for name in violation["nets"] if name not in SUPPLIES]
    where = f"{violation['type']} on {layer} at ({um(x0)}, {um(y0)}) um, nets {' '.join(violation['nets']) or 'none named'}"
    if violation["type"] != "Metal Spacing" or layer not in PAD_LAYERS or len(supplies) != 1 or len(signals) != 1:
        print(f"trim: {where}: not between a supply pad and a signal wire, left")
        continue
    net = block.findNet(supplies[0])
    shapes = [shape for wire in net.getSWires() for shape in wire.getWires()]
    pads = [shape for shape in shapes if is_stack_shape(shape) and layer in layers_of(shape)
            and touches(shape, (x0 - 1, y0 - 1, x1 + 1, y1 + 1))]
    if not pads:
        sys.exit(f"trim: {where}: no {layer} pad of a {supplies[0]} via stack touches the violation")
    x = (pads[0].xMin() + pads[0].xMax()) // 2
    y = (pads[0].yMin() + pads[0].yMax()) // 2
    stack = [shape for shape in shapes if is_stack_shape(shape) and contains(shape, x, y)]
    cuts = sorted(cut_layer(shape) for shape in stack if shape.isVia())
    if cuts != sorted(STACK_CUTS):
        sys.exit(f"trim: {where}: the {supplies[0]} shapes at ({um(x)}, {um(y)}) um are not one stack from M2 to M5 (cuts {cuts})")
    for shape in stack:
        removed[(supplies[0], shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), shape.isVia())] = shape
    print(f"trim: {where}: removed the {supplies[0]} via stack at ({um(x)}, {um(y)}) um, {len(stack)} shapes")

for shape in removed.values():
    odb.dbSBox_destroy(shape)
print(f"trim: {len(violations)} violations in the router's report, {len(removed)} supply shapes removed")
odb.write_db(db, target)
