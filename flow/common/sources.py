#!/usr/bin/env python3
"""Synthesis source list of one level."""

import glob
import json
import os
import sys

# Leave out the models of macros and of the tile's hard block
MODEL_FOLDER = "rtl/models/"


def design_file(level):
    if level == "quena_pfe":
        return "design.json"
    return os.path.join("designs", level + ".json")


def fallback(level):
    rtl = sorted(glob.glob("rtl/*.sv"))
    package = ["rtl/pfe_pkg.sv"]
    if level == "pfe_tile":
        shared = ["rtl/pfe_clock_gate.sv"]
        tile = [f for f in rtl if os.path.basename(f).startswith("pfe_tile")]
        return package + [f for f in shared if os.path.exists(f)] + tile
    return package + [f for f in rtl if f not in package]


def main():
    level = sys.argv[1]
    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    # Take the sources from a snapshot, such as an exported commit, when a second argument names one
    if len(sys.argv) > 2 and sys.argv[2]:
        root = os.path.abspath(sys.argv[2])
    os.chdir(root)
    path = design_file(level)
    if os.path.exists(path):
        with open(path) as handle:
            files = json.load(handle)["files"]
    else:
        files = fallback(level)
    files = [f for f in files if not f.startswith(MODEL_FOLDER)]
    missing = [f for f in files if not os.path.exists(f)]
    if missing or not files:
        sys.exit("sources.py: missing sources for %s: %s" % (level, " ".join(missing) or "none found"))
    print(" ".join(os.path.join(root, f) for f in files))


if __name__ == "__main__":
    main()
