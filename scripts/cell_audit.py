#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cell_audit.py : standard cells by class, stage and unit
# ---------------------------------------------------------------------------

import argparse
import csv
import json
import os
import re
import sys
from collections import Counter, defaultdict


class AuditError(Exception):
    pass


# ===========================================================================
# Classes
# ===========================================================================

CLASSES = [
    ("logic", "Logic"),
    ("flops", "Flip-flops"),
    ("lockup", "Lockup latches"),
    ("clock_gates", "Clock gates"),
    ("clock_muxes", "Clock multiplexers"),
    ("ties", "Tie cells"),
    ("port_buffers", "Port buffers"),
    ("repair", "Repair buffers and inverters"),
    ("hold", "Hold and delay cells"),
    ("clock_tree", "Clock tree cells"),
    ("antenna", "Antenna diodes"),
]
APART = [
    ("fillers", "Fillers and decaps"),
    ("pads", "Pad ring and bond pads"),
    ("macros", "SRAM macros"),
]
TITLES = dict(CLASSES + APART)

BUFFERS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")
INVERTERS = ("sg13g2_inv_",)
DELAYS = ("sg13g2_dlygate", "sg13g2_buf_")

# Names that the tools and the flow scripts give the cells they add, with
# the masters each may have. Gate clones copy a logic cell, so any master
# outside the special ones is accepted there.
NAMED = [
    # clock_tree_synthesis
    (r"clkbuf_.+", "clock_tree", BUFFERS),
    (r"clkload\d+", "clock_tree", BUFFERS),
    (r"clkinv_.+", "clock_tree", INVERTERS),
    # clock_balance.tcl, cts.tcl and closure.tcl
    (r"clock_delay_?\d*", "clock_tree", DELAYS),
    (r"sram_clock_delay_?\d*", "clock_tree", DELAYS),
    (r"spi_clock_delay_?\d*", "clock_tree", DELAYS),
    (r"port_clock_delay_?\d*", "clock_tree", DELAYS),
    (r"clock_pin_buffer_?\d*", "clock_tree", DELAYS),
    # cts.tcl
    (r"frame_reset_delay_?\d*", "hold", DELAYS),
    # repair_timing -hold
    (r"hold\d+", "hold", DELAYS),
    # buffer_ports
    (r"input\d+", "port_buffers", BUFFERS),
    (r"output\d+", "port_buffers", BUFFERS),
    # repair_design, repair_timing and timing-driven global placement
    (r"place\d+", "repair", BUFFERS),
    (r"rebuffer\d+", "repair", BUFFERS),
    (r"split\d+", "repair", BUFFERS),
    (r"wire\d+", "repair", BUFFERS),
    (r"max_cap\d+", "repair", BUFFERS),
    (r"max_length\d+", "repair", BUFFERS),
    (r"load_slew\d+", "repair", BUFFERS),
    (r"fanout\d+", "repair", BUFFERS),
    (r"clone_?\d+", "repair", None),
]
NAMED_PATTERN = [(re.compile(pattern + "$"), kind, masters) for pattern, kind, masters in NAMED]


def origin(name):
    """Name prefix of a cell that a tool or flow script added, or None."""
    for pattern, _, _ in NAMED_PATTERN:
        if pattern.match(name):
            return re.match(r"[a-z_]*[a-z]", pattern.pattern).group(0)
    return None

# The kit cells that the clock and reset wrappers keep
CLOCK_MUX_NAME = re.compile(r"^u_core\.(.*\.)?u_\w*(clock_mux|bypass)\.u_cell$")
LOCKUP_NAME = re.compile(r"^scan_lockup_\d+$")

# Clock tree synthesis copies the driver of a clock net whose registers and
# SRAMs it builds apart, as clone_<n>_<original>.
CLONE_NAME = re.compile(r"^clone_\d+_(.+)$")
SYNTH_NAME = re.compile(r"^(_\d+_|u_core\..+)$")

TIE_MASTERS = ("sg13g2_tiehi", "sg13g2_tielo")


def special_master(master):
    return master.startswith(("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antennanp", "sg13g2_sdf", "sg13g2_df",
                              "sg13g2_dl", "sg13g2_slgcp", "sg13g2_lgcp", "sg13g2_tie"))


def classify(name, master):
    """Class of one instance, or None when neither name nor master places it."""
    if master.startswith("RM_IHPSG13_"):
        return "macros"
    if master.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")):
        return "pads"
    if master.startswith(("sg13g2_fill_", "sg13g2_decap_")):
        return "fillers"
    if master == "sg13g2_antennanp":
        return "antenna"
    if master.startswith(("sg13g2_sdf", "sg13g2_df")):
        return "flops"
    if master.startswith(("sg13g2_slgcp_", "sg13g2_lgcp_")):
        return "clock_gates"
    if master in TIE_MASTERS:
        return "ties"
    if master.startswith("sg13g2_dllrq_"):
        return "lockup" if LOCKUP_NAME.match(name) else None
    if not master.startswith("sg13g2_"):
        return None
    if CLOCK_MUX_NAME.match(name):
        return "clock_muxes" if master.startswith("sg13g2_mux2_") else None
    clone = CLONE_NAME.match(name)
    if clone:
        original = classify(clone.group(1), master)
        if original == "logic":
            return "repair"
        return original if original == "clock_muxes" else None
    for pattern, kind, masters in NAMED_PATTERN:
        if pattern.match(name):
            if masters is None:
                return kind if not special_master(master) else None
            return kind if master.startswith(masters) else None
    if SYNTH_NAME.match(name) and not special_master(master):
        return "logic"
    return None


def tally(instances):
    """Cells and area by class; instances are (name, master, area) tuples."""
    cells = Counter()
    area = Counter()
    unknown = []
    for name, master, size in instances:
        kind = classify(name, master)
        if kind is None:
            unknown.append(f"{name} ({master})")
            continue
        cells[kind] += 1
        area[kind] += size
    return cells, area, unknown


# ===========================================================================
# Inputs
# ===========================================================================

def liberty_areas(paths):
    areas = {}
    for path in paths:
        with open(path) as handle:
            chunks = re.split(r"\bcell\s*\(", handle.read())
        for chunk in chunks[1:]:
            name = chunk.split(")", 1)[0].strip().strip('"')
            match = re.search(r"\barea\s*:\s*([\d.eE+-]+)", chunk)
            if match:
                areas[name] = float(match.group(1))
    if not areas:
        raise AuditError(f"no cell areas in {' '.join(paths)}")
    return areas


# Instance lines of a Yosys netlist: master, name and an opening parenthesis
INSTANCE_LINE = re.compile(r"^\s+(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\($")


def netlist_modules(path):
    """Instances of each module of a Yosys netlist as {module: [(name, master)]}."""
    modules = {}
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("module "):
                current = line.split()[1].split("(")[0].lstrip("\\")
                modules[current] = []
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            if current is None:
                continue
            match = INSTANCE_LINE.match(line)
            if match:
                master, name = match.groups()
                modules[current].append((name.lstrip("\\"), master.lstrip("\\")))
    if not modules:
        raise AuditError(f"{path}: no module found")
    return modules


def synthesis_instances(netlist, stat_path, liberty):
    """Instances of the flat netlist, checked against the Yosys statistics."""
    modules = netlist_modules(netlist)
    if len(modules) != 1:
        raise AuditError(f"{netlist}: {len(modules)} modules, expected one flat module")
    instances = next(iter(modules.values()))
    areas = liberty_areas(liberty)
    missing = sorted({master for _, master in instances if master not in areas})
    if missing:
        raise AuditError(f"no Liberty area for {', '.join(missing)}")
    counts = Counter(master for _, master in instances)
    with open(stat_path) as handle:
        stat = json.load(handle)["design"]
    if dict(counts) != stat["num_cells_by_type"]:
        raise AuditError(f"{netlist} and {stat_path} disagree on the cells by master")
    total = sum(areas[master] for _, master in instances)
    if abs(total - stat["area"]) > 1e-6 * total + 0.5:
        raise AuditError(f"area {total:.1f} um2 from Liberty against {stat['area']:.1f} um2 in {stat_path}")
    return [(name, master, areas[master]) for name, master in instances]


STAGE_FIELDS = ["instance", "master", "type", "area_um2", "status"]


def read_csv(path, fields):
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != fields:
            raise AuditError(f"{path}: header {header}, expected {fields}")
        rows = []
        for row in reader:
            if len(row) != len(fields):
                raise AuditError(f"{path}:{reader.line_num}: {len(row)} fields, expected {len(fields)}")
            rows.append(row)
    if not rows:
        raise AuditError(f"{path}: no rows")
    return rows


def stage_instances(path):
    instances = []
    status = Counter()
    for name, master, _, area, placement in read_csv(path, STAGE_FIELDS):
        try:
            size = float(area)
        except ValueError:
            raise AuditError(f"{path}: area '{area}' of {name} is not a number") from None
        instances.append((name, master, size))
        if classify(name, master) not in ("pads", "macros"):
            status[placement] += 1
    return instances, status


# ===========================================================================
# Tables
# ===========================================================================

def rst_table(header, rows, align):
    """Simple reStructuredText table; align holds "l" or "r" per column."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        parts = []
        for cell, width, side in zip(cells, widths, align):
            parts.append(str(cell).ljust(width) if side == "l" else str(cell).rjust(width))
        return " ".join(parts).rstrip()

    lines = [rule, line(header), rule]
    lines += [line(row) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def signed(value, digits=0):
    text = f"{value:+,.{digits}f}"
    return text if value else "0"


def stages_report(args):
    stages = [("synth", synthesis_instances(args.netlist, args.stat, args.liberty))]
    statuses = {}
    for entry in args.stages:
        label, separator, path = entry.partition("=")
        if not separator or not label or not path:
            raise AuditError(f"stage '{entry}' is not LABEL=CSV")
        instances, status = stage_instances(path)
        stages.append((label, instances))
        statuses[label] = status

    tallies = []
    errors = []
    for label, instances in stages:
        cells, area, unknown = tally(instances)
        tallies.append((label, cells, area))
        errors += [f"{label}: {entry}" for entry in unknown]
    if errors:
        for entry in errors:
            print(f"AUDIT-ERROR: no class for {entry}", file=sys.stderr)
        raise AuditError(f"{len(errors)} instances fall in no class")

    header = ["Class"]
    for label, _, _ in tallies:
        header += [f"{label} cells", f"{label} um2"]
    header += ["Growth cells", "Growth um2"]
    first = tallies[0]
    last = tallies[-1]

    def row(title, keys):
        cells = [title]
        for _, count, area in tallies:
            cells += [f"{sum(count[key] for key in keys):,}", f"{sum(area[key] for key in keys):,.0f}"]
        cells += [signed(sum(last[1][key] - first[1][key] for key in keys)),
                  signed(sum(last[2][key] - first[2][key] for key in keys))]
        return cells

    rows = [row(title, [key]) for key, title in CLASSES]
    rows.append(row("Standard cells", [key for key, _ in CLASSES]))
    rows += [row(title, [key]) for key, title in APART]
    align = ["l"] + ["r"] * (len(header) - 1)

    labels = ", ".join(label for label, _, _ in tallies)
    text = [
        f"The standard cells of each stage ({labels}) are counted by class below, with the growth from",
        f"synthesis to {last[0]}. Areas are those of the masters in um2. Fillers, decaps, the pad ring",
        "and the SRAMs are listed below the total and are not counted in it.",
        "",
        rst_table(header, rows, align),
        "",
    ]
    with open(args.table, "w") as handle:
        handle.write("\n".join(text))

    standard = [key for key, _ in CLASSES]
    for label, count, area in tallies:
        cells = sum(count[key] for key in standard)
        size = sum(area[key] for key in standard)
        print(f"{label:<8} {cells:>7,} standard cells {size:>11,.0f} um2")
    first_cells = sum(first[1][key] for key in standard)
    first_area = sum(first[2][key] for key in standard)
    last_cells = sum(last[1][key] for key in standard)
    last_area = sum(last[2][key] for key in standard)
    print(f"growth from synth to {last[0]}: {last_cells - first_cells:+,} cells "
          f"({100.0 * (last_cells - first_cells) / first_cells:+.1f}%), "
          f"{last_area - first_area:+,.0f} um2 ({100.0 * (last_area - first_area) / first_area:+.1f}%)")
    growth = sorted(standard, key=lambda key: last[2][key] - first[2][key], reverse=True)
    print("largest growth: " + ", ".join(
        f"{TITLES[key].lower()} {last[2][key] - first[2][key]:+,.0f} um2" for key in growth[:3]))
    added = Counter(origin(name) for name, _, _ in stages[-1][1])
    del added[None]
    names = ", ".join(f"{prefix} {number:,}" for prefix, number in added.most_common()) or "none"
    print(f"added cells by name at {last[0]}: {names}")
    for label, status in statuses.items():
        loose = {key: value for key, value in status.items() if key not in ("PLACED", "FIRM", "LOCKED")}
        if loose:
            print(f"{label}: cells not placed: " + ", ".join(f"{value} {key}" for key, value in sorted(loose.items())))
    print(f"table written to {args.table}")


# ===========================================================================
# Units
# ===========================================================================

def units_report(args):
    with open(args.stat) as handle:
        stat = json.load(handle)
    modules = {name.lstrip("\\"): entry for name, entry in stat["modules"].items()}
    areas = liberty_areas(args.liberty)
    netlist = netlist_modules(args.netlist)

    core = [name for name in netlist if name.startswith("antthrush_core")]
    if len(core) != 1:
        raise AuditError(f"{args.netlist}: {len(core)} core modules")
    core = core[0]
    for name, instances in netlist.items():
        if name not in modules or len(instances) != modules[name]["num_cells"] + modules[name]["num_submodules"]:
            raise AuditError(f"{args.netlist} and {args.stat} disagree on the cells of {name}")

    # Leaf cells of a module with those of its submodules summed in
    def leaf_cells(module, seen=()):
        if module in seen:
            raise AuditError(f"module {module} instantiates itself")
        if module not in modules:
            raise AuditError(f"{args.stat}: no module {module}")
        total = Counter()
        for master, number in modules[module]["num_cells_by_type"].items():
            master = master.lstrip("\\")
            if master in modules:
                for leaf, count in leaf_cells(master, seen + (module,)).items():
                    total[leaf] += number * count
            else:
                total[master] += number
        return total

    def figures(cells):
        flops = logic = 0
        area = 0.0
        for master, number in cells.items():
            if master.startswith(("RM_IHPSG13_", "sg13g2_IOPad")):
                continue
            if not master.startswith("sg13g2_"):
                raise AuditError(f"unknown master {master}")
            if master not in areas:
                raise AuditError(f"no Liberty area for {master}")
            if master.startswith(("sg13g2_sdf", "sg13g2_df")):
                flops += number
            else:
                logic += number
            area += number * areas[master]
        return flops, logic, area

    rows = []
    own = Counter()
    for name, master in netlist[core]:
        if master in modules:
            rows.append((name, *figures(leaf_cells(master))))
        else:
            own[master] += 1
    if not rows:
        raise AuditError(f"{core} instantiates no unit")
    rows.sort(key=lambda row: row[3], reverse=True)
    rows.append(("core, outside the units", *figures(own)))

    top = [name for name in netlist if name != core]
    for name in top:
        glue = Counter(master for _, master in netlist[name] if master not in modules)
        flops, logic, area = figures(glue)
        if flops + logic:
            rows.append((f"{name} top", flops, logic, area))

    total_flops = sum(row[1] for row in rows)
    total_logic = sum(row[2] for row in rows)
    total_area = sum(row[3] for row in rows)

    with open(args.flat) as handle:
        flat = json.load(handle)["design"]["num_cells_by_type"]
    flat_flops, flat_logic, flat_area = figures(Counter(flat))

    header = ["Unit", "Flip-flops", "Logic cells", "Total cells", "Area um2"]
    table_rows = [[name, f"{flops:,}", f"{logic:,}", f"{flops + logic:,}", f"{area:,.0f}"]
                  for name, flops, logic, area in rows]
    table_rows.append(["Total", f"{total_flops:,}", f"{total_logic:,}", f"{total_flops + total_logic:,}",
                       f"{total_area:,.0f}"])
    text = [
        "The standard cells of each unit of the core are listed below, from a synthesis that keeps the",
        "units apart and flattens everything below them. Logic cells are all standard cells other than",
        "flip-flops, and the SRAMs and pads are not counted.",
        "",
        rst_table(header, table_rows, ["l", "r", "r", "r", "r"]),
        "",
        "The flat synthesis of the flow optimizes across unit boundaries, so its count differs from",
        f"the sum above. The flat netlist holds {flat_flops + flat_logic:,} cells ({flat_flops:,} flip-flops) in "
        f"{flat_area:,.0f} um2, and the",
        f"units together hold {total_flops + total_logic:,} cells ({total_flops:,} flip-flops) in "
        f"{total_area:,.0f} um2.",
        "",
    ]
    with open(args.table, "w") as handle:
        handle.write("\n".join(text))
    for name, flops, logic, area in rows[:5]:
        print(f"{name:<24} {flops + logic:>7,} cells {area:>10,.0f} um2")
    print(f"units sum {total_flops + total_logic:,} cells {total_area:,.0f} um2, "
          f"flat {flat_flops + flat_logic:,} cells {flat_area:,.0f} um2")
    print(f"table written to {args.table}")


# ===========================================================================
# Cells that serve no path
# ===========================================================================

PIN_FIELDS = ["owner", "instance", "pin", "direction", "net"]
RESET_PINS = {"RESET_B", "SET_B"}
SCAN_PINS = {"SCE", "SCD"}


def unused_report(args):
    masters = {}
    for name, master, *_ in read_csv(args.instances, STAGE_FIELDS):
        masters[name] = master
    outputs = defaultdict(list)
    inputs = defaultdict(list)
    loads = defaultdict(list)
    ports = defaultdict(list)
    for owner, name, pin, direction, net in read_csv(args.pins, PIN_FIELDS):
        if owner == "port":
            if net:
                ports[net].append(name)
            continue
        if owner != "cell":
            raise AuditError(f"{args.pins}: owner '{owner}'")
        if name not in masters:
            raise AuditError(f"{args.pins}: instance {name} is not in {args.instances}")
        if direction == "OUTPUT":
            outputs[name].append(net)
        elif direction in ("INPUT", "INOUT"):
            inputs[name].append((pin, net))
            if net:
                loads[net].append((name, pin))
        else:
            raise AuditError(f"{args.pins}: direction '{direction}' of {name}/{pin}")

    def standard(name):
        kind = classify(name, masters[name])
        return kind not in (None, "pads", "macros", "fillers", "antenna")

    unknown = [name for name in masters if classify(name, masters[name]) is None]
    if unknown:
        for name in unknown:
            print(f"AUDIT-ERROR: no class for {name} ({masters[name]})", file=sys.stderr)
        raise AuditError(f"{len(unknown)} instances fall in no class")

    lines = []

    # Cells whose every output drives nothing, and the cones behind them
    def drives_nothing(name, dead):
        for net in outputs[name]:
            if not net:
                continue
            if ports[net] or any(load not in dead for load, _ in loads[net]):
                return False
        return True

    first = sorted(name for name in outputs if standard(name) and drives_nothing(name, set()))
    dead = set(first)
    changed = True
    while changed:
        changed = False
        for name in outputs:
            if name not in dead and standard(name) and drives_nothing(name, dead):
                dead.add(name)
                changed = True
    by_class = Counter(classify(name, masters[name]) for name in first)
    lines.append(f"Cells whose outputs drive nothing: {len(first)}")
    for kind, number in by_class.most_common():
        lines.append(f"  {TITLES[kind]:<30} {number}")
    for name in first:
        open_inputs = sum(1 for _, net in inputs[name] if not net)
        note = f", {open_inputs} open inputs" if open_inputs else ""
        lines.append(f"    {name} ({masters[name]}{note})")
    lines.append(f"Cells that feed only such cells, in their cones: {len(dead) - len(first)}")
    for name in sorted(dead - set(first)):
        lines.append(f"    {name} ({masters[name]})")

    # Flip-flops whose output reaches only scan data inputs
    scan_only = []
    for name in outputs:
        if classify(name, masters[name]) != "flops":
            continue
        sinks = [(load, pin) for net in outputs[name] if net for load, pin in loads[net]]
        if sinks and not any(ports[net] for net in outputs[name] if net) and all(pin == "SCD" for _, pin in sinks):
            scan_only.append(name)
    lines.append(f"Flip-flops whose output feeds only the scan chain: {len(scan_only)}")
    for name in sorted(scan_only):
        lines.append(f"    {name} ({masters[name]})")

    # Chains of buffers and inverters, each driving the next alone
    def single_load(name):
        nets = [net for net in outputs[name] if net]
        if len(nets) != 1 or ports[nets[0]]:
            return None
        sinks = loads[nets[0]]
        return sinks[0] if len(sinks) == 1 else None

    def is_buffer(name):
        return masters[name].startswith(BUFFERS)

    following = {}
    for name in masters:
        if is_buffer(name):
            sink = single_load(name)
            if sink and is_buffer(sink[0]):
                following[name] = sink[0]
    starts = set(following) - set(following.values())
    chains = []
    for start in starts:
        chain = [start]
        while chain[-1] in following and following[chain[-1]] not in chain:
            chain.append(following[chain[-1]])
        if len(chain) >= 3 and single_load(chain[-1]):
            chains.append(chain)
    chains.sort(key=lambda chain: (-len(chain), chain[0]))
    lines.append(f"Buffer and inverter chains of three or more cells ending at one load: {len(chains)}")
    kinds = Counter()
    for chain in chains:
        inverters = sum(1 for name in chain if masters[name].startswith(INVERTERS))
        classes = Counter(classify(name, masters[name]) for name in chain)
        kinds[" + ".join(f"{number} {TITLES[kind].lower()}" for kind, number in sorted(classes.items()))] += 1
        end, pin = single_load(chain[-1])
        lines.append(f"    {len(chain)} cells, {inverters} inverters: {' -> '.join(chain)} -> {end}/{pin}")
    for kind, number in kinds.most_common():
        lines.append(f"  {number:>5} chains of {kind}")

    # Tie cells by the pin they tie
    ties = Counter()
    other = Counter()
    for name, master in masters.items():
        if master not in TIE_MASTERS:
            continue
        sinks = [(load, pin) for net in outputs[name] if net for load, pin in loads[net]]
        level = "high" if master == "sg13g2_tiehi" else "low"
        if not sinks:
            ties[(level, "nothing")] += 1
        for load, pin in sinks:
            if pin in RESET_PINS:
                ties[(level, "reset or set")] += 1
            elif pin in SCAN_PINS:
                ties[(level, "scan")] += 1
            else:
                ties[(level, "other")] += 1
                other[(level, re.sub(r"_\d+$", "", masters[load]), re.sub(r"\[?\d+\]?$", "", pin))] += 1
    lines.append("Tie cells by the pin they tie (one entry per load pin):")
    for (level, what), number in sorted(ties.items()):
        lines.append(f"  tie {level:<5} {what:<20} {number}")
    lines.append("  other loads by master and pin:")
    for (level, master, pin), number in other.most_common():
        lines.append(f"    tie {level:<5} {master} {pin}: {number}")

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    classes = ", ".join(f"{number} {TITLES[kind].lower()}" for kind, number in by_class.most_common())
    print(f"drive nothing: {len(first)} cells ({classes}), {len(dead) - len(first)} more behind them")
    print(f"flip-flops feeding only the scan chain: {len(scan_only)}")
    print(f"buffer and inverter chains of three or more: {len(chains)}, "
          f"longest {len(chains[0]) if chains else 0} cells")
    print("tie cells: " + ", ".join(f"{level} {what} {number}" for (level, what), number in sorted(ties.items())))
    print(f"report written to {args.report}")


# ===========================================================================
# Command line
# ===========================================================================

def main():
    parser = argparse.ArgumentParser(description="Standard cells by class, stage and unit")
    commands = parser.add_subparsers(dest="command", required=True)

    stages = commands.add_parser("stages", help="cells by class from synthesis to the stage databases")
    stages.add_argument("--netlist", required=True, help="synthesized netlist (synth.v)")
    stages.add_argument("--stat", required=True, help="Yosys statistics of the same netlist (synth.stat.json)")
    stages.add_argument("--liberty", nargs="+", required=True, help="Liberty files for the areas at synthesis")
    stages.add_argument("--table", required=True, help="reStructuredText table to write")
    stages.add_argument("stages", nargs="*", metavar="LABEL=CSV", help="instance lists of cell_audit.tcl")

    units = commands.add_parser("units", help="cells by unit of the core")
    units.add_argument("--stat", required=True, help="statistics of synth_units.tcl")
    units.add_argument("--netlist", required=True, help="top and core netlist of synth_units.tcl")
    units.add_argument("--flat", required=True, help="statistics of the flat synthesis")
    units.add_argument("--liberty", nargs="+", required=True)
    units.add_argument("--table", required=True)

    unused = commands.add_parser("unused", help="cells that serve no path")
    unused.add_argument("--instances", required=True, help="instance list of cell_audit.tcl")
    unused.add_argument("--pins", required=True, help="pin list of cell_audit.tcl")
    unused.add_argument("--report", required=True)

    args = parser.parse_args()

    # A failed run leaves no output behind that an earlier run wrote
    output = args.report if args.command == "unused" else args.table
    if os.path.exists(output):
        os.remove(output)
    try:
        {"stages": stages_report, "units": units_report, "unused": unused_report}[args.command](args)
    except (AuditError, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        sys.exit(f"cell_audit: {error}")


if __name__ == "__main__":
    main()
