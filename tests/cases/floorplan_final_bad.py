# Floorplan check bad input on the routed top: one wire in the northeast quarter

import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
die = block.getDieArea()
step = block.getDbUnitsPerMicron()

# A 5 um M4 segment 10 um inside the die's northeast corner
net = odb.dbNet_create(block, "quarter_probe")
wire = odb.dbWire_create(net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(block.getTech().findLayer("M4"), "ROUTED")
y = die.yMax() - 10 * step
encoder.addPoint(die.xMax() - 15 * step, y)
encoder.addPoint(die.xMax() - 10 * step, y)
encoder.end()
print("floorplan_final_bad: wire of quarter_probe on M4 in the northeast quarter")
design.writeDb(target)
