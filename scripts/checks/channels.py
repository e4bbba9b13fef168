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
    description="Measure every gap between facing edges of two hard blocks of the top, and between a tile row and "
                "the core's north or south edge, and fail when one is wider than the limit.")
parser.add_argument("level", nargs="?", default="quena_pfe", choices=["quena_pfe"])
parser.add_argument("--odb", help="default 6_final.odb")
parser.add_argument("--limit", type=float, default=LIMIT_UM, help="widest channel in um (%.0f)" % LIMIT_UM)
parser.add_argument("--self-test", action="store_true",
                    help="measure two drawn floorplans instead, one within the limit and one with a gap 0.5 um over "
                         "it, and fail unless the first passes and the second fails")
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


def clear(box, obstacles):
    x0, y0, x1, y1 = box
    return not any(a < x1 and x0 < c and b < y1 and y0 < d for _, a, b, c, d in obstacles)


def facing(first, second, obstacles, vertical):
    """The gap from first's east (or north) edge to second's west (or south) edge, clear over their whole overlap.

    A gap that another block or a logic region cuts over part of the overlap is not a channel between these two:
    it lies between one of them and the block that cuts it.
    """
    _, ax0, ay0, ax1, ay1 = first
    _, bx0, by0, bx1, by1 = second
    if vertical:
        near, far, low, high = ay1, by0, max(ax0, bx0), min(ax1, bx1)
    else:
        near, far, low, high = ax1, bx0, max(ay0, by0), min(ay1, by1)
    if far <= near or high <= low:
        return None
    others = [obstacle for obstacle in obstacles if obstacle is not first and obstacle is not second]
    box = (low, near, high, far) if vertical else (near, low, far, high)
    if clear(box, others):
        return (far - near, box)
    return None


def channels(blocks, fillers, edges):
    """Every clear facing gap between two blocks, and between a block in edges and the core's north or south edge.

    Fillers are logic regions that a gap may not cross and that are not blocks themselves.
    """
    obstacles = blocks + fillers
    found = []
    for first, second in itertools.permutations(blocks, 2):
        for vertical in (False, True):
            gap = facing(first, second, obstacles, vertical)
            if gap:
                found.append((gap[0], first[0], second[0]) + gap[1])
    south, north = edges["core"][1], edges["core"][3]
    for block in edges["rows"]:
        name, x0, y0, x1, y1 = block
        for edge, box in ((south, (name + " south", x0, south - 1.0, x1, south)),
                          (north, (name + " north", x0, north, x1, north + 1.0))):
            pair = (box, block) if edge == south else (block, box)
            gap = facing(pair[0], pair[1], obstacles, True)
            if gap:
                found.append((gap[0], pair[0][0], pair[1][0]) + gap[1])
    return found


def judge(found, limit):
    if not found:
        raise common.CannotRun("no channel found")
    found.sort(reverse=True)
    seen = set()
    for width, first, second, x0, y0, x1, y1 in found:
        if len(seen) >= 8:
            break
        if round(width, 2) not in seen:
            seen.add(round(width, 2))
            print("  channel %.2f um: %s to %s, (%.2f, %.2f) to (%.2f, %.2f)" % (width, first, second, x0, y0, x1, y1))
    widest = found[0]
    return widest[0] <= limit, "widest channel %.2f um, %s to %s at (%.2f, %.2f) to (%.2f, %.2f), limit %.0f um" % (
        widest + (limit,))


def drawn(widen):
    """Two tile rows with a macro row and a block beside them, all gaps 11.5 um unless widened."""
    gap = 11.5 + widen
    tiles = [("tile%d" % k, 20.0 + k * 104.5, 11.5, 120.0 + k * 104.5, 111.5) for k in range(2)]
    tiles += [("tile%d" % (k + 2), 20.0 + k * 104.5, 134.0, 120.0 + k * 104.5, 234.0) for k in range(2)]
    banks = [("bank0", 60.0, 123.0, 80.0, 134.0 - 11.5)]
    owner = [("owner0", 224.5 + gap, 11.5, 260.0, 60.0), ("owner1", 224.5 + 11.5, 60.0 + 11.5, 260.0, 110.0)]
    fillers = [("band west end", 20.0, 111.5, 60.0, 134.0), ("band east end", 80.0, 111.5, 224.5, 134.0)]
    core = (0.0, 0.0, 300.0, 245.5)
    return tiles + banks + owner, fillers, {"core": core, "rows": tiles}


def self_test(limit):
    print("  self-test: drawn floorplan with every gap at 11.5 um", flush=True)
    passed, figure = judge(channels(*drawn(0.0)), limit)
    print("  %s: %s" % ("pass" if passed else "FAIL", figure))
    print("  self-test: the same with one owner bank 0.5 um over the limit", flush=True)
    widened, figure_wide = judge(channels(*drawn(1.0)), limit)
    print("  %s: %s" % ("pass" if widened else "FAIL", figure_wide))
    return common.summary("channels", "quena_pfe", passed and not widened,
                          "self-test: %.0f um limit held by the first floorplan and missed by the second" % limit)


def body():
    if arguments.self_test:
        return self_test(arguments.limit)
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
    owners = [macro for macro in macros if macro[1] == "fakeregfile_128x64"]
    if len(tiles) != 8 or len(banks) != 16 or len(owners) != 16 or len(macros) != 40:
        raise common.CannotRun("found %d tiles, %d coefficient banks, %d owner banks and %d hard blocks, not 8, 16, 16 "
                               "and 40" % (len(tiles), len(banks), len(owners), len(macros)))
    unplaced = [macro[0] for macro in macros if macro[2] not in ("FIRM", "LOCKED", "PLACED", "COVER")]
    if unplaced:
        raise common.CannotRun("unplaced macros: %s" % ", ".join(unplaced[:5]))

    # Bound the band's two logic ends, which are not channels
    bank_low = min(bank[4] for bank in banks)
    array_x0 = min(tile[3] for tile in tiles)
    array_x1 = max(tile[5] for tile in tiles)
    south_top = max(tile[6] for tile in tiles if tile[6] <= bank_low)
    north_bottom = min(tile[4] for tile in tiles if tile[4] >= max(bank[6] for bank in banks))
    row_x0 = min(bank[3] for bank in banks)
    row_x1 = max(bank[5] for bank in banks)
    fillers = [("band west end", array_x0, south_top, row_x0, north_bottom),
               ("band east end", row_x1, south_top, array_x1, north_bottom)]
    blocks = [(name, x0, y0, x1, y1) for name, _, _, x0, y0, x1, y1 in macros]
    rows = [block for block in blocks if block[0] in {tile[0] for tile in tiles}]
    print("  core %.2f to %.2f um east, %.2f to %.2f um north; band %.2f to %.2f um north, banks %.2f to %.2f um east"
          % (core[0], core[2], core[1], core[3], south_top, north_bottom, row_x0, row_x1), flush=True)

    # Measure every clear gap between facing edges
    passed, figure = judge(channels(blocks, fillers, {"core": core, "rows": rows}), arguments.limit)
    return common.summary("channels", "quena_pfe", passed, figure)


common.main("channels", lambda: "quena_pfe", body)
