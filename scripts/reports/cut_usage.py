"""Global-route usage across vertical cuts."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

import odb  # noqa: E402

import check_floorplan  # noqa: E402

LAYERS = check_floorplan.CUT_LAYERS


def read_guides(path, cuts):
    """For each net, the (cut, layer, y) of every guide that runs across a cut."""
    crossing = {}
    with open(path) as handle:
        name = None
        for line in handle:
            line = line.strip()
            if line in ("(", ""):
                continue
            if line == ")":
                name = None
                continue
            if name is None:
                name = line
                continue
            x0, y0, x1, y1, layer = line.split()
            if layer not in LAYERS:
                continue
            x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
            for cut in cuts:
                if x0 < cut < x1:
                    crossing.setdefault(name, []).append((cut, layer, (y0 + y1) // 2))
    return crossing


def database_guides(block, cuts):
    """The same, from the guides that the global route left in the database."""
    crossing = {}
    for net in block.getNets():
        for guide in net.getGuides():
            layer = guide.getLayer().getName()
            if layer not in LAYERS:
                continue
            box = guide.getBox()
            for cut in cuts:
                if box.xMin() < cut < box.xMax():
                    crossing.setdefault(net.getName(), []).append((cut, layer, (box.yMin() + box.yMax()) // 2))
    return crossing


def main():
    # Read ODB GUIDES [CUT_UM ...], under openroad -python; GUIDES '-' takes the database's own guides
    odb_path, guide_path = sys.argv[1], sys.argv[2]
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    model = check_floorplan.CutModel(database, block)
    # Move each cut onto a routing-cell boundary, where a guide that crosses it spans two cells
    boundaries = list(block.getGCellGrid().getGridX())
    wanted = [int(float(value) * unit) for value in sys.argv[3:]] or model.cuts
    cuts = [min(boundaries, key=lambda x: abs(x - cut)) for cut in wanted]
    print("Reading guides from %s" % guide_path, flush=True)
    guides = database_guides(block, cuts) if guide_path == "-" else read_guides(guide_path, cuts)
    spans = model.net_spans()
    regions = model.regions()

    def region_of(y):
        for name, (low, high) in regions.items():
            if low <= y <= high:
                return name
        return "other"

    grid = block.getGCellGrid()
    tech = database.getTech()
    rows = list(grid.getGridY())

    def overflow(cut, region, layer):
        """Routing cells left of the cut in the region whose usage passes their capacity, summed over the excess."""
        column = boundaries.index(cut) - 1
        low, high = regions[region]
        total = 0
        for index, y in enumerate(rows):
            if low <= y < high:
                excess = grid.getUsage(tech.findLayer(layer), column, index) - grid.getCapacity(tech.findLayer(layer), column, index)
                total += max(0, excess)
        return total

    # Count each cut's guides by region and layer, for nets with pins on both sides and nets that only pass
    print("%-8s %-12s %6s %6s %6s %8s %8s %8s %8s" % ("cut um", "region", "layer", "pins", "passing", "offered", "use",
                                                      "overflow", "area/um"))
    for cut in cuts:
        nets = [in_band for low, high, in_band in spans.values() if low < cut < high]
        print("%-8.1f %d nets have pins on both sides, %d of them only in the band" % (cut / unit, len(nets), sum(nets)))
        offered = model.offered(cut)
        counts = {}
        for name, items in guides.items():
            low, high, _ = spans.get(name, (None, None, None))
            kind = "pins" if low is not None and low < cut < high else "passing"
            for item_cut, layer, y in items:
                if item_cut == cut:
                    key = (region_of(y), layer, kind)
                    counts[key] = counts.get(key, 0) + 1
        density = model.band_area_per_um(cut)
        for region in regions:
            for layer in LAYERS:
                pins = counts.get((region, layer, "pins"), 0)
                passing = counts.get((region, layer, "passing"), 0)
                capacity = offered.get((region, layer), 0.0)
                use = (pins + passing) / capacity if capacity else float("inf")
                print("%-8.1f %-12s %6s %6d %8d %8.0f %7.0f%% %8d %8.1f" % (
                    cut / unit, region, layer, pins, passing, capacity, 100 * use, overflow(cut, region, layer),
                    density if region == "band" else 0.0))


main()
