#!/usr/bin/env python3
# Tile utilization

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common

TARGET = 58.0
CEILING = 70.0

parser = argparse.ArgumentParser(
    usage="utilization.py [pfe_tile] [--odb F] [--ceiling PERCENT] [--self-test]",
    description="Report the tile's standard-cell area over its core area against the floorplan's 58%% and fail above "
                "the routability ceiling. Fill and decap cells are left out, and tap cells are shown apart.")
parser.add_argument("level", nargs="?", default="pfe_tile", choices=["pfe_tile"])
parser.add_argument("--odb", help="default 6_final.odb")
parser.add_argument("--ceiling", type=float, default=CEILING, help="highest utilization in percent (%.0f)" % CEILING)
parser.add_argument("--self-test", action="store_true", help="judge against a 10%% ceiling, which must fail")
arguments = parser.parse_args()

INNER = r"""
import re
import odb
database = odb.dbDatabase.create()
odb.read_db(database, %(odb)r)
block = database.getChip().getBlock()
unit = float(block.getDbUnitsPerMicron())
die = block.getDieArea()
core = block.getCoreArea()
print("BOX die %%.3f %%.3f" %% (die.dx() / unit, die.dy() / unit))
print("BOX core %%.3f %%.3f" %% (core.dx() / unit, core.dy() / unit))
areas = {"logic": [0, 0], "tap": [0, 0], "fill": [0, 0], "block": [0, 0]}
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if not master.isCore():
        kind = "block"
    elif name.startswith("TAPCELL"):
        kind = "tap"
    elif re.match(r"^(FILLER|DECAP)", name):
        kind = "fill"
    else:
        kind = "logic"
    areas[kind][0] += 1
    areas[kind][1] += master.getWidth() * master.getHeight()
for kind, (count, area) in areas.items():
    print("AREA %%s %%d %%.4f" %% (kind, count, area / unit / unit))
print("progress: done", flush=True)
"""


def body():
    odb = common.require(arguments.odb or common.final("pfe_tile", "odb"), "database")
    print("utilization: pfe_tile from %s" % os.path.relpath(odb, common.ROOT), flush=True)
    output = common.openroad_python(INNER % {"odb": odb}, os.path.join(common.work("utilization", "pfe_tile"), "area.log"),
                                    "pfe_tile area")
    boxes = {}
    for fields in common.records(output, "BOX"):
        boxes[fields[0]] = (common.number(fields[1], "width"), common.number(fields[2], "height"))
    areas = {}
    for fields in common.records(output, "AREA"):
        areas[fields[0]] = (int(fields[1]), common.number(fields[2], "area"))
    if set(boxes) != {"die", "core"} or not {"logic", "tap", "fill"} <= set(areas):
        raise common.CannotRun("the database gave no outline or cell areas")
    core_area = boxes["core"][0] * boxes["core"][1]
    if core_area <= 0 or areas["logic"][0] == 0:
        raise common.CannotRun("empty core or no standard cells")

    for name in ("die", "core"):
        width, height = boxes[name]
        print("  %-5s %8.3f um by %8.3f um, %10.2f um2" % (name, width, height, width * height))
    for kind, label in (("logic", "logic cells"), ("tap", "tap cells"), ("fill", "fill and decap"), ("block", "hard blocks")):
        count, area = areas.get(kind, (0, 0.0))
        print("  %-15s %7d  %10.2f um2  %5.1f%% of core" % (label, count, area, 100.0 * area / core_area))
    logic = 100.0 * areas["logic"][1] / core_area
    with_taps = 100.0 * (areas["logic"][1] + areas["tap"][1]) / core_area
    ceiling = 10.0 if arguments.self_test else arguments.ceiling
    print("  utilization %.1f%% without taps, %.1f%% with them, against %.0f%% at the floorplan and a %.0f%% ceiling"
          % (logic, with_taps, TARGET, ceiling))
    return common.summary("utilization", "pfe_tile", logic <= ceiling,
                          "%.1f%% logic cells over core (floorplan target %.0f%%, ceiling %.0f%%)" % (logic, TARGET, ceiling))


common.main("utilization", lambda: "pfe_tile", body)
