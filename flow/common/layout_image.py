"""Placement picture."""

import struct
import sys
import zlib

import odb

PALETTE = [
    (31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189),
    (140, 86, 75), (227, 119, 194), (127, 127, 127), (188, 189, 34), (23, 190, 207),
    (174, 199, 232), (255, 187, 120), (152, 223, 138), (255, 152, 150), (197, 176, 213),
]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def unit_of(name):
    if "/" not in name:
        return "flow"
    head = name.split("/")[0]
    for separator in (".", "[", "\\"):
        head = head.split(separator)[0]
    return head


def main():
    # Read ODB PNG [WIDTH], under openroad -python
    odb_path, png_path = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = width / die.dx()
    height = max(1, int(die.dy() * scale))
    pixels = bytearray([255] * (width * height * 3))

    def fill(box, colour):
        x0 = max(0, int((box.xMin() - die.xMin()) * scale))
        x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
        y0 = max(0, int((die.yMax() - box.yMax()) * scale))
        y1 = min(height - 1, int((die.yMax() - box.yMin()) * scale))
        for y in range(y0, y1 + 1):
            start = (y * width + x0) * 3
            pixels[start:start + (x1 - x0 + 1) * 3] = bytes(colour) * (x1 - x0 + 1)

    def outline(box, colour):
        x0 = max(0, int((box.xMin() - die.xMin()) * scale))
        x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
        y0 = max(0, int((die.yMax() - box.yMax()) * scale))
        y1 = min(height - 1, int((die.yMax() - box.yMin()) * scale))
        for x in range(x0, x1 + 1):
            for y in (y0, y1):
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)
        for y in range(y0, y1 + 1):
            for x in (x0, x1):
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)

    # Draw the cells by unit
    colours = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or not inst.isPlaced():
            continue
        if master.getType().startswith(("CORE_WELLTAP", "ENDCAP")):
            fill(inst.getBBox(), (225, 225, 225))
            continue
        unit = unit_of(inst.getName())
        if unit not in colours:
            colours[unit] = PALETTE[len(colours) % len(PALETTE)]
        fill(inst.getBBox(), colours[unit])

    # Draw the macros, the core and the pins
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            fill(inst.getBBox(), (200, 200, 200))
            outline(inst.getBBox(), (40, 40, 40))
    outline(block.getCoreArea(), (0, 0, 0))
    for port in block.getBTerms():
        if port.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in port.getBPins():
            fill(pin.getBBox(), (220, 0, 0))

    write_png(png_path, width, height, pixels)
    print("Wrote %s: %d x %d pixels, %d units" % (png_path, width, height, len(colours)))


main()
