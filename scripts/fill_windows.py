# ---------------------------------------------------------------------------
# fill_windows.py : metal coverage per density window, by source
# ---------------------------------------------------------------------------
#
# $PYTHON_EXE scripts/fill_windows.py --gds X.gds [--layers Metal2 Metal3] [--all]
#
# Splits each layer's coverage in every 800 um window (400 um step, first
# window at the die's lower left) into the SRAMs' own shapes, the other
# drawn shapes and the fill, so that a thin window shows which part is
# short. The die is the layout's bounding box.

import argparse
import math
import sys

import klayout.db as pya

LAYERS = {
    "Metal1": (8, 0, 22),
    "Metal2": (10, 0, 22),
    "Metal3": (30, 0, 22),
    "Metal4": (50, 0, 22),
    "Metal5": (67, 0, 22),
}
WINDOW_UM = 800.0
STEP_UM = 400.0
WINDOW_MIN = 25.0
GLOBAL_MIN = 35.0
MACRO_PREFIX = "RM_IHPSG13_"


def fail(message):
    print(f"fill_windows: cannot run: {message}", file=sys.stderr)
    sys.exit(2)


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", nargs="+", default=list(LAYERS))
parser.add_argument("--all", action="store_true", help="list every window, not only thin ones")
arguments = parser.parse_args()

layout = pya.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    fail(str(error))
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{len(tops)} top cells")
top = tops[0]
die = top.bbox()
if die.empty():
    fail("empty layout")


def um(value):
    return int(round(value / layout.dbu))


def region_of(cell, layer, datatype, macros):
    index = layout.find_layer(layer, datatype)
    region = pya.Region()
    if index is None:
        return region
    region.insert(cell.shapes(index))
    for instance in cell.each_inst():
        inside = instance.cell.name.startswith(MACRO_PREFIX)
        if inside == macros:
            region.insert(pya.Region(instance.cell.begin_shapes_rec(index)).transformed(instance.trans))
    return region


# Windows
count_x = max(1, 1 + math.floor((die.width() - um(WINDOW_UM)) / um(STEP_UM)))
count_y = max(1, 1 + math.floor((die.height() - um(WINDOW_UM)) / um(STEP_UM)))
windows = [pya.Box(die.left + i * um(STEP_UM), die.bottom + j * um(STEP_UM),
                   die.left + i * um(STEP_UM) + um(WINDOW_UM), die.bottom + j * um(STEP_UM) + um(WINDOW_UM))
           for j in range(count_y) for i in range(count_x)]

status = 0
for name in arguments.layers:
    if name not in LAYERS:
        fail(f"unknown layer {name}")
    layer, drawn, filler = LAYERS[name]
    macro = region_of(top, layer, drawn, True).merged()
    other = region_of(top, layer, drawn, False).merged()
    fill = region_of(top, layer, filler, False).merged()
    total = (macro + other + fill).merged()
    share = 100.0 * total.area() / die.area()
    thin = 0
    print(f"{name}: global {share:.1f}% (SRAM {100.0 * macro.area() / die.area():.1f}%, "
          f"other drawn {100.0 * other.area() / die.area():.1f}%, fill {100.0 * fill.area() / die.area():.1f}%)")
    if share < GLOBAL_MIN:
        status = 1
    for box in windows:
        area = box.area()
        parts = [100.0 * (region & pya.Region(box)).area() / area for region in (macro, other, fill, total)]
        if parts[3] < WINDOW_MIN:
            thin += 1
            status = 1
        if parts[3] < WINDOW_MIN or arguments.all:
            centre = box.center()
            print(f"  window at ({centre.x * layout.dbu:7.0f}, {centre.y * layout.dbu:7.0f}) "
                  f"total {parts[3]:5.1f}%  SRAM {parts[0]:5.1f}%  other {parts[1]:5.1f}%  fill {parts[2]:5.1f}%")
    print(f"  {thin} of {len(windows)} windows under {WINDOW_MIN:.0f}%")
sys.exit(status)
