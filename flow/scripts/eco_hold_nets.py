# Every routed net of the ECO's database becomes special, its wire turned
# into special wires, so that the detailed router keeps it as an obstacle and
# routes only the nets whose wires the ECO took up. Their names are written
# for the splice. The database written here serves the router only.
import sys

import odb

source, target, names = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()


def wire_shapes(wire):
    path_itr = odb.dbWirePathItr()
    path_itr.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            yield path_shape.shape


held = 0
shapes = 0
to_route = []
for net in block.getNets():
    if net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        if net.getITermCount() + net.getBTermCount() > 1:
            to_route.append(net.getName())
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    for shape in wire_shapes(wire):
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            origin = via.getBBox()
            odb.dbSBox_create(swire, via, shape.xMin() - origin.xMin(), shape.yMin() - origin.yMin(), "NONE")
        else:
            odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                              shape.xMax(), shape.yMax(), "NONE")
        shapes += 1
    odb.dbWire_destroy(wire)
    # A held net's guides no longer reach its pins, and the router stops on
    # such a guide (DRT-0218).
    for guide in list(net.getGuides()):
        odb.dbGuide_destroy(guide)
    # The router crashed writing access points back for the pins of special
    # signal nets (dbITerm::setAccessPoint), so the held pins are
    # disconnected; the splice puts the wires back on the connected database.
    net.setDoNotTouch(False)
    for iterm in list(net.getITerms()):
        iterm.getInst().setDoNotTouch(False)
        iterm.disconnect()
    net.setSpecial()
    held += 1

print(f"ECO: {held} nets held as special with {shapes} shapes, {len(to_route)} nets to route")
with open(names, "w") as out:
    out.write("\n".join(to_route) + "\n")
odb.write_db(db, target)
