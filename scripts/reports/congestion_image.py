"""Global-route congestion picture."""

import os
import struct
import sys
import zlib

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

import check_floorplan  # noqa: E402

LAYERS = check_floorplan.CUT_LAYERS


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


# Shade white when empty, yellow at half, red at full and black over capacity
def colour(ratio):
    if ratio > 1.0:
        return (0, 0, 0)
    if ratio <= 0.5:
        shade = int(255 * (1 - ratio / 0.5))
        return (255, 255, shade)
    return (255, int(255 * (1 - (ratio - 0.5) / 0.5)), 0)


def main():
    # Read ODB PNG [WIDTH [LAYER,LAYER...]], under openroad -python
    odb_path, png_path = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    grid = block.getGCellGrid()
    if grid is None:
        sys.exit("congestion_image: %s holds no global-routing grid" % odb_path)
    tech = database.getTech()
    names = sys.argv[4].split(",") if len(sys.argv) > 4 else LAYERS
    layers = [tech.findLayer(name) for name in names]
    die = block.getDieArea()
    scale = width / die.dx()
    height = max(1, int(die.dy() * scale))
    pixels = bytearray([255] * (width * height * 3))

    def fill(x0, y0, x1, y1, rgb):
        px0 = max(0, int((x0 - die.xMin()) * scale))
        px1 = min(width - 1, int((x1 - die.xMin()) * scale))
        py0 = max(0, int((die.yMax() - y1) * scale))
        py1 = min(height - 1, int((die.yMax() - y0) * scale))
        for y in range(py0, py1 + 1):
            start = (y * width + px0) * 3
            pixels[start:start + (px1 - px0 + 1) * 3] = bytes(rgb) * (px1 - px0 + 1)

    # Draw each global-routing cell by its horizontal usage
    # The usage includes the tracks that the layer adjustment, the supply wires and the obstructions take, so an
    # empty cell reads about a quarter full.
    xs = list(grid.getGridX()) + [die.xMax()]
    ys = list(grid.getGridY()) + [die.yMax()]
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    full = 0
    cells = 0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            capacity = sum(grid.getCapacity(layer, i, j) for layer in layers)
            usage = sum(grid.getUsage(layer, i, j) for layer in layers)
            ratio = usage / capacity if capacity else 0.0
            inside = any(box.xMin() <= xs[i] and xs[i + 1] <= box.xMax() and box.yMin() <= ys[j] and ys[j + 1] <= box.yMax()
                         for box in macros)
            if not inside:
                cells += 1
                full += ratio > 1.0
            fill(xs[i], ys[j], xs[i + 1], ys[j + 1], colour(ratio))

    # Grey out the macros, whose obstructed layers would read full
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), (190, 190, 190))

    write_png(png_path, width, height, pixels)
    print("Wrote %s: %d x %d pixels, %d of %d routing cells outside the macros over their capacity on %s"
          % (png_path, width, height, full, cells, "/".join(names)))


main()
