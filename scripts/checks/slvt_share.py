#!/usr/bin/env python3
# SLVT share of a level's standard cells

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common

LIMIT = 32.0

parser = argparse.ArgumentParser(
    usage="slvt_share.py pfe_tile|quena_pfe [--odb F] [--limit PERCENT] [--self-test]",
    description="Measure the SLVT share of a level's standard cells by area and by count, and fail when the share "
                "by count is over the limit. Fill, decap and tap cells are left out.")
parser.add_argument("level", choices=common.LEVELS)
parser.add_argument("--odb", help="default 6_final.odb of the level")
parser.add_argument("--limit", type=float, default=LIMIT, help="largest SLVT share of cells by count in percent (%.0f)" % LIMIT)
parser.add_argument("--self-test", action="store_true", help="judge against a 1%% limit, which must fail")
arguments = parser.parse_args()

INNER = r"""
import re
import odb
database = odb.dbDatabase.create()
odb.read_db(database, %(odb)r)
block = database.getChip().getBlock()
print("progress: read %%d instances" %% len(block.getInsts()), flush=True)
flavours = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isCore():
        continue
    name = master.getName()
    flavour = name.rsplit("_", 1)[-1]
    kind = "physical" if re.match(r"^(FILLER|DECAP|TAPCELL)", name) else "logic"
    area = master.getWidth() * master.getHeight()
    entry = flavours.setdefault((kind, flavour), [0, 0])
    entry[0] += 1
    entry[1] += area
unit = float(block.getDbUnitsPerMicron()) ** 2
for (kind, flavour), (count, area) in sorted(flavours.items()):
    print("FLAVOUR %%s %%s %%d %%.4f" %% (kind, flavour, count, area / unit))
print("progress: done", flush=True)
"""


def body():
    level = arguments.level
    odb = common.require(arguments.odb or common.final(level, "odb"), "database")
    print("slvt_share: %s from %s" % (level, os.path.relpath(odb, common.ROOT)), flush=True)
    output = common.openroad_python(INNER % {"odb": odb},
                                    os.path.join(common.work("slvt_share", level), "cells.log"), level + " cells")
    logic = {}
    left_out = [0, 0.0]
    for fields in common.records(output, "FLAVOUR"):
        if len(fields) != 4:
            raise common.CannotRun("unreadable cell line %s" % fields)
        kind, flavour, count, area = fields[0], fields[1], int(fields[2]), common.number(fields[3], "cell area")
        if kind == "physical":
            left_out[0] += count
            left_out[1] += area
        else:
            logic[flavour] = (count, area)
    unknown = sorted(flavour for flavour in logic if flavour not in ("L", "R", "SL"))
    if unknown:
        raise common.CannotRun("cells of no known threshold flavour: %s" % ", ".join(unknown))
    total_count = sum(count for count, _ in logic.values())
    total_area = sum(area for _, area in logic.values())
    if not total_count:
        raise common.CannotRun("no standard cells in %s" % odb)

    print("\n  flavour     cells   share       area (um2)   share")
    for flavour, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        count, area = logic.get(flavour, (0, 0.0))
        print("  %-8s %8d  %5.1f%%  %14.2f  %5.1f%%" % (label, count, 100.0 * count / total_count, area, 100.0 * area / total_area))
    print("  total    %8d          %14.2f" % (total_count, total_area))
    print("  left out: %d fill, decap and tap cells (%.2f um2)" % (left_out[0], left_out[1]))
    count, area = logic.get("SL", (0, 0.0))
    by_area = 100.0 * area / total_area
    by_count = 100.0 * count / total_count
    limit = 1.0 if arguments.self_test else arguments.limit
    return common.summary("slvt_share", level, by_count <= limit,
                          "SLVT %.1f%% of cells by count (limit %.0f%%), %.1f%% by area" % (by_count, limit, by_area))


common.main("slvt_share", lambda: arguments.level, body)
