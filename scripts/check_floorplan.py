#!/usr/bin/env python3
"""Floorplan and scan check."""

import fnmatch
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Set the floorplan targets of each level
TARGETS = {
    "pfe_tile": {
        "utilization": (0.54, 0.64),
        "pin_sides": {"out_*": "north", "*": "south"},
        "cuts": False,
    },
    "quena_pfe": {
        "utilization": (0.30, 0.75),
        "pin_sides": {"lane_*": "west", "export_*": "east", "ring_*": "north"},
        "orientations": {"pfe_tile": {"north": ["R0"], "south": ["MX"]}, "fakeram7_256x34": {"*": ["R0", "MY"]}},
        "cuts": True,
    },
}
CHANNEL_LIMIT_UM = 12.0
CUT_LIMIT = 0.80
CUT_LAYERS = ["M2", "M4", "M6"]
# M2's share of its free tracks after the layer adjustment. The global route of run 028's tZ4 filled M2 across the
# band to 400 nets at the cut at 131.7 um, against 530 free tracks times 0.75, so routing gives M2 in full.
M2_SHARE = 1.0
LOCAL_WINDOW_UM = 10.0
KEEP_OUT_UM = 1.0
LEGAL_ORIENTATIONS = ["R0", "MX", "MY", "R180"]


def read_settings(level):
    """Variables of the level's flow configuration and locked limits."""
    settings = {}
    with open(os.path.join(ROOT, "flow", level, "config.mk")) as handle:
        for line in handle:
            match = re.match(r"^export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    import tomllib
    with open(os.path.join(ROOT, "signoff", level + ".limits.toml"), "rb") as handle:
        settings["limits"] = tomllib.load(handle)
    return settings


def outer():
    if len(sys.argv) < 2 or sys.argv[1] not in TARGETS:
        sys.exit("usage: check_floorplan.py %s [--odb FILE]" % "|".join(TARGETS))
    level = sys.argv[1]
    odb_path = os.path.join(ROOT, "build", level, "results", "asap7", level, "base", "3_place.odb")
    if "--odb" in sys.argv:
        odb_path = os.path.abspath(sys.argv[sys.argv.index("--odb") + 1])
    print("check_floorplan: %s from %s" % (level, odb_path), flush=True)
    if not os.path.exists(odb_path):
        print("FLOORPLAN CHECK FAIL: cannot read %s" % odb_path)
        sys.exit(1)
    settings = read_settings(level)
    # Run this file again in OpenROAD's Python, which reads the database in inner()
    environment = dict(os.environ, CHECK_LEVEL=level, CHECK_ODB=odb_path, CHECK_SETTINGS=json.dumps(settings))
    command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)]
    result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout, end="")
    if "FLOORPLAN CHECK FAIL" in result.stdout:
        sys.exit(1)
    if result.returncode != 0 or "FLOORPLAN CHECK PASS" not in result.stdout:
        print("FLOORPLAN CHECK FAIL: the check did not finish (exit %d)" % result.returncode)
        sys.exit(1)


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        if not condition:
            self.failures += 1
            print("  FAIL " + message)
        return condition


def inner():
    import odb

    level = os.environ["CHECK_LEVEL"]
    settings = json.loads(os.environ["CHECK_SETTINGS"])
    targets = TARGETS[level]
    check = Check()

    database = odb.dbDatabase.create()
    odb.read_db(database, os.environ["CHECK_ODB"])
    block = database.getChip().getBlock()
    unit = float(block.getDbUnitsPerMicron())
    die = block.getDieArea()
    core = block.getCoreArea()

    def um(value):
        return value / unit

    instances = list(block.getInsts())
    macros = [inst for inst in instances if inst.getMaster().isBlock()]

    # Measure the utilization of cells, taps and macros
    print("Utilization", flush=True)
    core_area = um(core.dx()) * um(core.dy())
    used = 0.0
    for inst in instances:
        master = inst.getMaster()
        if master.isFiller():
            continue
        used += um(master.getWidth()) * um(master.getHeight())
    utilization = used / core_area
    low, high = targets["utilization"]
    print("  %.1f%% of %.0f um2 (target %.0f%% to %.0f%%)" % (100 * utilization, core_area, 100 * low, 100 * high))
    check.expect(low <= utilization <= high, "utilization %.1f%% is outside the target" % (100 * utilization))

    # Check the routing layers
    print("Routing layers", flush=True)
    top_layer = settings["limits"]["routing"]["top_layer"]
    supply_layer = settings["limits"]["routing"]["top_supply_layer"]
    print("  flow M%s to %s, limit %s, supply %s" % (settings.get("MIN_ROUTING_LAYER", "?")[1:], settings.get("MAX_ROUTING_LAYER"), top_layer, supply_layer))
    check.expect(settings.get("MAX_ROUTING_LAYER") == top_layer, "MAX_ROUTING_LAYER is not %s" % top_layer)
    check.expect(settings.get("MIN_ROUTING_LAYER") == "M2", "MIN_ROUTING_LAYER is not M2")
    top_level = database.getTech().findLayer(top_layer).getRoutingLevel()
    supply_level = database.getTech().findLayer(supply_layer).getRoutingLevel()

    # Check each pin's side and layer
    print("Pins", flush=True)
    sides_seen = {}
    for port in block.getBTerms():
        name = port.getName()
        supply = port.getSigType() in ("POWER", "GROUND")
        pins = list(port.getBPins())
        if not check.expect(pins, "pin %s is not placed" % name):
            continue
        for pin in pins:
            for shape in pin.getBoxes():
                layer = shape.getTechLayer()
                limit = supply_level if supply else top_level
                check.expect(layer.getRoutingLevel() <= limit, "pin %s is on %s, above the limit" % (name, layer.getName()))
        if supply:
            continue
        box = pins[0].getBBox()
        side = None
        if box.yMin() <= die.yMin():
            side = "south"
        elif box.yMax() >= die.yMax():
            side = "north"
        elif box.xMin() <= die.xMin():
            side = "west"
        elif box.xMax() >= die.xMax():
            side = "east"
        check.expect(side is not None, "pin %s is not on the die edge" % name)
        for pattern, wanted in targets["pin_sides"].items():
            if fnmatch.fnmatchcase(name, pattern):
                check.expect(side == wanted, "pin %s is on the %s side, not %s" % (name, side, wanted))
                sides_seen.setdefault(pattern, set()).add(side)
                break
    for pattern, wanted in targets["pin_sides"].items():
        print("  %-10s %s" % (pattern, ", ".join(sorted(sides_seen.get(pattern, {"none"})))))
        check.expect(pattern in sides_seen, "no pin matches %s" % pattern)

    # Check macro orientation, fixing and keep-outs
    print("Macros", flush=True)
    rows_y = (um(die.yMin()) + um(die.yMax())) / 2
    for inst in macros:
        orient = inst.getOrient()
        master = inst.getMaster().getName()
        check.expect(orient in LEGAL_ORIENTATIONS, "macro %s is turned (%s)" % (inst.getName(), orient))
        check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), "macro %s is not fixed" % inst.getName())
        wanted = targets.get("orientations", {}).get(master)
        if wanted:
            box = inst.getBBox()
            row = "north" if um(box.yMin() + box.yMax()) / 2 > rows_y else "south"
            allowed = wanted.get(row, wanted.get("*"))
            check.expect(orient in allowed, "macro %s (%s row) is %s, not %s" % (inst.getName(), row, orient, "/".join(allowed)))
    keep_out = int(KEEP_OUT_UM * unit)
    blocked = 0
    for inst in macros:
        box = inst.getBBox()
        x0, y0, x1, y1 = box.xMin() - keep_out, box.yMin() - keep_out, box.xMax() + keep_out, box.yMax() + keep_out
        for other in instances:
            if other.getMaster().isBlock() or not other.isPlaced():
                continue
            cell = other.getBBox()
            if cell.xMin() < x1 and x0 < cell.xMax() and cell.yMin() < y1 and y0 < cell.yMax():
                blocked += 1
                if blocked <= 5:
                    print("  cell %s is inside the keep-out of %s" % (other.getName(), inst.getName()))
    print("  %d macros, %d cells inside a %.1f um keep-out" % (len(macros), blocked, KEEP_OUT_UM))
    check.expect(blocked == 0, "%d cells lie in macro keep-outs" % blocked)

    # Trace each scan chain from scan_in to scan_out
    print("Scan chains", flush=True)
    chain_limit = int(settings.get("SCAN_MAX_FLOPS", "600"))
    excluded = settings.get("SCAN_EXCLUDE", "").split()

    def is_scan(inst):
        return inst.getMaster().getName().startswith("SDFH")

    def passes(inst):
        name = inst.getMaster().getName()
        return name.startswith(("BUF", "HB", "INV", "CKINV"))

    def clock_source(inst):
        net = inst.findITerm("CLK").getNet()
        for _ in range(64):
            if net is None:
                return None
            ports = list(net.getBTerms())
            if ports:
                return ports[0].getName()
            driver = None
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    driver = iterm.getInst()
            if driver is None:
                return None
            source = driver.findITerm("CLK") or driver.findITerm("A")
            net = source.getNet() if source else None
        return None

    def successors(net):
        """Scan inputs and scan ports reached from a net through buffers and inverters."""
        found = []
        seen = set()
        queue = [net]
        while queue:
            current = queue.pop()
            if current is None or current.getId() in seen:
                continue
            seen.add(current.getId())
            for port in current.getBTerms():
                if port.getIoType() == "OUTPUT":
                    found.append(("port", port.getName()))
            for iterm in current.getITerms():
                inst = iterm.getInst()
                pin = iterm.getMTerm().getName()
                if is_scan(inst) and pin == "SI":
                    found.append(("flop", inst))
                elif passes(inst) and iterm.isInputSignal():
                    for output in inst.getITerms():
                        if output.isOutputSignal():
                            queue.append(output.getNet())
        return found

    def block_inputs(net):
        """Input pins of hardened blocks reached from a net through buffers and inverters."""
        found = []
        seen = set()
        queue = [net]
        while queue:
            current = queue.pop()
            if current is None or current.getId() in seen:
                continue
            seen.add(current.getId())
            for iterm in current.getITerms():
                inst = iterm.getInst()
                if inst.getMaster().isBlock() and iterm.isInputSignal():
                    found.append(iterm)
                elif passes(inst) and iterm.isInputSignal():
                    for output in inst.getITerms():
                        if output.isOutputSignal():
                            queue.append(output.getNet())
        return found

    def source_of(net):
        """The driver of a net through buffers and inverters, with the parity of the inverters passed."""
        inversions = 0
        seen = set()
        while net is not None and net.getId() not in seen:
            seen.add(net.getId())
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if not drivers:
                return ("ports", tuple(sorted(port.getName() for port in net.getBTerms())), inversions % 2)
            inst = drivers[0].getInst()
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
            if passes(inst) and len(inputs) == 1 and inputs[0].getNet() is not None:
                inversions += inst.getMaster().getName().startswith(("INV", "CKINV"))
                net = inputs[0].getNet()
                continue
            return ("pin", inst.getName(), drivers[0].getMTerm().getName(), inversions % 2)
        return ("none",)

    def copy_key(inst):
        """Master and the sources of data, scan enable and clock: two flops with one key on one scan input net
        hold the same value from the first edge on in every mode."""
        key = [inst.getMaster().getName()]
        for pin in ("D", "SE", "CLK"):
            iterm = inst.findITerm(pin)
            key.append(source_of(iterm.getNet()) if iterm is not None and iterm.getNet() is not None else None)
        return tuple(key)

    scan_flops = [inst for inst in instances if is_scan(inst)]
    chained = set()
    copies = set()
    index = 0
    while True:
        port = block.findBTerm("scan_in[%d]" % index)
        if port is None:
            break
        net = port.getNet()

        # A chain of a hardened block passes straight through its pins, behind port buffers
        blocks = block_inputs(net)
        if blocks:
            inst = blocks[0].getInst()
            pin_in = blocks[0].getMTerm().getName()
            pin_out = pin_in.replace("scan_in", "scan_out")
            out_iterm = inst.findITerm(pin_out)
            reached = successors(out_iterm.getNet()) if out_iterm and out_iterm.getNet() else []
            ports = [item[1] for item in reached if item[0] == "port"]
            print("  chain %2d: through %s %s" % (index, inst.getName(), pin_in))
            check.expect(len(blocks) == 1 and pin_in.startswith("scan_in"), "chain %d enters %s at %s" % (index, inst.getName(), pin_in))
            check.expect(ports == ["scan_out[%d]" % index], "%s %s reaches %s, not scan_out[%d]" % (inst.getName(), pin_out, ports, index))
            index += 1
            continue

        flops = []
        domains = set()
        end = None
        for _ in range(len(scan_flops) + 1):
            reached = successors(net)
            steps = [item for item in reached if item[0] == "flop"]
            ends = [item for item in reached if item[0] == "port" and item[1].startswith("scan_out")]
            if ends:
                end = ends[0][1]
            if not steps:
                break
            # A register copy made for fanout shares its original's scan input: of flops alike on one scan input
            # net, the one whose output goes on along the chain is its member, and the others are copies.
            if len(steps) > 1 and len({copy_key(item[1]) for item in steps}) == 1:
                onward = [item for item in steps if successors(item[1].findITerm("QN").getNet())]
                if len(onward) == 1:
                    copies.update(item[1].getId() for item in steps if item is not onward[0])
                    steps = onward
            if not check.expect(len(steps) == 1, "chain %d forks after %d flops" % (index, len(flops))):
                break
            flop = steps[0][1]
            if flop.getId() in chained:
                check.expect(False, "chain %d loops back at %s" % (index, flop.getName()))
                break
            chained.add(flop.getId())
            flops.append(flop)
            domains.add(clock_source(flop))
            net = flop.findITerm("QN").getNet()
        print("  chain %2d: %4d flops, clock %s, ends at %s" % (index, len(flops), "/".join(sorted(str(d) for d in domains)), end))
        check.expect(flops, "chain %d is empty" % index)
        check.expect(len(flops) <= chain_limit, "chain %d has %d flops, over %d" % (index, len(flops), chain_limit))
        check.expect(len(domains) == 1 and None not in domains, "chain %d mixes or loses clocks: %s" % (index, domains))
        check.expect(end == "scan_out[%d]" % index, "chain %d ends at %s" % (index, end))
        for flop in flops:
            for pattern in excluded:
                check.expect(not fnmatch.fnmatchcase(flop.getName(), pattern), "synchronizer flop %s is on chain %d" % (flop.getName(), index))
        index += 1
    print("  %d chains hold %d of %d scan flops, and %d copies share a chained flop's scan input, data, scan enable "
          "and clock" % (index, len(chained), len(scan_flops), len(copies)))
    check.expect(index > 0, "no scan_in port")
    check.expect(len(chained) + len(copies) == len(scan_flops),
                 "%d scan flops are on no chain" % (len(scan_flops) - len(chained) - len(copies)))

    if targets["cuts"]:
        check_channels(block, macros, um, check)
        check_cuts(database, block, macros, um, check)

    if check.failures:
        print("FLOORPLAN CHECK FAIL: %d problems in %s" % (check.failures, level))
        sys.exit(1)
    print("FLOORPLAN CHECK PASS: %s" % level)


def check_channels(block, macros, um, check):
    """Gaps between facing hard-block edges, and between tile rows and the core's north and south edges.

    The west and east regions and the band's two ends beyond the coefficient
    row are logic regions, sized from their cells, and not channels.
    """
    print("Channels", flush=True)
    core = block.getCoreArea()
    tiles = [inst for inst in macros if inst.getMaster().getName() == "pfe_tile"]
    banks = [inst.getBBox() for inst in macros if inst.getMaster().getName() == "fakeram7_256x34"]
    if not check.expect(tiles and banks, "no tile or coefficient bank is placed"):
        return
    array_x0 = min(t.getBBox().xMin() for t in tiles)
    array_x1 = max(t.getBBox().xMax() for t in tiles)
    band_y0 = max(t.getBBox().yMax() for t in tiles if t.getBBox().yMax() <= min(b.yMin() for b in banks))
    band_y1 = min(t.getBBox().yMin() for t in tiles if t.getBBox().yMin() >= max(b.yMax() for b in banks))
    row_x0 = min(b.xMin() for b in banks)
    row_x1 = max(b.xMax() for b in banks)

    # Bound the logic regions west and east of the array and at the band's ends
    regions = [
        (core.xMin(), core.yMin(), array_x0, core.yMax()),
        (array_x1, core.yMin(), core.xMax(), core.yMax()),
        (array_x0, band_y0, row_x0, band_y1),
        (row_x1, band_y0, array_x1, band_y1),
    ]
    print("  logic regions: band west end %.1f um, band east end %.1f um long" % (um(row_x0 - array_x0), um(array_x1 - row_x1)))

    def in_regions(x0, y0, x1, y1):
        """Whether the logic regions together hold the rectangle."""
        cuts = sorted({x0, x1} | {r[0] for r in regions if x0 < r[0] < x1} | {r[2] for r in regions if x0 < r[2] < x1})
        for left, right in zip(cuts[:-1], cuts[1:]):
            middle = (left + right) / 2
            if not any(r[0] <= middle <= r[2] and r[1] <= y0 and y1 <= r[3] for r in regions):
                return False
        return True

    def pieces(low, high, covers):
        spans = [(low, high)]
        for start, stop in sorted(covers):
            spans = [piece for left, right in spans for piece in ((left, min(right, start)), (max(left, stop), right)) if piece[1] > piece[0]]
        return spans

    # A channel's width is the smaller of its gap and of the length over which no block lies between
    boxes = [(inst.getName(), inst.getBBox()) for inst in macros]
    widths = []
    for name_a, a in boxes:
        for name_b, b in boxes:
            if b.xMin() >= a.xMax() and min(a.yMax(), b.yMax()) > max(a.yMin(), b.yMin()):
                y0, y1 = max(a.yMin(), b.yMin()), min(a.yMax(), b.yMax())
                covers = [(c.yMin(), c.yMax()) for _, c in boxes
                          if c.xMin() >= a.xMax() and c.xMax() <= b.xMin() and c.yMin() < y1 and y0 < c.yMax()]
                for low, high in pieces(y0, y1, covers):
                    if not in_regions(a.xMax(), low, b.xMin(), high):
                        widths.append((um(min(b.xMin() - a.xMax(), high - low)), name_a, name_b))
            if b.yMin() >= a.yMax() and min(a.xMax(), b.xMax()) > max(a.xMin(), b.xMin()):
                x0, x1 = max(a.xMin(), b.xMin()), min(a.xMax(), b.xMax())
                covers = [(c.xMin(), c.xMax()) for _, c in boxes
                          if c.yMin() >= a.yMax() and c.yMax() <= b.yMin() and c.xMin() < x1 and x0 < c.xMax()]
                for low, high in pieces(x0, x1, covers):
                    if not in_regions(low, a.yMax(), high, b.yMin()):
                        widths.append((um(min(b.yMin() - a.yMax(), high - low)), name_a, name_b))
    for tile in tiles:
        box = tile.getBBox()
        above = [c for _, c in boxes if c.yMin() >= box.yMax() and c.xMin() < box.xMax() and box.xMin() < c.xMax()]
        below = [c for _, c in boxes if c.yMax() <= box.yMin() and c.xMin() < box.xMax() and box.xMin() < c.xMax()]
        if not above:
            widths.append((um(core.yMax() - box.yMax()), tile.getName(), "north core edge"))
        if not below:
            widths.append((um(box.yMin() - core.yMin()), tile.getName(), "south core edge"))
    widest = max(widths) if widths else (0.0, "-", "-")
    print("  %d channels, widest %.2f um (%s to %s)" % (len(widths), widest[0], widest[1], widest[2]))
    for width, name_a, name_b in widths:
        check.expect(width <= CHANNEL_LIMIT_UM, "channel %s to %s is %.2f um wide" % (name_a, name_b, width))

    # Check the tile pins against the top's M5 tracks
    grid = [g for g in block.getTrackGrids() if g.getTechLayer().getName() == "M5"]
    if not check.expect(grid, "no M5 tracks"):
        return
    origin, count, step = grid[0].getGridPatternX(0)
    off = 0
    for tile in tiles:
        for iterm in tile.getITerms():
            if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                continue
            box = iterm.getBBox()
            if ((box.xMin() + box.xMax()) // 2 - origin) % step:
                off += 1
    print("  tile pins off the top's M5 tracks: %d" % off)
    check.expect(off == 0, "%d tile pins are off the top's M5 tracks" % off)


class CutModel:
    """Horizontal tracks that global routing offers across vertical cuts of the tile array, and the nets that need them.

    A track counts where no block obstructs its layer and no supply wire of that layer lies on it, times one less
    the flow's layer adjustment. M2 counts at the share that global routing gives it beside the placed cells.
    """

    def __init__(self, database, block):
        self.block = block
        self.unit = block.getDbUnitsPerMicron()
        macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
        tiles = [inst for inst in macros if inst.getMaster().getName() == "pfe_tile"]
        if not tiles:
            raise RuntimeError("no tile is placed")
        columns = sorted({(t.getBBox().xMin(), t.getBBox().xMax()) for t in tiles})
        self.array = (columns[0][0], columns[-1][1])
        inside = int(1.0 * self.unit)
        self.cuts = [columns[0][0] + inside]
        for index, (x0, x1) in enumerate(columns):
            self.cuts.append((x0 + x1) // 2)
            if index + 1 < len(columns):
                self.cuts.append((x1 + columns[index + 1][0]) // 2)
        self.cuts.append(columns[-1][1] - inside)
        middle = (block.getDieArea().yMin() + block.getDieArea().yMax()) // 2
        south = [t.getBBox() for t in tiles if t.getBBox().yMax() <= middle]
        north = [t.getBBox() for t in tiles if t.getBBox().yMin() >= middle]
        if not south or not north:
            raise RuntimeError("the tiles do not stand in a north and a south row")
        die = block.getDieArea()
        self.rows = {
            "south strip": (die.yMin(), min(b.yMin() for b in south)),
            "band": (max(b.yMax() for b in south), min(b.yMin() for b in north)),
            "north strip": (max(b.yMax() for b in north), die.yMax()),
        }

        # Layers each block obstructs, from its LEF, over the x span of the blocks that share its height: a track
        # that meets a macro row counts at no cut inside the row, since a net on it cannot pass the row
        self.blocks = []
        boxes = [(inst.getBBox(), {shape.getTechLayer().getName() for shape in inst.getMaster().getObstructions()
                                   if shape.getTechLayer()}) for inst in macros]
        boxes = [(box, layers) for box, layers in boxes if box.xMax() > self.array[0] and box.xMin() < self.array[1]]
        for box, layers in boxes:
            row = [other for other, _ in boxes if other.yMin() < box.yMax() and box.yMin() < other.yMax()]
            self.blocks.append((min(b.xMin() for b in row), max(b.xMax() for b in row), box.yMin(), box.yMax(), layers))

        # Supply wires on the cut layers
        self.straps = []
        for net in block.getNets():
            if not net.isSpecial():
                continue
            for swire in net.getSWires():
                for wire in swire.getWires():
                    layer = wire.getTechLayer()
                    if layer is not None and layer.getName() in CUT_LAYERS and not wire.isVia():
                        self.straps.append((layer.getName(), wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax()))

        self.tracks = {}
        for grid in block.getTrackGrids():
            name = grid.getTechLayer().getName()
            if name in CUT_LAYERS:
                ys = []
                for pattern in range(grid.getNumGridPatternsY()):
                    origin, count, step = grid.getGridPatternY(pattern)
                    ys.extend(origin + k * step for k in range(count))
                self.tracks[name] = sorted(set(ys))
        missing = [layer for layer in CUT_LAYERS if not self.tracks.get(layer)]
        if missing:
            raise RuntimeError("no tracks on %s" % ", ".join(missing))
        self.adjustment = layer_adjustment()

    def regions(self):
        return dict(self.rows)

    def offered(self, cut):
        """Tracks offered across the cut, by region and layer."""
        straps_here = [s for s in self.straps if s[1] <= cut <= s[3]]
        offered = {}
        for region, (low, high) in self.rows.items():
            for layer in CUT_LAYERS:
                count = 0
                for y in self.tracks[layer]:
                    if y < low or y > high:
                        continue
                    if any(x0 <= cut <= x1 and y0 <= y <= y1 and layer in layers for x0, x1, y0, y1, layers in self.blocks):
                        continue
                    if any(s[0] == layer and s[2] <= y <= s[4] for s in straps_here):
                        continue
                    count += 1
                share = M2_SHARE if layer == "M2" else 1.0
                offered[(region, layer)] = count * (1.0 - self.adjustment) * share
        return offered

    def net_spans(self):
        """Each signal net's x span over its pins, and whether every pin lies in the band or on its edges."""
        low, high = self.rows["band"]
        margin = int(1.0 * self.unit)
        spans = {}
        for net in self.block.getNets():
            if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
                continue
            xs = []
            ys = []
            for iterm in net.getITerms():
                found, x, y = iterm.getAvgXY()
                if not found:
                    box = iterm.getInst().getBBox()
                    x = (box.xMin() + box.xMax()) // 2
                    y = (box.yMin() + box.yMax()) // 2
                xs.append(x)
                ys.append(y)
            for port in net.getBTerms():
                for pin in port.getBPins():
                    box = pin.getBBox()
                    xs.append((box.xMin() + box.xMax()) // 2)
                    ys.append((box.yMin() + box.yMax()) // 2)
            if len(xs) > 1:
                in_band = all(low - margin <= y <= high + margin for y in ys)
                spans[net.getName()] = (min(xs), max(xs), in_band)
        return spans

    def band_area_per_um(self, cut):
        """Cell area in um2 placed in the band within LOCAL_WINDOW_UM of the cut, per um of band length."""
        if not hasattr(self, "band_cells"):
            low, high = self.rows["band"]
            self.band_cells = []
            for inst in self.block.getInsts():
                master = inst.getMaster()
                if master.isBlock() or master.isFiller() or not inst.isPlaced():
                    continue
                box = inst.getBBox()
                if low <= (box.yMin() + box.yMax()) // 2 <= high:
                    area = master.getWidth() * master.getHeight() / float(self.unit * self.unit)
                    self.band_cells.append(((box.xMin() + box.xMax()) // 2, area))
        window = int(LOCAL_WINDOW_UM * self.unit)
        area = sum(a for x, a in self.band_cells if abs(x - cut) <= window)
        return area / (2 * LOCAL_WINDOW_UM)


def layer_adjustment():
    """The layer adjustment that the platform gives global routing, which must be one value for M2 to M7."""
    path = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "fastroute.tcl")
    with open(path) as handle:
        text = handle.read()
    values = re.findall(r"set_global_routing_layer_adjustment\s+(\S+)\s+([0-9.]+)", text)
    if len(values) != 1:
        raise RuntimeError("%s gives %d layer adjustments, not one" % (path, len(values)))
    return float(values[0][1])


def check_cuts(database, block, macros, um, check):
    """Nets across each vertical cut of the tile array against the tracks that routing offers."""
    model = CutModel(database, block)
    print("Vertical cuts (nets against offered tracks on %s, layer adjustment %.2f, M2 share %.2f)" % (
        "/".join(CUT_LAYERS), model.adjustment, M2_SHARE), flush=True)
    spans = list(model.net_spans().values())
    print("  A band net has every pin in the band or on its edges. The band must hold its band nets, and the band")
    print("  and strips together every net across the cut.")
    print("  %-8s %6s %7s %6s %6s %7s %7s %7s %7s %6s" % (
        "cut um", "band", "offered", "use", "nets", "M2", "M4", "M6", "offered", "use"))
    for cut in model.cuts:
        crossing = [in_band for x0, x1, in_band in spans if x0 < cut < x1]
        band_nets = sum(crossing)
        offered = model.offered(cut)
        band_offered = sum(v for (region, name), v in offered.items() if region == "band")
        by_layer = {layer: sum(v for (region, name), v in offered.items() if name == layer) for layer in CUT_LAYERS}
        total = sum(by_layer.values())
        band_use = band_nets / band_offered if band_offered else float("inf")
        use = len(crossing) / total if total else float("inf")
        print("  %-8.1f %6d %7.0f %5.0f%% %6d %7.0f %7.0f %7.0f %7.0f %5.0f%%" % (
            um(cut), band_nets, band_offered, 100 * band_use, len(crossing),
            by_layer["M2"], by_layer["M4"], by_layer["M6"], total, 100 * use))
        check.expect(band_use <= CUT_LIMIT, "band at the cut at %.1f um is %.0f%% full" % (um(cut), 100 * band_use))
        check.expect(use <= CUT_LIMIT, "cut at %.1f um is %.0f%% full" % (um(cut), 100 * use))


if __name__ == "__main__":
    if "CHECK_LEVEL" in os.environ:
        try:
            inner()
        except Exception as error:
            print("FLOORPLAN CHECK FAIL: %s: %s" % (type(error).__name__, error))
            sys.exit(1)
    else:
        outer()
