# ---------------------------------------------------------------------------
# run.py : cases of the keep-out wiring check of scripts/check_floorplan.py
# ---------------------------------------------------------------------------
#
# openroad -python -no_init -exit tests/unit/keepout/run.py
#
# Builds small blocks in memory on the kit's technology LEF, with a 1,000 um
# core and its keep-out square from x = y = 800 um, and reads them with the
# check's own signal_shapes. The clean block has a signal wire that ends
# 0.5 um short of the square and supply wires and vias inside it; each other
# block adds one signal shape in the square: a wire segment, a via, a patch
# rectangle, a branch from a junction and a special wire. The clean block
# must give no shape in the square, and every other block at least one.

import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import check_floorplan  # noqa: E402

TECH_LEF = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef")
UM = 1000
SQUARE = (800 * UM, 800 * UM, 1000 * UM, 1000 * UM)


def block_with(case):
    database = odb.dbDatabase.create()
    odb.read_lef(database, TECH_LEF)
    tech = database.getTech()
    block = odb.dbBlock.create(odb.dbChip.create(database, tech), case)
    block.setDieArea(odb.Rect(0, 0, 1000 * UM, 1000 * UM))
    block.setCoreArea(odb.Rect(0, 0, 1000 * UM, 1000 * UM))
    metal2 = tech.findLayer("Metal2")
    metal1 = tech.findLayer("Metal1")
    via23 = next(via for via in tech.getVias()
                 if via.getBottomLayer() is not None and via.getBottomLayer().getName() == "Metal2"
                 and via.getTopLayer().getName() == "Metal3")

    # Supply shapes in the square, which the check leaves out
    supply = odb.dbNet.create(block, "VDD")
    supply.setSpecial()
    supply.setSigType("POWER")
    special = odb.dbSWire.create(supply, "ROUTED")
    odb.dbSBox.create(special, metal1, 100 * UM, 900 * UM, 1000 * UM, 900 * UM + 440, "FOLLOWPIN")
    odb.dbSBox.create(special, via23, 900 * UM, 900 * UM, "STRIPE")

    # A signal wire west of the square: 200 nm wide, ending 0.5 um short
    net = odb.dbNet.create(block, "clean")
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(net))
    encoder.newPath(metal2, "ROUTED")
    encoder.addPoint(700 * UM, 900 * UM)
    encoder.addPoint(799 * UM + 400, 900 * UM)
    encoder.end()

    if case == "clean":
        return block
    net = odb.dbNet.create(block, case)
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(net))
    encoder.newPath(metal2, "ROUTED")
    if case == "segment":
        # Ends 0.3 um inside the square's west edge, in the band
        encoder.addPoint(700 * UM, 850 * UM)
        encoder.addPoint(800 * UM + 300, 850 * UM)
    elif case == "via":
        # A wire up to 0.2 um short of the edge, with its via there: only
        # the via's Metal2 and Metal3 boxes reach over the edge
        encoder.addPoint(700 * UM, 850 * UM)
        encoder.addPoint(800 * UM - 100, 850 * UM)
        encoder.addTechVia(via23)
    elif case == "patch":
        encoder.addPoint(700 * UM, 850 * UM)
        encoder.addPoint(799 * UM, 850 * UM)
        encoder.addRect(0, -100, 1200, 100)
    elif case == "junction":
        encoder.addPoint(850 * UM, 700 * UM)
        junction = encoder.addPoint(850 * UM, 790 * UM)
        encoder.addPoint(860 * UM, 790 * UM)
        encoder.newPath(junction, "ROUTED")
        encoder.addPoint(850 * UM, 790 * UM)
        encoder.addPoint(850 * UM, 801 * UM)
    elif case == "special":
        encoder.addPoint(100 * UM, 100 * UM)
        encoder.addPoint(200 * UM, 100 * UM)
        special = odb.dbSWire.create(net, "ROUTED")
        odb.dbSBox.create(special, metal2, 799 * UM, 850 * UM, 801 * UM, 850 * UM + 200, "STRIPE")
    encoder.end()
    return block


def inside(block):
    return [(net, layer) for net, layer, area in check_floorplan.signal_shapes(block)
            if check_floorplan.overlap(area, SQUARE)]


failures = 0
for case in ("clean", "segment", "via", "patch", "junction", "special"):
    found = inside(block_with(case))
    wrong = bool(found) if case == "clean" else not any(net == case for net, layer in found)
    failures += wrong
    print(f"CHECK {'FAIL' if wrong else 'PASS'} keep-out wiring case {case}: {len(found)} shapes in the square {found[:3]}")
if failures:
    sys.exit(1)
print("CHECK PASS keep-out wiring check: the clean case passes, five cases with a signal shape in the square fail")
