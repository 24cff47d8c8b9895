#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# timing_summary.py : timing summary from the sign-off output
# ---------------------------------------------------------------------------
#
# python3 scripts/timing_summary.py --signoff DIR --label TEXT --out FILE.rst [--paths N]

import argparse
import json
import os
import re
import sys
import textwrap

# The sign-off command reports five paths per path group, so only the five
# worst paths of a report are certain to be its worst overall
MOST_PATHS = 5

ROLES = ["slow", "typ", "fast"]
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
ROW = re.compile(r"^((?:\s*-?\d+(?:\.\d+)?)+)\s+([^\d\s-].*)$")
PIN = re.compile(r"^[\^v] (\S+)")
SLACK = re.compile(r"^slack \((MET|VIOLATED)\)$")
HEADER = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type): (\S+)(?: (.*))?$")


def fail(message):
    print(f"TIMING-SUMMARY-ERROR: {message}")
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    text = open(path).read()
    if not text.strip():
        fail(f"{path} is empty")
    return text


def role_of(corner):
    role = corner.split("_")[0]
    if role not in ROLES:
        fail(f"corner {corner} is neither slow, typ nor fast")
    return role


# Worst slacks and violating endpoints
def endpoint_facts(path):
    worst = {}
    slacks = {"max": {}, "min": {}}
    ended = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "worst":
                side, value = fields[1:]
                worst[side] = float(value)
            elif fields[0] == "slack":
                side, role, port, value, pin, start = fields[1:]
                slacks[side][pin] = min(float(value), slacks[side].get(pin, float(value)))
            ended = ended or fields[0] == "end"
        except (KeyError, ValueError):
            fail(f"{path}:{number}: unparsed line")
    if not ended or set(worst) != {"max", "min"} or not all(slacks.values()):
        fail(f"{path} is incomplete: it lacks the end line, a worst slack or the endpoint slacks")
    return worst, {side: sum(value < 0 for value in pins.values()) for side, pins in slacks.items()}


# Delay and Time end under their column titles, or up to four characters
# further right where a wide Cap value pushes the row over
def parse_row(line, columns):
    match = ROW.match(line)
    if not match:
        return None
    numbers = [(float(token.group()), token.end()) for token in re.finditer(r"\S+", match.group(1))]
    for (_, end), name in zip(numbers[-2:], ["Delay", "Time"][-len(numbers):]):
        if not 0 <= end - columns[name] <= 4:
            return None
    delay = numbers[-2][0] if len(numbers) > 1 else None
    return {"delay": delay, "time": numbers[-1][0], "text": match.group(2)}


# Paths of a report_checks report, worst first
def parse_paths(path, side):
    paths = []
    state = "between"
    for number, line in enumerate(read_text(path).splitlines(), 1):
        stripped = line.strip()
        rule = stripped != "" and set(stripped) == {"-"}
        row = parse_row(line, columns) if state in ("arrival", "required", "summary") else None
        header = HEADER.match(line)
        value = [part for part in header.groups()[1:] if part] if header else None
        if state in ("between", "borrow") and not stripped:
            state = "between"
        elif state == "between" and header and header.group(1) == "Startpoint":
            current = {"line": number, "rows": [], "required": [], "Startpoint": value}
            last = "Startpoint"
            columns = {}
            state = "header"
        elif state == "between" and stripped == "Time Borrowing Information" and paths:
            state = "borrow"
        elif state == "borrow" and (rule or NUMBER.match(stripped.split()[-1])):
            pass
        elif state == "header" and header:
            last = header.group(1)
            current[last] = value
            if last == "Path Type" and value[0] != side:
                fail(f"{path}:{number}: a {side} report holds a path of another type")
        elif state == "header" and line.startswith("    ") and stripped.startswith("("):
            current[last].append(stripped)
        elif state == "header" and stripped.endswith("Description"):
            columns = {match.group(): match.end() for match in re.finditer(r"\S+", line)}
            if not {"Delay", "Time"} <= set(columns):
                fail(f"{path}:{number}: the column titles lack Delay or Time")
        elif state == "header" and not stripped:
            pass
        elif state == "header" and rule:
            if not {"Endpoint", "Path Group", "Path Type"} <= set(current) or not columns:
                fail(f"{path}:{number}: the path header lacks its endpoint, group, type or column titles")
            state = "arrival"
        elif state == "arrival" and row and row["text"] == "data arrival time":
            current["arrival"] = row["time"]
            state = "gap"
        elif state == "arrival" and row:
            current["rows"].append(row)
        elif state == "gap" and not stripped:
            state = "required"
        elif state == "required" and row and row["text"] == "data required time":
            current["required_time"] = row["time"]
            state = "summary"
        elif state == "required" and row:
            current["required"].append(row)
        elif state == "summary" and row and SLACK.match(row["text"]):
            current["slack"] = row["time"]
            current["verdict"] = SLACK.match(row["text"]).group(1)
            paths.append(current)
            state = "between"
        elif state == "summary" and (rule or (row and row["text"].startswith("data "))):
            pass
        else:
            fail(f"{path}:{number}: unparsed line in report: {stripped[:60]}")
    if state not in ("between", "borrow"):
        fail(f"{path}: the path at line {current['line']} ends before its slack")
    if not paths:
        fail(f"{path} holds no path")
    return sorted(paths, key=lambda path: path["slack"])


# Clock network delay at one end of a path, and the rows after its clock pin
def clock_side(rows, instance):
    edges = [row for row in rows if row["text"].startswith("clock ") and row["text"].endswith(" edge)")]
    for index, row in enumerate(rows):
        pin = PIN.match(row["text"])
        if row["text"].startswith("clock network delay"):
            return row["delay"], rows[index + 1:]
        if pin and pin.group(1).startswith(instance + "/"):
            return (row["time"] - edges[0]["time"] if edges else None), rows[index + 1:]
    return None, rows


def ns(value):
    return "n/a" if value is None else f"{value:.4f}"


def table(rows, header=True):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return ([rule, lines.pop(0)] if header else []) + [rule] + lines + [rule, ""]


def paragraph(text):
    return textwrap.wrap(text, 79) + [""]


def title(text, rule, over=False):
    return ([rule * len(text)] if over else []) + [text, rule * len(text), ""]


def path_lines(path):
    launch, data_rows = clock_side(path["rows"], path["Startpoint"][0])
    capture, adjustments = clock_side(path["required"], path["Endpoint"][0])
    named = lambda name: " ".join([f"``{name[0]}``"] + name[1:])
    lines = table([
        ["Startpoint", named(path["Startpoint"])],
        ["Endpoint", named(path["Endpoint"])],
        ["Path group", path["Path Group"][0]],
        ["Launch clock network delay (ns)", ns(launch)],
        ["Capture clock network delay (ns)", ns(capture)],
        ["Data arrival time (ns)", ns(path["arrival"])],
        ["Data required time (ns)", ns(path["required_time"])],
        ["Slack (ns)", f"{ns(path['slack'])} ({path['verdict']})"],
    ], header=False)
    lines += ["::", ""]
    for heading, rows in (("Data path", data_rows), ("Required time", adjustments)):
        lines.append(f"        Delay       Time   {heading}")
        lines += [f"    {ns(row['delay']):>9}  {ns(row['time']):>9}   {row['text']}" for row in rows]
        lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    for name in ("--signoff", "--label", "--out"):
        parser.add_argument(name, required=True)
    parser.add_argument("--paths", type=int, default=1)
    args = parser.parse_args()
    if not 1 <= args.paths <= MOST_PATHS:
        fail(f"--paths must be 1 to {MOST_PATHS}")

    report = json.loads(read_text(os.path.join(args.signoff, "report.json")))
    if not {"version", "top", "verdict", "figures"} <= set(report):
        fail("report.json lacks its version, top, verdict or figures")
    timing = os.path.join(args.signoff, "timing")
    modes = sorted(os.listdir(timing)) if os.path.isdir(timing) else []
    if not modes:
        fail(f"{timing} is missing or holds no mode")

    # Worst slack by mode and corner
    rows = [["Mode", "Corner", "Setup slack (ns)", "Setup violating endpoints",
             "Hold slack (ns)", "Hold violating endpoints"]]
    corners = {}
    worst = {}
    for mode in modes:
        corners[mode] = sorted(os.listdir(os.path.join(timing, mode)), key=lambda name: ROLES.index(role_of(name)))
        if not {"slow", "fast"} <= {role_of(corner) for corner in corners[mode]}:
            fail(f"mode {mode} lacks a slow or a fast corner")
        for corner in corners[mode]:
            worst[mode, corner], violating = endpoint_facts(os.path.join(timing, mode, corner, "sta.tsv"))
            slack = {}
            for check, side in (("setup", "max"), ("hold", "min")):
                slack[check] = report["figures"].get(f"{check}_slack_{mode}_{corner}_ns")
                if slack[check] is None:
                    fail(f"report.json has no {check} slack for {mode}/{corner}")
                if abs(slack[check] - worst[mode, corner][side]) > 1e-6:
                    fail(f"{check} slack of {mode}/{corner} is {slack[check]} in report.json "
                         f"but {worst[mode, corner][side]} in sta.tsv")
            rows.append([mode, corner, ns(slack["setup"]), str(violating["max"]),
                         ns(slack["hold"]), str(violating["min"])])

    lines = [".. " + "=" * 75, f".. {os.path.basename(args.out)} : timing summary (generated)", ".. " + "=" * 75, ""]
    lines += [f".. Generated by scripts/timing_summary.py from {args.signoff}.",
              ".. Do not edit: run the sign-off command and generate it again.", ""]
    lines += title(f"Timing summary, {args.label}", "=", over=True)
    lines += paragraph(f"The figures below are taken from the output of the sign-off command, version "
                       f"{report['version']}, for {report['top']}. Its overall verdict on this database "
                       f"was {report['verdict']}. Times are in ns.")
    lines += title("1. Worst slack", "=")
    lines += paragraph("The worst slack of each mode and corner is listed below. Setup slack is the worst "
                       "of all max-delay checks (setup, recovery and output setup) and hold slack the "
                       "worst of all min-delay checks. Violating endpoints are counted from the command's "
                       "own endpoint slacks. The command gives no total negative slack.")
    lines += table(rows)

    # Worst paths
    lines += title("2. Worst paths", "=")
    worst_paths = "worst path of each mode is" if args.paths == 1 else f"{args.paths} worst paths of each mode are"
    lines += paragraph(f"The {worst_paths} given in short form, setup at the slow corner "
                       "and hold at the fast corner. A clock network delay is the time at the clock pin "
                       "less the time of the clock edge, so it includes the source latency.")
    count = 0
    for mode in modes:
        for check, side, role in (("setup", "max", "slow"), ("hold", "min", "fast")):
            for corner in [corner for corner in corners[mode] if role_of(corner) == role]:
                report_path = os.path.join(timing, mode, corner, f"{check}.rpt")
                paths = parse_paths(report_path, side)
                if abs(paths[0]["slack"] - worst[mode, corner][side]) > 1e-4:
                    fail(f"{report_path} lacks the worst path, of slack {worst[mode, corner][side]}")
                count += 1
                lines += title(f"2.{count} {check.capitalize()}, {mode} mode, {corner}", "-")
                for index, path in enumerate(paths[:args.paths], 1):
                    which = f"worst {check} path" if index == 1 else f"{check} path {index} in order of slack"
                    lines += paragraph(f"The {which} is summarized below, followed by its data path.")
                    lines += path_lines(path)

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    print(f"TIMING-SUMMARY {len(rows) - 1} mode and corner rows, {count} path sections, written to {args.out}")


if __name__ == "__main__":
    main()
