#!/usr/bin/env python3
# Top channel widths

import argparse
import itertools
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common

LIMIT_UM = 12.0

parser = argparse.ArgumentParser(
    usage="channels.py [quena_pfe] [--odb F] [--limit UM] [--self-test]",
    description="Measure the top's channels between the tile rows, the coefficient banks and the core's north and "
                "south edges, and fail when one is wider than the limit.")
parser.add_argument("level", nargs="?", default="quena_pfe", choices=["quena_pfe"])
parser.add_argument("--odb", help="default 6_final.odb")
parser.add_argument("--limit", type=float, default=LIMIT_UM, help="widest channel in um (%.0f)" % LIMIT_UM)
parser.add_argument("--self-test", action="store_true",
                    help="move the north tile row 2.16 um north in memory, which widens the band and must fail")
arguments = parser.parse_args()

INNER = r"""
import odb
database = odb.dbDatabase.create()
odb.read_db(database, %(odb)r)
block = database.getChip().getBlock()
unit = float(block.getDbUnitsPerMicron())
core = block.getCoreArea()
print("CORE %%.4f %%.4f %%.4f %%.4f" %% (core.xMin() / unit, core.yMin() / unit, core.xMax() / unit, core.yMax() / unit))
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        print("MACRO %%s %%s %%s %%.4f %%.4f %%.4f %%.4f" %% (inst.getName().replace(" ", "_"), inst.getMaster().getName(),
              inst.getPlacementStatus(), box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit))
print("progress: done", flush=True)
"""


def empty(box, obstacles):
    x0, y0, x1, y1 = box
    return not any(a < x1 and x0 < c and b < y1 and y0 < d for _, a, b, c, d in obstacles)


def body():
    odb = common.require(arguments.odb or common.final("quena_pfe", "odb"), "database")
    print("channels: quena_pfe from %s" % os.path.relpath(odb, common.ROOT), flush=True)
    output = common.openroad_python(INNER % {"odb": odb}, os.path.join(common.work("channels", "quena_pfe"), "macros.log"),
                                    "quena_pfe macros")
    core = [common.number(value, "core edge") for value in common.records(output, "CORE")[0]]
    macros = []
    for fields in common.records(output, "MACRO"):
        if len(fields) != 7:
            raise common.CannotRun("unreadable macro line %s" % fields)
        macros.append((fields[0], fields[1], fields[2]) + tuple(common.number(value, "macro edge") for value in fields[3:]))
    tiles = [macro for macro in macros if macro[1] == "pfe_tile"]
    banks = [macro for macro in macros if macro[1] == "fakeram7_256x34"]
    if len(tiles) != 8 or len(banks) != 16:
        raise common.CannotRun("found %d tiles and %d coefficient banks, not 8 and 16" % (len(tiles), len(banks)))
    unplaced = [macro[0] for macro in macros if macro[2] not in ("FIRM", "LOCKED", "PLACED", "COVER")]
    if unplaced:
        raise common.CannotRun("unplaced macros: %s" % ", ".join(unplaced[:5]))

    # Move the north tile row for the self-test
    bank_low = min(bank[4] for bank in banks)
    if arguments.self_test:
        tiles = [tile[:4] + (tile[4] + 2.16, tile[5], tile[6] + 2.16) if tile[4] > bank_low else tile for tile in tiles]
        print("  self-test: north tile row moved 2.16 um north")

    # Take the channel area between the array's west and east ends, less the band's two logic ends
    array_x0 = min(tile[3] for tile in tiles)
    array_x1 = max(tile[5] for tile in tiles)
    south_top = max(tile[6] for tile in tiles if tile[6] <= bank_low)
    north_bottom = min(tile[4] for tile in tiles if tile[4] >= max(bank[6] for bank in banks))
    row_x0 = min(bank[3] for bank in banks)
    row_x1 = max(bank[5] for bank in banks)
    area = (array_x0, core[1], array_x1, core[3])
    obstacles = [(name, x0, y0, x1, y1) for name, _, _, x0, y0, x1, y1 in tiles + banks]
    obstacles += [("band west end", array_x0, south_top, row_x0, north_bottom),
                  ("band east end", row_x1, south_top, array_x1, north_bottom)]
    print("  area %.2f to %.2f um east, %.2f to %.2f um north; band %.2f to %.2f um north, banks %.2f to %.2f um east"
          % (area[0], area[2], area[1], area[3], south_top, north_bottom, row_x0, row_x1), flush=True)

    # Find the widest channel as the largest empty square on the blocks' edges
    xs = sorted({area[0], area[2]} | {value for obstacle in obstacles for value in (obstacle[1], obstacle[3])
                                      if area[0] <= value <= area[2]})
    ys = sorted({area[1], area[3]} | {value for obstacle in obstacles for value in (obstacle[2], obstacle[4])
                                      if area[1] <= value <= area[3]})
    widths = []
    for y0, y1 in itertools.combinations(ys, 2):
        row = [obstacle for obstacle in obstacles if obstacle[2] < y1 and y0 < obstacle[4]]
        for x0, x1 in itertools.combinations(xs, 2):
            if empty((x0, y0, x1, y1), row):
                widths.append((min(x1 - x0, y1 - y0), x0, y0, x1, y1))
    if not widths:
        raise common.CannotRun("no channel found")
    widths.sort(reverse=True)
    maximal = []
    for width, x0, y0, x1, y1 in sorted(widths, key=lambda entry: -(entry[3] - entry[1]) * (entry[4] - entry[2])):
        if width < 0.5 * widths[0][0]:
            continue
        if not any(x0 >= other[1] and x1 <= other[3] and y0 >= other[2] and y1 <= other[4] for other in maximal):
            maximal.append((width, x0, y0, x1, y1))
    for width, x0, y0, x1, y1 in sorted(maximal, reverse=True)[:6]:
        print("  channel %.2f um wide: (%.2f, %.2f) to (%.2f, %.2f)" % (width, x0, y0, x1, y1))
    widest = max(maximal)
    limit = arguments.limit
    return common.summary("channels", "quena_pfe", widest[0] <= limit,
                          "widest channel %.2f um at (%.2f, %.2f) to (%.2f, %.2f), limit %.0f um" % (widest + (limit,)))


common.main("channels", lambda: "quena_pfe", body)
