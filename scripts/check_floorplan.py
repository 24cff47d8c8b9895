# ---------------------------------------------------------------------------
# check_floorplan.py : placed design against floorplan and scan targets
# ---------------------------------------------------------------------------
#
# openroad -python -no_init -exit scripts/check_floorplan.py BUILD_DIR [STAGE] [--frozen FROZEN.odb]
#
# With --frozen the database is checked as the ECO of that frozen database.

import argparse
import math
import os
import pickle
import re
import sys
from fnmatch import fnmatch

import odb

# Sides of the signal pads, and supply pads by side, from the plan
PORT_SIDES = {
    "west": ["fe_clk", "fe_data[*]", "fe_lock"],
    "east": ["spi_sck", "spi_cs_n", "spi_mosi", "spi_miso", "host_irq", "fe_en"],
    "south": ["core_clk", "rst_n"],
    "north": ["scan_en", "scan_mode", "scan_in[*]", "scan_out[*]"],
}
SUPPLY_PADS = {
    "west": {"VDD": 1, "VSS": 1, "IOVDD": 1, "IOVSS": 1},
    "north": {"VDD": 1, "VSS": 1, "IOVDD": 1, "IOVSS": 1},
    "east": {"VDD": 2, "VSS": 2, "IOVDD": 2, "IOVSS": 2},
    "south": {"VDD": 4, "VSS": 4, "IOVDD": 2, "IOVSS": 2},
}
SUPPLY_MASTERS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
PADS_PER_SIDE = 14
UTILIZATION = 0.52
KEEPOUT_FRACTION = 0.2
ROW_A_GAP = 100.0
ROW_B_GAP = 120.0
CHAIN_COUNT = 4
CHAIN_SPREAD = 0.01
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = ["Metal1", "Metal5", "TopMetal1", "TopMetal2"]
# Longest supply wire on another layer that counts as part of a via stack
VIA_STACK_MAX = 3.0

failures = []


def verdict(name, problems, detail=""):
    if problems:
        failures.append(name)
        print(f"CHECK {name:<24} FAIL {len(problems)} problems: {'; '.join(problems[:4])}")
    else:
        print(f"CHECK {name:<24} PASS {detail}")


def read_tcl_settings(path):
    """The plain 'set NAME VALUE' lines of a settings file, braces kept whole."""
    text = open(path).read()
    settings = {}
    position = 0
    pattern = re.compile(r"^set\s+(\S+)\s+", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        name = match.group(1)
        start = match.end()
        if text[start] == "{":
            depth = 0
            for index in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                if depth == 0:
                    break
            value = text[start + 1:index]
            position = index + 1
        else:
            end = text.index("\n", start)
            value = text[start:end].strip()
            position = end
        settings[name] = value
    return settings


def read_figures(path):
    figures = {}
    for line in open(path):
        parts = line.split()
        if len(parts) == 2:
            figures[parts[0]] = parts[1]
    return figures


def plain(name):
    return name.replace("\\", "")


def box_um(box, unit):
    return (box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit)


def overlap(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def box_dbu(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def signal_shapes(block):
    """Every routed shape of the signal nets, supply nets excepted: yields
    (net name, layer name, box in database units) for each wire segment,
    patch rectangle and via layer, from the nets' wires and special wires."""
    decoder_points = (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT)
    decoder_vias = (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA)
    path_starts = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                   odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE)

    def via_boxes(via, x, y):
        for box in via.getBoxes():
            yield box.getTechLayer().getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())

    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        name = plain(net.getName())
        for special in net.getSWires():
            for box in special.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    for layer, area in via_boxes(via, x, y):
                        yield name, layer, area
                else:
                    yield name, box.getTechLayer().getName(), box_dbu(box)
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer = None
        last = None
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if decoder.getLayer() is not None:
                layer = decoder.getLayer().getName()
            index = decoder.getJunctionId()
            if opcode in path_starts:
                last = None
            elif opcode in decoder_points:
                point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
                if last is not None:
                    shape = odb.dbShape()
                    wire.getShape(index, shape)
                    yield name, layer, box_dbu(shape)
                last = point
            elif opcode in decoder_vias:
                via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
                for via_layer, area in via_boxes(via, *last):
                    yield name, via_layer, area
            elif opcode == odb.dbWireDecoder.RECT:
                # A patch, stored as four offsets from the path's last point
                dx0, dy0, dx1, dy1 = (wire.getData(index + k) for k in range(4))
                yield name, layer, (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)


def floorplan(block):
    """What an ECO must leave as it is: die, core, macros, the pad ring and the ports."""
    unit = block.getDbUnitsPerMicron()
    fixed = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "BLOCK" or not master.isCore():
            kind = "macro" if master.getType() == "BLOCK" else "ring"
            fixed[inst.getName()] = (kind, master.getName(), tuple(inst.getLocation()), inst.getOrient())
    ports = {}
    for bterm in block.getBTerms():
        boxes = []
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                boxes.append((box.getTechLayer().getName(), *box_dbu(box)))
        ports[bterm.getName()] = sorted(boxes)
    blockages = [box_um(blockage.getBBox(), unit) for blockage in block.getBlockages() if not blockage.isSoft()]
    return {
        "unit": unit,
        "die": box_dbu(block.getDieArea()),
        "core": box_dbu(block.getCoreArea()),
        "fixed": fixed,
        "ports": ports,
        "blockages": blockages,
    }


def read_frozen(path):
    """The floorplan of the frozen database, or None and the reason.

    The database is read in a child process because the reader aborts the
    whole session on a damaged file, which would leave no verdict.
    """
    if not os.path.isfile(path):
        return None, f"no frozen database {path}"
    sys.stdout.flush()
    sys.stderr.flush()
    reader, writer = os.pipe()
    child = os.fork()
    if child == 0:
        status = 1
        try:
            os.close(reader)
            database = odb.dbDatabase.create()
            odb.read_db(database, path)
            with os.fdopen(writer, "wb") as handle:
                pickle.dump(floorplan(database.getChip().getBlock()), handle)
            status = 0
        finally:
            os._exit(status)
    os.close(writer)
    with os.fdopen(reader, "rb") as handle:
        data = handle.read()
    _, status = os.waitpid(child, 0)
    if status != 0 or not data:
        return None, f"frozen database {path} cannot be read (reader exit {os.waitstatus_to_exitcode(status)})"
    return pickle.loads(data), ""


def side_order(ports, die):
    """Port names along each die edge, from the first box of each port."""
    order = {"west": [], "east": [], "south": [], "north": []}
    for name, boxes in ports.items():
        if not boxes:
            continue
        _, x0, y0, x1, y1 = boxes[0]
        centre_x = (x0 + x1) / 2
        centre_y = (y0 + y1) / 2
        distances = {
            "west": centre_x - die[0], "east": die[2] - centre_x,
            "south": centre_y - die[1], "north": die[3] - centre_y,
        }
        side = min(distances, key=distances.get)
        order[side].append((centre_y if side in ("west", "east") else centre_x, name))
    return {side: [name for _, name in sorted(entries)] for side, entries in order.items()}


def compare_floorplans(frozen, eco):
    unit = frozen["unit"]
    problems = []
    for key, label in (("die", "die area"), ("core", "core area")):
        if frozen[key] != eco[key]:
            before = tuple(round(value / unit, 2) for value in frozen[key])
            after = tuple(round(value / unit, 2) for value in eco[key])
            problems.append(f"{label} {after}, frozen {before}")

    for name, (kind, master, location, orient) in sorted(frozen["fixed"].items()):
        if name not in eco["fixed"]:
            problems.append(f"{kind} {plain(name)} removed")
            continue
        _, new_master, new_location, new_orient = eco["fixed"][name]
        if new_master != master:
            problems.append(f"{kind} {plain(name)} is {new_master}, frozen {master}")
        if new_location != location:
            dx = (new_location[0] - location[0]) / unit
            dy = (new_location[1] - location[1]) / unit
            problems.append(f"{kind} {plain(name)} moved by ({dx:g}, {dy:g}) um")
        if new_orient != orient:
            problems.append(f"{kind} {plain(name)} is {new_orient}, frozen {orient}")
    for name, (kind, master, _, _) in sorted(eco["fixed"].items()):
        if name not in frozen["fixed"]:
            problems.append(f"{kind} {plain(name)} ({master}) added")

    for name, boxes in sorted(frozen["ports"].items()):
        if name not in eco["ports"]:
            problems.append(f"port {plain(name)} removed")
        elif eco["ports"][name] != boxes:
            problems.append(f"port {plain(name)} pins changed")
    for name in sorted(set(eco["ports"]) - set(frozen["ports"])):
        problems.append(f"port {plain(name)} added")
    frozen_order = side_order(frozen["ports"], frozen["die"])
    eco_order = side_order(eco["ports"], eco["die"])
    for side, names in frozen_order.items():
        if eco_order[side] != names:
            problems.append(f"{side} port order changed")
    return problems


def main():
    parser = argparse.ArgumentParser(prog="check_floorplan.py")
    parser.add_argument("build_dir")
    parser.add_argument("stage", nargs="?", default="place")
    parser.add_argument("--frozen", help="frozen database that this one is an ECO of")
    arguments = parser.parse_args()
    build_dir = arguments.build_dir
    stage = arguments.stage
    eco_mode = arguments.frozen is not None
    flow_dir = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow")
    settings = read_tcl_settings(os.path.join(flow_dir, "settings.tcl"))
    for name in ("synth.figures", f"{stage}.odb"):
        if not os.path.isfile(os.path.join(build_dir, name)):
            sys.exit(f"CHECK cannot run: no {name} in {build_dir}")
    synth = read_figures(os.path.join(build_dir, "synth.figures"))

    database_path = os.path.join(build_dir, f"{stage}.odb")
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    tech = database.getTech()
    unit = block.getDbUnitsPerMicron()
    die = box_um(block.getDieArea(), unit)
    core = box_um(block.getCoreArea(), unit)
    core_side = core[2] - core[0]
    insts = list(block.getInsts())
    if eco_mode:
        frozen_plan, frozen_error = read_frozen(arguments.frozen)

    # -----------------------------------------------------------------------
    # Utilization
    # -----------------------------------------------------------------------

    problems = []
    if abs((core[3] - core[1]) - core_side) > 0.01 or abs((die[3] - die[1]) - (die[2] - die[0])) > 0.01:
        problems.append("core or die is not square")
    macro_area = 0.0
    cell_area = 0.0
    for inst in insts:
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / unit / unit
        if master.getType() == "BLOCK":
            macro_area += area
        elif master.isCore() and not master.isFiller():
            cell_area += area
    synth_area = float(synth["stdcell_area_um2"])
    planned = (synth_area + macro_area) / (core_side * core_side)
    frozen = settings.get("core_side_frozen", "").strip()
    if frozen:
        if abs(float(frozen) - core_side) > 0.01:
            problems.append(f"core side {core_side:.2f} um differs from the frozen {frozen} um")
    elif not UTILIZATION - 0.02 <= planned <= UTILIZATION:
        problems.append(f"utilization at synthesis {100 * planned:.1f}%, target {100 * UTILIZATION:.0f}%")
    placed = (cell_area + macro_area) / (core_side * core_side)
    verdict("utilization", problems,
            f"{100 * planned:.1f}% at synthesis, {100 * placed:.1f}% placed, core side {core_side:.2f} um")

    # -----------------------------------------------------------------------
    # Keep-out
    # -----------------------------------------------------------------------

    problems = []
    side = KEEPOUT_FRACTION * core_side
    keepout = (core[2] - side, core[3] - side, core[2], core[3])
    core_dbu = box_dbu(block.getCoreArea())
    side_dbu = round(KEEPOUT_FRACTION * (core_dbu[2] - core_dbu[0]))
    keepout_dbu = (core_dbu[2] - side_dbu, core_dbu[3] - side_dbu, core_dbu[2], core_dbu[3])

    def covers(area):
        return (area[0] <= keepout_dbu[0] and area[1] <= keepout_dbu[1]
                and area[2] >= keepout_dbu[2] and area[3] >= keepout_dbu[3])

    # The placement blockage covers the exact square and is at most 1 um
    # larger, the site grid's rounding; the wiring obstruction covers it on
    # every signal layer.
    found = [box_dbu(blockage.getBBox()) for blockage in block.getBlockages()
             if not blockage.isSoft() and covers(box_dbu(blockage.getBBox()))
             and all(abs(a - b) <= unit for a, b in zip(box_dbu(blockage.getBBox()), keepout_dbu))]
    if not found:
        problems.append(f"no placement blockage on the keep-out {tuple(round(v, 3) for v in keepout)}")
    for inst in insts:
        if inst.getMaster().getType() in ("CORE", "BLOCK") or inst.getMaster().isCore():
            if overlap(box_um(inst.getBBox(), unit), keepout):
                problems.append(f"{plain(inst.getName())} lies in the keep-out")
    for layer_name in SIGNAL_LAYERS:
        if not any(covers(box_dbu(obstruction.getBBox())) for obstruction in block.getObstructions()
                   if obstruction.getBBox().getTechLayer().getName() == layer_name):
            problems.append(f"no {layer_name} obstruction over the whole keep-out")
    verdict("keep-out", problems, f"{side:.3f} um square, no cell, obstructed on Metal1 to Metal5")

    # The routed signal wires and vias, supply nets excepted: none may
    # overlap the square on any layer.
    problems = []
    shapes = 0
    nets = set()
    inside = {}
    for net_name, layer_name, area in signal_shapes(block):
        shapes += 1
        nets.add(net_name)
        if overlap(area, keepout_dbu):
            inside.setdefault(net_name, (layer_name, area))
    for net_name, (layer_name, area) in sorted(inside.items()):
        problems.append(f"{net_name} on {layer_name} at {tuple(round(v / unit, 3) for v in area)}")
    if problems:
        problems.insert(0, f"{len(inside)} signal nets with wires or vias in the keep-out")
    verdict("keep-out wiring", problems,
            f"{shapes} wire and via shapes of {len(nets)} routed signal nets read, none in the square"
            if shapes else "no signal net routed yet")

    # -----------------------------------------------------------------------
    # Pad sides
    # -----------------------------------------------------------------------

    def side_of(box):
        centre_x = (box[0] + box[2]) / 2
        centre_y = (box[1] + box[3]) / 2
        distances = {
            "west": centre_x - die[0], "east": die[2] - centre_x,
            "south": centre_y - die[1], "north": die[3] - centre_y,
        }
        return min(distances, key=distances.get)

    problems = []
    supply_count = {side: {} for side in PORT_SIDES}
    pad_count = {side: 0 for side in PORT_SIDES}
    signal_ports = 0
    for inst in insts:
        master = inst.getMaster().getName()
        if not master.startswith("sg13g2_IOPad"):
            continue
        side = side_of(box_um(inst.getBBox(), unit))
        pad_count[side] += 1
        if master in SUPPLY_MASTERS:
            kind = SUPPLY_MASTERS[master]
            supply_count[side][kind] = supply_count[side].get(kind, 0) + 1
            continue
        pad_pin = inst.findITerm("pad")
        net = pad_pin.getNet() if pad_pin else None
        ports = [plain(bterm.getName()) for bterm in net.getBTerms()] if net else []
        if len(ports) != 1:
            problems.append(f"pad {plain(inst.getName())} has {len(ports)} ports")
            continue
        port = ports[0]
        signal_ports += 1
        expected = [name for name, patterns in PORT_SIDES.items()
                    if any(fnmatch(port, pattern.replace("[", "[[]")) for pattern in patterns)]
        if expected != [side]:
            problems.append(f"{port} on the {side} side, planned {expected}")
        # a signal pad facing the northeast keep-out would bring its wire
        # across it
        pad_box = box_um(inst.getBBox(), unit)
        if side == "north" and pad_box[2] > keepout[0] and pad_box[0] < keepout[2]:
            problems.append(f"{port} faces the keep-out")
        if side == "east" and pad_box[3] > keepout[1] and pad_box[1] < keepout[3]:
            problems.append(f"{port} faces the keep-out")
    for side, counts in SUPPLY_PADS.items():
        if supply_count[side] != counts:
            problems.append(f"{side} supply pads {supply_count[side]}, planned {counts}")
        if pad_count[side] != PADS_PER_SIDE:
            problems.append(f"{side} has {pad_count[side]} pads")
    if signal_ports != 28:
        problems.append(f"{signal_ports} signal pads")
    verdict("pad sides", problems, f"{signal_ports} signal pads, {PADS_PER_SIDE} pads a side")

    # -----------------------------------------------------------------------
    # Macro rows and orientation
    # -----------------------------------------------------------------------

    problems = []
    patterns = {key[len("bank_pattern("):-1]: value for key, value in settings.items()
                if key.startswith("bank_pattern(")}
    banks = {}
    for role, pattern in patterns.items():
        matches = [inst for inst in insts if inst.getMaster().getType() == "BLOCK"
                   and re.search(pattern, plain(inst.getName()))]
        if len(matches) != 1:
            problems.append(f"{role}: {len(matches)} macros match {pattern}")
        else:
            banks[role] = matches[0]
    if len(banks) == 11:
        box = {role: box_um(inst.getBBox(), unit) for role, inst in banks.items()}
        orient = {role: inst.getOrient() for role, inst in banks.items()}
        for role in ("S0", "S1", "S2", "S3", "CAP_L1", "CAP_L5", "TWIDDLE"):
            if orient[role] != "MX":
                problems.append(f"{role} is {orient[role]}, pins must face north (MX)")
        for role in ("C0", "C1", "C2", "C3"):
            if orient[role] != "R0":
                problems.append(f"{role} is {orient[role]}, pins must face south (R0)")
        for index in range(4):
            if abs(box[f"S{index}"][1] - core[1]) > 0.01:
                problems.append(f"S{index} is not on the south core edge")
            if abs(box[f"C{index}"][0] - box[f"S{index}"][0]) > 0.01:
                problems.append(f"C{index} is not above S{index}")
            if box[f"C{index}"][1] <= box[f"S{index}"][3]:
                problems.append(f"C{index} does not stand above row A")
        for row in (("S0", "S1", "S2", "S3"), ("C0", "C1", "C2", "C3"), ("CAP_L1", "CAP_L5")):
            levels = sorted({round(box[role][1], 2) for role in row})
            if len(levels) > 1:
                problems.append(f"row {' '.join(row)} is not level: y {levels}")
        for index in range(3):
            if box[f"S{index}"][2] > box[f"S{index + 1}"][0]:
                problems.append(f"S{index} and S{index + 1} are out of order or overlap")
        if box["S2"][0] - box["S1"][2] < ROW_A_GAP:
            problems.append(f"gap S1 to S2 {box['S2'][0] - box['S1'][2]:.1f} um")
        if box["C2"][0] - box["C1"][2] < ROW_B_GAP:
            problems.append(f"gap C1 to C2 {box['C2'][0] - box['C1'][2]:.1f} um")
        for upper, lower in (("CAP_L1", "C0"), ("CAP_L5", "C1"), ("TWIDDLE", "C2")):
            if abs(box[upper][0] - box[lower][0]) > 0.01:
                problems.append(f"{upper} is not over {lower}")
            if not 0 <= box[upper][1] - box[lower][3] <= 10.0:
                problems.append(f"{upper} is not back to back with {lower}")
        for inst in insts:
            if inst.getMaster().getType() == "BLOCK" and inst not in banks.values():
                problems.append(f"unplanned macro {plain(inst.getName())}")
            elif inst.getMaster().getType() == "BLOCK":
                area = box_um(inst.getBBox(), unit)
                if area[1] > box["C3"][3] and area[2] > box["C3"][0]:
                    problems.append(f"{plain(inst.getName())} stands in the slot over C3")
        spine = box["C0"][1] - box["S0"][3]
        top = core[3] - box["CAP_L1"][3]
        detail = f"spine channel {spine:.1f} um, top channel {top:.1f} um"
    else:
        detail = ""
    verdict("macro rows", problems, detail)

    # -----------------------------------------------------------------------
    # ECO area
    # -----------------------------------------------------------------------

    problems = []
    length = float(settings["eco_area_length"])
    depth = float(settings["eco_area_depth"])
    neighbour = settings["eco_neighbour"]

    def planned_areas(blockages):
        return [box for box in blockages
                if abs(box[2] - box[0] - length) <= 1.0 and abs(box[3] - box[1] - depth) <= 1.0]

    areas = planned_areas([box_um(blockage.getBBox(), unit) for blockage in block.getBlockages()
                           if not blockage.isSoft()])
    area = None
    detail = f"{length:.0f} by {depth:.0f} um, empty, beside {neighbour}"
    if not eco_mode:
        if len(areas) != 1:
            problems.append(f"{len(areas)} placement blockages of {length:.0f} by {depth:.0f} um")
        else:
            area = areas[0]
            for inst in insts:
                if inst.getMaster().isCore() and overlap(box_um(inst.getBBox(), unit), area):
                    problems.append(f"{plain(inst.getName())} lies in the ECO area")
    else:
        # The ECO removes the blockage and places its new logic there, so
        # the area is taken from the frozen database
        frozen_areas = planned_areas(frozen_plan["blockages"]) if frozen_plan else []
        if frozen_plan is None:
            problems.append(f"ECO area unknown: {frozen_error}")
        elif len(frozen_areas) != 1:
            problems.append(f"{len(frozen_areas)} placement blockages of {length:.0f} by {depth:.0f} um"
                            " in the frozen database")
        else:
            area = frozen_areas[0]
        if areas:
            problems.append(f"{len(areas)} placement blockages of {length:.0f} by {depth:.0f} um left")
        if area is not None:
            cells = sum(1 for inst in insts if inst.getMaster().isCore() and not inst.getMaster().isFiller()
                        and overlap(box_um(inst.getBBox(), unit), area))
            if cells == 0:
                problems.append("no standard cells in the ECO area")
            detail = f"{length:.0f} by {depth:.0f} um, {cells} standard cells, no blockage, beside {neighbour}"
    if area is not None:
        if len(banks) == 11 and not (box["S0"][3] <= area[1] and area[3] <= box["C0"][1]):
            problems.append("the ECO area is not in the spine channel")
        distances = []
        for inst in insts:
            if neighbour in plain(inst.getName()):
                cell = box_um(inst.getBBox(), unit)
                dx = max(area[0] - cell[2], cell[0] - area[2], 0)
                dy = max(area[1] - cell[3], cell[1] - area[3], 0)
                distances.append(math.hypot(dx, dy))
        if not distances:
            problems.append(f"no instance holds {neighbour}")
        elif min(distances) > 100.0:
            problems.append(f"the ECO area lies {min(distances):.0f} um from the peak search")
    verdict("ECO area", problems, detail)

    # -----------------------------------------------------------------------
    # Scan chains
    # -----------------------------------------------------------------------

    problems = []
    scan_masters = settings["scan_flop_map"].split()[1::2]
    first_stage = settings["synchronizer_first"].split()
    scan_flops = {inst.getName() for inst in insts if inst.getMaster().getName() in scan_masters}

    def port_pad_net(port, pin):
        bterm = block.findBTerm(port)
        if bterm is None:
            return None
        for iterm in bterm.getNet().getITerms():
            if iterm.getInst().getMaster().getName().startswith("sg13g2_IOPad"):
                core_pin = iterm.getInst().findITerm(pin)
                return core_pin.getNet() if core_pin else None
        return None

    # Whether a net reaches another one through buffers alone
    def drives(net, target):
        pending = [net]
        while pending:
            current = pending.pop()
            if current is None:
                continue
            if current.getName() == target.getName():
                return True
            for iterm in current.getITerms():
                master = iterm.getInst().getMaster().getName()
                if iterm.getMTerm().getName() == "A" and master.startswith("sg13g2_buf"):
                    pending.append(iterm.getInst().findITerm("X").getNet())
        return False

    # The next chain element on a net, looking through repair buffers and
    # the delay cells of hold repair
    def chain_loads(net, out_net):
        steps = []
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current is None or current.getName() in visited:
                continue
            visited.add(current.getName())
            for iterm in current.getITerms():
                name = iterm.getMTerm().getName()
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if name == "SCD" and inst.getName() in scan_flops:
                    steps.append(("flop", inst))
                elif name == "D" and master == settings["lockup_latch"]:
                    steps.append(("latch", inst))
                elif name in ("A", "B") and master.startswith("sg13g2_and2"):
                    # Timing repair may swap the two inputs of the tail gate
                    if drives(inst.findITerm("X").getNet(), out_net):
                        steps.append(("tail", inst))
                elif name == "A" and (master.startswith("sg13g2_buf") or master.startswith("sg13g2_dlygate")):
                    pending.append(inst.findITerm("X").getNet())
        return steps

    lengths = []
    seen = set()
    for chain in range(CHAIN_COUNT):
        net = port_pad_net(f"scan_in[{chain}]", "p2c")
        out_net = port_pad_net(f"scan_out[{chain}]", "c2p")
        if net is None or out_net is None:
            problems.append(f"chain {chain}: no scan_in or scan_out pad net")
            continue
        length = 0
        last = None
        ended = False
        for _ in range(len(scan_flops) + 100):
            steps = chain_loads(net, out_net)
            if len(steps) != 1:
                problems.append(f"chain {chain} has {len(steps)} successors after {length} flops"
                                f" at net {plain(net.getName())}")
                break
            kind, inst = steps[0]
            if kind == "tail":
                ended = True
                break
            if kind == "flop":
                if inst.getName() in seen:
                    problems.append(f"chain {chain} meets {plain(inst.getName())} twice")
                    break
                seen.add(inst.getName())
                length += 1
                last = inst
            net = inst.findITerm("Q").getNet()
        if ended:
            lengths.append(length)
            if last is not None and any(fnmatch(plain(last.getName()), pattern) for pattern in first_stage):
                problems.append(f"chain {chain} ends on the synchronizer stage {plain(last.getName())}")
    if len(lengths) == CHAIN_COUNT:
        if max(lengths) - min(lengths) > CHAIN_SPREAD * max(lengths):
            problems.append(f"chain lengths {lengths} differ by more than 1%")
        if sum(lengths) != len(scan_flops):
            problems.append(f"{sum(lengths)} flops on chains, {len(scan_flops)} scan flops")

    # The ECO's scan simulation shifts the lengths of eco.chains, which
    # must be the traced ones
    if eco_mode:
        chains_path = os.path.join(build_dir, "eco.chains")
        listed = {}
        if os.path.isfile(chains_path):
            for line in open(chains_path):
                match = re.match(r"chain\s+(\d+)\s+length\s+(\d+)", line)
                if match:
                    listed[int(match.group(1))] = int(match.group(2))
        listed_lengths = [listed.get(chain) for chain in range(CHAIN_COUNT)]
        if not listed:
            problems.append(f"no chain lengths in {chains_path}")
        elif listed_lengths != lengths:
            problems.append(f"eco.chains lengths {listed_lengths}, traced {lengths}")
    verdict("scan chains", problems, f"lengths {lengths}" + (", as in eco.chains" if eco_mode else ""))

    # -----------------------------------------------------------------------
    # Layers
    # -----------------------------------------------------------------------

    problems = []
    if settings.get("max_signal_layer") != "Metal5":
        problems.append(f"max signal layer {settings.get('max_signal_layer')}")
    if settings.get("min_signal_layer") not in SIGNAL_LAYERS:
        problems.append(f"min signal layer {settings.get('min_signal_layer')}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for special in net.getSWires():
                for wire in special.getWires():
                    if wire.isVia():
                        continue
                    layer = wire.getTechLayer().getName()
                    length = max(wire.getDX(), wire.getDY()) / unit
                    if layer not in SUPPLY_LAYERS and length > VIA_STACK_MAX:
                        problems.append(f"{net.getName()} wire of {length:.1f} um on {layer}")
        else:
            wire = net.getWire()
            if wire is None:
                continue
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in SIGNAL_LAYERS:
                    problems.append(f"{plain(net.getName())} routed on {layer.getName()}")
                    break
    verdict("layers", problems, "signals Metal1 to Metal5, supplies Metal1, Metal5, TopMetal1, TopMetal2")

    # -----------------------------------------------------------------------
    # Frozen floorplan
    # -----------------------------------------------------------------------

    if eco_mode and frozen_plan is None:
        verdict("frozen floorplan", [frozen_error])
    elif eco_mode:
        macros = sum(1 for entry in frozen_plan["fixed"].values() if entry[0] == "macro")
        ring = len(frozen_plan["fixed"]) - macros
        verdict("frozen floorplan", compare_floorplans(frozen_plan, floorplan(block)),
                f"{macros} macros, {ring} ring instances, {len(frozen_plan['ports'])} ports,"
                f" die and core as in {arguments.frozen}")

    if failures:
        print(f"CHECK {len(failures)} failed: {', '.join(failures)}")
        sys.exit(1)
    print("CHECK floorplan and scan targets met")


if __name__ == "__main__":
    main()
