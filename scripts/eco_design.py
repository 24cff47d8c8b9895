#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_design.py : design description of the patched sources
# ---------------------------------------------------------------------------
#
# eco_design.py DESIGN_JSON ECO_FOLDER

import json
import os
import sys

ECO_RUNS = ["+test=second_peak", "+test=second_reset"]


def main():
    design_path, eco_folder = sys.argv[1:3]
    root = os.path.dirname(os.path.abspath(design_path))
    eco_folder = os.path.abspath(eco_folder)
    with open(design_path) as handle:
        design = json.load(handle)

    # Sources and bench from the patched copy, everything else from the
    # checkout. Paths are absolute, so that synthesis and sign-off read
    # the same file from any folder.
    design["files"] = [os.path.join(eco_folder, name) for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [os.path.join(eco_folder, name) for name in bench["files"]]
    bench["data"] = [os.path.join(root, name) for name in bench["data"]]
    bench["plusargs"] = bench["plusargs"] + [run for run in ECO_RUNS if run not in bench["plusargs"]]
    for key in ("spec", "model"):
        design[key] = os.path.join(root, design[key])
    design["flow"]["sdc"] = [os.path.join(root, name) for name in design["flow"]["sdc"]]
    design["flow"]["config"] = os.path.join(root, design["flow"]["config"])

    with open(os.path.join(eco_folder, "design.json"), "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")


if __name__ == "__main__":
    sys.exit(main())
