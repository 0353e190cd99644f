# Copies the wires of the listed nets from the database that the router
# wrote into the one that kept every other wire.
import sys

import odb

source_path, target_path, names_path, out_path = sys.argv[1:5]
source_db = odb.dbDatabase.create()
odb.read_db(source_db, source_path)
target_db = odb.dbDatabase.create()
odb.read_db(target_db, target_path)
source = source_db.getChip().getBlock()
target = target_db.getChip().getBlock()
tech = target_db.getTech()
Decoder = odb.dbWireDecoder


def target_layer(layer):
    return tech.findLayer(layer.getName())


def target_via(via):
    found = target.findVia(via.getName())
    if found is not None:
        return found
    found = odb.dbVia_create(target, via.getName())
    if via.hasParams():
        params = via.getViaParams()
        params.setBottomLayer(target_layer(params.getBottomLayer()))
        params.setCutLayer(target_layer(params.getCutLayer()))
        params.setTopLayer(target_layer(params.getTopLayer()))
        found.setViaParams(params)
    else:
        for box in via.getBoxes():
            odb.dbBox_create(found, target_layer(box.getTechLayer()), box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return found


def target_rule(rule):
    ndr = target.findNonDefaultRule(rule.getNonDefaultRule().getName())
    return ndr.getLayerRule(tech.findLayer(rule.getLayer().getName()))


copied = 0
missing = []
for name in (line.strip() for line in open(names_path)):
    if not name:
        continue
    source_net = source.findNet(name)
    target_net = target.findNet(name)
    if source_net is None or target_net is None or source_net.getWire() is None:
        missing.append(name)
        continue
    if target_net.getWire() is not None:
        odb.dbWire_destroy(target_net.getWire())
    decoder = Decoder()
    decoder.begin(source_net.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(target_net))
    # The decoder gives no rectangle to Python, so the patches are read off
    # the raw wire in their order.
    wire = source_net.getWire()
    rects = [(wire.getData(i), wire.getData(i + 1), wire.getData(i + 2), wire.getData(i + 3))
             for i in range(wire.length()) if wire.getOpcode(i) & 0x1F == 14]
    rects.reverse()
    junctions = {}
    pending = None
    opcode = decoder.next()
    while opcode != Decoder.END_DECODE:
        if pending is not None:
            layer, wire_type = pending
            pending = None
            if opcode == Decoder.RULE:
                encoder.newPath(layer, wire_type, target_rule(decoder.getRule()))
                opcode = decoder.next()
                continue
            encoder.newPath(layer, wire_type)
        if opcode == Decoder.PATH:
            pending = (target_layer(decoder.getLayer()), decoder.getWireType())
        elif opcode == Decoder.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif opcode == Decoder.SHORT:
            encoder.newPathShort(junctions[decoder.getJunctionValue()], target_layer(decoder.getLayer()),
                                 decoder.getWireType())
        elif opcode == Decoder.VWIRE:
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], target_layer(decoder.getLayer()),
                                       decoder.getWireType())
        elif opcode == Decoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == Decoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == Decoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
        elif opcode == Decoder.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(target_via(decoder.getVia()))
        elif opcode == Decoder.RECT:
            encoder.addRect(*rects.pop())
        elif opcode == Decoder.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(target.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
        elif opcode == Decoder.BTERM:
            encoder.addBTerm(target.findBTerm(decoder.getBTerm().getName()))
        opcode = decoder.next()
    encoder.end()
    copied += 1

print(f"ECO: {copied} wires copied, {len(missing)} nets without a wire in the routed database")
if missing:
    sys.exit(f"ECO: the router left {len(missing)} listed nets without a wire, such as {missing[0]}")
odb.write_db(target_db, out_path)
