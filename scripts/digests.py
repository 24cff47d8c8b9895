#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# digests.py : stage digests of a build folder, written or compared
# ---------------------------------------------------------------------------
#
# digests.py BUILD_FOLDER                   print the digests, stage by stage
# digests.py BUILD_FOLDER --check FILE      compare them with FILE's
#
# Every flow stage records the MD5 digest of its database's DEF
# (def_digest) and, where it writes one, of its netlist (netlist_digest)
# in BUILD_FOLDER/STAGE.figures; the ECO's stages do so in
# BUILD_FOLDER/eco. A stage without its figures, or figures without a
# digest, fail the comparison, as does any digest that differs. With
# --check, every stage listed in FILE must be present in the build, and
# the first stage that differs is named.

import argparse
import os
import sys

STAGES = ["synth", "scan", "floorplan", "macros", "blockages", "pdn", "gplace", "stitch", "place",
          "cts", "grt", "route", "closure", "sizing", "final",
          "eco/synth", "eco/eco_patch", "eco/eco_route", "eco/eco_clock_pins", "eco/eco_sizing",
          "eco/eco_fix", "eco/eco_final"]
NAMES = ("def_digest", "netlist_digest")
WANTED = {"synth": ["netlist_digest"], "eco/synth": ["netlist_digest"],
          "final": ["netlist_digest", "def_digest"], "eco/eco_final": ["netlist_digest", "def_digest"]}


def read_stage(build, stage):
    """The stage's digests by name, or None where the stage has no figures."""
    path = os.path.join(build, f"{stage}.figures")
    if not os.path.exists(path):
        return None
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"digests: {path}:{number}: not a name and a value: {line.rstrip()}")
            if fields[0] in NAMES:
                found[fields[0]] = fields[1]
    return found


def read_list(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) != 3 or fields[0] not in STAGES or fields[1] not in NAMES \
                    or len(fields[2]) != 32:
                sys.exit(f"digests: {path}:{number}: expected STAGE NAME MD5: {line.rstrip()}")
            rows.append(tuple(fields))
    if not rows:
        sys.exit(f"digests: {path} lists no digest")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("--check", metavar="FILE")
    arguments = parser.parse_args()

    if not os.path.isdir(arguments.build):
        sys.exit(f"digests: no build folder {arguments.build}")
    if not arguments.check:
        for stage in STAGES:
            found = read_stage(arguments.build, stage)
            if found is None:
                continue
            for name in WANTED.get(stage, ["def_digest"]):
                print(f"{stage:20s} {name:16s} {found.get(name, '(none: the stage has not ended)')}")
        return

    expected = read_list(arguments.check)
    failures = []
    for stage, name, value in expected:
        found = read_stage(arguments.build, stage)
        if found is None:
            print(f"FAIL {stage:20s} {name:16s} no figures in {arguments.build}")
            failures.append(stage)
        elif name not in found:
            print(f"FAIL {stage:20s} {name:16s} the figures hold no {name}")
            failures.append(stage)
        elif found[name] != value:
            print(f"FAIL {stage:20s} {name:16s} {found[name]} against {value}")
            failures.append(stage)
        else:
            print(f"PASS {stage:20s} {name:16s} {value}")
    if failures:
        sys.exit(f"digests: {len(failures)} of {len(expected)} digests differ or are missing, "
                 f"the first at stage {failures[0]}")
    print(f"digests: all {len(expected)} digests equal")


if __name__ == "__main__":
    main()
