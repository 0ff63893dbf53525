# Routed length per layer and via count of each signal net of a routed database, as CSV
# Usage: openroad -python -exit scripts/wire_layers.py DB CSV (make rc-calibrate)
import sys
import odb
from openroad import Design, Tech
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
out = open(sys.argv[2], "w")
layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
out.write("net," + ",".join(layers) + ",vias\n")
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    lengths = dict((l, 0.0) for l in layers)
    vias = 0
    it = odb.dbWirePathItr()
    it.begin(wire)
    path = odb.dbWirePath()
    pshape = odb.dbWirePathShape()
    while it.getNextPath(path):
        while it.getNextShape(pshape):
            shape = pshape.shape
            if shape.isVia():
                vias += 1
                continue
            layer = pshape.layer.getName()
            w = shape.getDX(); h = shape.getDY()
            length = max(w, h) - min(w, h)
            if layer in lengths:
                lengths[layer] += length / dbu
    out.write(net.getName().replace(",", ";") + "," + ",".join("%.2f" % lengths[l] for l in layers) + ",%d\n" % vias)
out.close()
