#!/usr/bin/env python3
# Scan shift simulation

import argparse
import fnmatch
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist

PROJECT = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
LIBERTY_FAMILIES = ["AO", "OA", "INVBUF", "SIMPLE", "SEQ"]
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MAX_FLOPS = 600
SYNCHRONIZERS = ["u_core_reset/*", "u_ring_reset/*", "*/u_request_sync/*",
                 "*/u_acknowledge_sync/*", "*/u_core_ready_sync/*"]
MACRO_MODELS = {
    "fakeram7_256x34": PLATFORM / "verilog" / "fakeram7_256x34.v",
    "fakeregfile_128x64": PROJECT / "rtl" / "models" / "fakeregfile_128x64.sv",
}
CLOCKS = ("core_clk", "ring_clk")

# Bits compared after the longest chain has filled
MARGIN = 128

started = time.monotonic()


def say(message):
    print(f"[{time.monotonic() - started:6.1f} s] {message}", flush=True)


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def is_scan_flop(master):
    return master.startswith("SDFH")


def is_flop(master):
    return master.startswith(("DFF", "SDF"))


def repeater(master):
    if re.match(r"(BUF|HB)\w*_ASAP7_75t_", master):
        return 0
    if re.match(r"(INV|CKINV)\w*_ASAP7_75t_", master):
        return 1
    return None


# Port map of the current RTL
def read_port_map(package):
    if not package.is_file():
        raise CheckError(f"package {package} is missing")
    text = package.read_text()
    values = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        if re.fullmatch(r"[\w\s+*()-]+", expression):
            try:
                values[name] = int(eval(expression, {"__builtins__": {}}, dict(values)))
            except (NameError, SyntaxError, TypeError, ValueError):
                pass
    for name in ("TILES", "TILE_SCAN_CHAINS", "TILE_SCAN_PORTS", "TOP_OWN_SCAN_CHAINS", "TOP_SCAN_CHAINS"):
        if name not in values:
            raise CheckError(f"{package} sets no {name}")
    return values


# Cell models from Liberty
def cell_models():
    models = PROJECT / "build" / "scan_shift" / "cells" / "asap7_cells.v"
    libraries = []
    for threshold in THRESHOLDS.values():
        for family in LIBERTY_FAMILIES:
            found = sorted((PLATFORM / "lib" / "NLDM").glob(f"asap7sc7p5t_{family}_{threshold}_TT_nldm_2*.lib*"))
            if not found:
                raise CheckError(f"no Liberty file for {family} {threshold} under {PLATFORM}/lib/NLDM")
            libraries.append(found[0])
    newest = max(path.stat().st_mtime for path in libraries)
    if models.is_file() and models.stat().st_mtime > newest:
        say(f"cell models: {models} (kept from an earlier run)")
        return models
    models.parent.mkdir(parents=True, exist_ok=True)
    script = models.with_suffix(".ys")
    script.write_text("".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {path}\n" for path in libraries)
                      + f"write_verilog -noattr {models}.tmp\n")
    say(f"cell models: reading {len(libraries)} Liberty files with Yosys")
    try:
        result = subprocess.run(["yosys", "-q", "-s", str(script)], capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        raise CheckError("Yosys timed out reading the Liberty files")
    if result.returncode != 0:
        raise CheckError(f"Yosys could not read the Liberty files:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    os.replace(f"{models}.tmp", models)
    return models


class Level:

    def __init__(self, module, cells, macros):
        self.module = module
        self.name = module.name
        self.masters = {}
        self.pins = {}
        self.drivers = {}
        self.problems = []
        self.unmodelled = {}

        for direction, bits in ((d, module.port_bits(p)) for p, (d, _, _) in module.ports.items()):
            if direction == "input":
                for bit in bits:
                    self.drivers[bit] = ("port", bit)

        for master, name, connections in module.instances:
            self.masters[name] = master
            ports = cells.get(master) or macros.get(master)
            if ports is None:
                self.unmodelled.setdefault(master, []).append((name, connections))
                continue
            pins = {}
            for pin, bits in connections.items():
                if pin not in ports:
                    raise CheckError(f"{self.name}: instance {plain(name)} connects {pin}, which {master} lacks")
                for pin_bit, net in zip(netlist.pin_bits(ports, pin, bits), bits):
                    pins[pin_bit] = net
                    if ports[pin][0] == "output" and not net.startswith("1'b"):
                        if net in self.drivers:
                            self.problems.append(f"net {plain(net)} has two drivers")
                        self.drivers[net] = ("pin", name, pin_bit)
            self.pins[name] = pins

        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.drivers[target] = ("assign", source)

    def trace(self, net, through_gates=False):
        # Follow the net back through buffers and inverters, and through clock gates for a clock
        inversions = 0
        seen = set()
        while True:
            if net.startswith("1'b"):
                return ("constant", net), inversions
            if net in seen:
                return ("loop", net), inversions
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                return ("undriven", net), inversions
            if driver[0] == "port":
                return driver, inversions
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, name, pin = driver
            master = self.masters[name]
            inverting = repeater(master)
            if inverting is not None:
                inversions += inverting
                net = self.pins[name].get("A", "undriven")
                continue
            if through_gates and master.startswith("ICG") and pin == "GCLK":
                net = self.pins[name].get("CLK", "undriven")
                continue
            return driver, inversions

    def describe(self, source):
        if source[0] == "pin":
            return f"{self.masters[source[1]]} {plain(source[1])} pin {source[2]}"
        return f"{source[0]} {plain(source[1])}"


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []       # instance names from scan_in to scan_out
        self.clocks = []
        self.inversions = 0
        self.errors = []
        self.tile = None      # (tile instance, tile chain) for a chain passed through a tile

    @property
    def length(self):
        return len(self.flops)

    @property
    def inverted(self):
        return self.inversions % 2


def level_clock(level, name):
    source, inversions = level.trace(level.pins[name].get("CLK", "undriven"), through_gates=True)
    if source[0] != "port" or inversions % 2:
        return None, level.describe(source)
    return source[1], None


def enable_error(level, name, pin="SE"):
    source, inversions = level.trace(level.pins[name].get(pin, "undriven"))
    if source != ("port", "scan_en") or inversions % 2:
        return f"{plain(name)} pin {pin} is driven by {level.describe(source)}, not by scan_en"
    return None


def trace_chain(level, index, tiles=None):
    # Walk the chain back from scan_out to scan_in
    chain = Chain(index)
    net = f"scan_out[{index}]"
    members = []
    seen = set()
    while True:
        source, inversions = level.trace(net)
        chain.inversions += inversions
        if source[0] == "port":
            if source[1] != f"scan_in[{index}]":
                chain.errors.append(f"reaches {plain(source[1])} instead of scan_in[{index}]")
            break
        if source[0] != "pin":
            chain.errors.append(f"broken: {'' if not members else 'before ' + plain(members[-1][0]) + ' '}"
                                f"the path ends on {level.describe(source)}")
            break
        _, name, pin = source
        master = level.masters[name]
        if is_scan_flop(master) and pin == "QN":
            if name in seen:
                chain.errors.append(f"loops at {plain(name)}")
                break
            seen.add(name)
            clock, problem = level_clock(level, name)
            if problem:
                chain.errors.append(f"{plain(name)} has its clock from {problem}")
            problem = enable_error(level, name)
            if problem:
                chain.errors.append(problem)
            members.append((name, clock))
            chain.inversions += 1
            net = level.pins[name].get("SI", "undriven")
            continue
        match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
        if tiles and master in tiles and match:
            inner = tiles[master][int(match.group(1))]
            if chain.tile is not None:
                chain.errors.append(f"passes through a second tile chain at {plain(name)}")
            chain.tile = (name, int(match.group(1)))
            clock_source, clock_inversions = level.trace(level.pins[name].get("core_clk", "undriven"),
                                                         through_gates=True)
            clock = clock_source[1] if clock_source[0] == "port" and not clock_inversions % 2 else None
            if clock is None:
                chain.errors.append(f"{plain(name)} pin core_clk is driven by {level.describe(clock_source)}")
            problem = enable_error(level, name, "scan_en")
            if problem:
                chain.errors.append(problem)
            for flop in reversed(inner.flops):
                members.append((f"{name}/{flop}", clock))
            chain.inversions += inner.inversions
            chain.errors.extend(f"tile chain {inner.index}: {error}" for error in inner.errors)
            if set(inner.clocks) != {"core_clk"}:
                chain.errors.append(f"tile chain {inner.index} is clocked by "
                                    f"{', '.join(sorted(map(str, set(inner.clocks))))}, not core_clk alone")
            net = level.pins[name].get(f"scan_in[{match.group(1)}]", "undriven")
            continue
        chain.errors.append(f"broken: the path ends on {level.describe(source)}")
        break
    members.reverse()
    chain.flops = [name for name, _ in members]
    chain.clocks = [clock for _, clock in members]
    return chain


def read_report(path):
    if not path.is_file():
        raise CheckError(f"scan chain report {path} is missing")
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit():
            raise CheckError(f"{path}:{number}: not INDEX CLOCK INSTANCE: {line!r}")
        chains.setdefault(int(fields[0]), []).append((fields[1], plain(fields[2])))
    if not chains:
        raise CheckError(f"scan chain report {path} lists no chain")
    return chains


def compare_report(chain, reported, prefix=""):
    if reported is None:
        return ["the flow's report has no such chain"]
    names = [plain(name) for name in chain.flops]
    listed = [prefix + name for _, name in reported]
    errors = []
    if len(names) != len(listed):
        errors.append(f"netlist has {len(names)} flops, report {len(listed)}")
    for position, (found, expected) in enumerate(zip(names, listed)):
        if found != expected:
            errors.append(f"stage {position} is {found} in the netlist, {expected} in the report")
            break
    report_clocks = {clock for clock, _ in reported}
    netlist_clocks = set(chain.clocks)
    if report_clocks != netlist_clocks:
        errors.append(f"clock {'/'.join(sorted(map(str, netlist_clocks)))} in the netlist, "
                      f"{'/'.join(sorted(report_clocks))} in the report")
    return errors


def check_rules(chain, expected_clock):
    errors = []
    if chain.length > MAX_FLOPS:
        errors.append(f"{chain.length} flops, over the limit of {MAX_FLOPS}")
    if chain.length == 0 and not chain.errors:
        errors.append("holds no flop")
    clocks = set(chain.clocks)
    if len(clocks) > 1:
        errors.append(f"mixes clocks {', '.join(sorted(map(str, clocks)))}")
    elif clocks and clocks != {expected_clock}:
        errors.append(f"is on {clocks.pop()}, expected {expected_clock}")
    synchronizers = [name for name in chain.flops if any(fnmatch.fnmatchcase(plain(name), p) for p in SYNCHRONIZERS)]
    if synchronizers:
        errors.append(f"holds synchronizer flops, first {plain(synchronizers[0])}")
    return errors


def clock_gate_model(master):
    return (f"module {master} (GCLK, ENA, SE, CLK);\n  output GCLK;\n  input ENA, SE, CLK;\n"
            "  reg enable;\n  always @* if (!CLK) enable = ENA | SE;\n"
            "  assign GCLK = CLK & enable;\nendmodule\n")


def macro_stub(module, macro, ports):
    widths = {}
    for master, _, connections in module.instances:
        if master == macro:
            for pin, bits in connections.items():
                widths[pin] = max(widths.get(pin, 1), len(bits))
    lines = [f"module {macro} ({', '.join(ports)});"]
    for pin, (direction, _, _) in ports.items():
        width = widths.get(pin, 1)
        lines.append(f"  {direction} {'' if width == 1 else f'[{width - 1}:0] '}{pin};")
        if direction == "output":
            lines.append(f"  assign {pin} = '0;")
    return "\n".join(lines) + "\nendmodule\n"


def stub_unmodelled(level, extra):
    for master, uses in level.unmodelled.items():
        if master in extra:
            continue
        if all(not connections for _, connections in uses):
            extra[master] = f"module {master};\nendmodule\n"
        else:
            raise CheckError(f"no cell model for {master} (used by {plain(uses[0][0])})")


CLOCK_GATE_PORTS = {"GCLK": ("output", None, None), "ENA": ("input", None, None),
                    "SE": ("input", None, None), "CLK": ("input", None, None)}


def analyse(level_name, paths, port_map, cells, macro_ports):
    say(f"reading {paths['netlist']}")
    if not paths["netlist"].is_file():
        raise CheckError(f"netlist {paths['netlist']} is missing")
    modules = netlist.read_modules(paths["netlist"])
    if level_name not in modules:
        raise CheckError(f"{paths['netlist']} holds no module {level_name}")
    module = modules[level_name]

    for master, _, _ in module.instances:
        if master.startswith("ICG") and master not in cells:
            cells[master] = CLOCK_GATE_PORTS

    tiles = {}
    tile_level = None
    if level_name == "quena_pfe":
        say(f"reading tile netlist {paths['tile_netlist']}")
        if not paths["tile_netlist"].is_file():
            raise CheckError(f"tile netlist {paths['tile_netlist']} is missing")
        tile_modules = netlist.read_modules(paths["tile_netlist"])
        if "pfe_tile" not in tile_modules:
            raise CheckError(f"{paths['tile_netlist']} holds no module pfe_tile")
        tile_module = tile_modules["pfe_tile"]
        for master, _, _ in tile_module.instances:
            if master.startswith("ICG") and master not in cells:
                cells[master] = CLOCK_GATE_PORTS
        tile_level = Level(tile_module, cells, {})
        macro_ports = dict(macro_ports)
        macro_ports["pfe_tile"] = tile_module.ports
        tiles["pfe_tile"] = {index: trace_chain(tile_level, index) for index in range(port_map["TILE_SCAN_CHAINS"])}

    level = Level(module, cells, macro_ports)
    scan_flops = sum(is_scan_flop(master) for master in level.masters.values())
    say(f"{level_name}: {len(level.masters)} instances, {scan_flops} scan flops")
    if tile_level is not None:
        tile_flops = sum(is_scan_flop(master) for master in tile_level.masters.values())
        instances = sum(master == "pfe_tile" for master in level.masters.values())
        say(f"pfe_tile: {len(tile_level.masters)} instances, {tile_flops} scan flops, used {instances} times")
    return level, tile_level, tiles


def check_structure(level_name, level, tile_level, tiles, port_map, reports):
    if level_name == "pfe_tile":
        width = port_map["TILE_SCAN_CHAINS"]
        expected = {index: ("core_clk", None) for index in range(width)}
    else:
        width = port_map["TOP_SCAN_CHAINS"]
        tile_chains = port_map["TILE_SCAN_CHAINS"]
        expected = {}
        for index in range(width):
            if index < port_map["TILE_SCAN_PORTS"]:
                expected[index] = ("core_clk", (f"u_tile{index // tile_chains}", index % tile_chains))
            else:
                expected[index] = ("ring_clk" if index == width - 1 else "core_clk", None)

    for port in ("scan_in", "scan_out"):
        declared = level.module.ports.get(port)
        declared_width = None if declared is None or declared[1] is None else abs(declared[1] - declared[2]) + 1
        if declared_width != width:
            raise CheckError(f"{level_name} {port} is {declared_width or 'missing'} wide, the port map needs {width}")

    for name in ("scan_en",) + tuple(clock for clock in CLOCKS if level_name == "quena_pfe" or clock == "core_clk"):
        if name not in level.module.ports:
            raise CheckError(f"{level_name} has no port {name}")

    # Check that the clock gates open on scan_en
    for checked in filter(None, (level, tile_level)):
        for name, master in checked.masters.items():
            if master.startswith("ICG"):
                problem = enable_error(checked, name)
                if problem:
                    checked.problems.append(f"clock gate {problem}")

    # Check that the synchronizers stay plain
    if level_name == "quena_pfe":
        for pattern in SYNCHRONIZERS:
            matched = [name for name, master in level.masters.items()
                       if is_flop(master) and fnmatch.fnmatchcase(plain(name), pattern)]
            if not matched:
                level.problems.append(f"no flop matches synchronizer pattern {pattern}, so the rule cannot be checked")
            for name in matched:
                if is_scan_flop(level.masters[name]):
                    level.problems.append(f"synchronizer flop {plain(name)} is a scan flop")

    tile_report = reports.get("tile")
    own_report = reports["own"]
    chains = {}
    for index in range(width):
        chain = trace_chain(level, index, tiles)
        clock, through = expected[index]
        if through is not None:
            if chain.tile is None:
                chain.errors.append(f"does not pass through {through[0]} chain {through[1]}")
            elif (plain(chain.tile[0]), chain.tile[1]) != through:
                chain.errors.append(f"passes through {plain(chain.tile[0])} chain {chain.tile[1]}, "
                                    f"expected {through[0]} chain {through[1]}")
            elif len(chain.flops) != tiles["pfe_tile"][through[1]].length:
                chain.errors.append("holds top flops besides its tile chain")
            if chain.tile is not None:
                reported = tile_report.get(chain.tile[1])
                chain.errors.extend(f"report: {error}" for error in
                                    compare_report(chain, reported, plain(chain.tile[0]) + "/"))
        else:
            chain.errors.extend(f"report: {error}" for error in compare_report(chain, own_report.get(index)))
        chain.errors.extend(check_rules(chain, clock))
        chains[index] = chain
        clocks = "/".join(sorted(set(map(str, chain.clocks)))) or "no clock"
        say(f"traced chain {index}: {chain.length} flops on {clocks}, "
            f"{'inverted' if chain.inverted else 'true'}, "
            f"{len(chain.errors)} problems" if chain.errors else
            f"traced chain {index}: {chain.length} flops on {clocks}, "
            f"{'inverted' if chain.inverted else 'true'}, as reported")

    # The report must list no chain beyond the netlist's own
    own_indices = {index for index, (_, through) in expected.items() if through is None}
    for index in sorted(set(own_report) - own_indices):
        level.problems.append(f"the flow's report lists chain {index}, which is no chain of the level's own")
    if tile_report is not None:
        for index in sorted(set(tile_report) - set(range(port_map["TILE_SCAN_CHAINS"]))):
            level.problems.append(f"the tile's report lists chain {index}, which the tile lacks")

    # Every scan flop must be on a chain
    for checked, owned in ((level, {name for c in chains.values() if c.tile is None for name in c.flops}),
                           (tile_level, {name for c in tiles.get("pfe_tile", {}).values() for name in c.flops})):
        if checked is None:
            continue
        loose = [name for name, master in checked.masters.items() if is_scan_flop(master) and name not in owned]
        # A copy of a chained flop with the same master, whose data, scan input, scan enable and clock come from
        # the same drivers through buffers and inverters only, with the same inversions, holds the flop's value
        # from the first edge on in every mode, so it needs no place of its own (register cloning).
        inputs = ("D", "SI", "SE", "CLK")

        def sources(name):
            pins = checked.pins.get(name, {})
            if not all(pin in pins for pin in inputs):
                return None
            return (checked.masters[name],) + tuple(checked.trace(pins[pin]) for pin in inputs)

        chained = {}
        for name in owned:
            key = sources(name)
            if key is not None:
                chained.setdefault(key, name)
        shadows = [name for name in loose if sources(name) in chained]
        if shadows:
            say(f"{checked.name}: {len(shadows)} scan flops on no chain copy a chained flop's master, data, "
                f"scan input, scan enable and clock, first {plain(shadows[0])}")
        loose = [name for name in loose if name not in set(shadows)]
        if loose:
            checked.problems.append(f"{len(loose)} scan flops of {checked.name} are on no chain, "
                                    f"first {plain(loose[0])}")
    return chains


# Scan cone
SCAN_PINS_OF_TILE = re.compile(r"core_clk|scan_en|scan_in(\[\d+\])?|scan_out(\[\d+\])?")


def verilog_net(module, net):
    if net.startswith("1'b"):
        return net
    match = re.fullmatch(r"(\w+)\[(\d+)\]", net)
    if match and (match.group(1) in module.wires or
                  (match.group(1) in module.ports and module.ports[match.group(1)][1] is not None)):
        return net
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", net):
        return net
    return "\\" + net + " "


def write_cone(level, path):
    # Keep the fan-in of scan_out, less the D pins of scan flops and the ENA pins of clock gates.
    # Both are tied low, because scan_en at 1 masks them, and every flop's and gate's SE is
    # checked to come from scan_en. A flop whose SE stays low then loads 0 and fails the shift.
    module = level.module
    kept = set()
    kept_assigns = set()
    needed = [bit for port in module.ports if module.ports[port][0] != "input" for bit in module.port_bits(port)]
    seen = set()
    while needed:
        net = needed.pop()
        if net in seen or net.startswith("1'b"):
            continue
        seen.add(net)
        driver = level.drivers.get(net)
        if driver is None or driver[0] == "port":
            continue
        if driver[0] == "assign":
            kept_assigns.add(net)
            needed.append(driver[1])
            continue
        name = driver[1]
        if name in kept:
            continue
        kept.add(name)
        master = level.masters[name]
        for pin_bit, source in level.pins[name].items():
            if is_scan_flop(master) and pin_bit == "D" or master.startswith("ICG") and pin_bit == "ENA":
                continue
            if master == "pfe_tile" and not SCAN_PINS_OF_TILE.fullmatch(pin_bit):
                continue
            needed.append(source)

    lines = [f"module {module.name} ({', '.join(module.port_order)});"]
    for name in module.port_order:
        direction, msb, lsb = module.ports[name]
        lines.append(f"  {direction} {'' if msb is None else f'[{msb}:{lsb}] '}{name};")
    declared = set()
    body = []
    for master, name, connections in module.instances:
        if name not in kept:
            continue
        pins = []
        for pin, bits in connections.items():
            if is_scan_flop(master) and pin == "D" or master.startswith("ICG") and pin == "ENA":
                bits = ["1'b0"]
            elif master == "pfe_tile" and not SCAN_PINS_OF_TILE.fullmatch(pin):
                continue
            for bit in bits:
                declared.add(bit)
            written = [verilog_net(module, bit) for bit in bits]
            pins.append(f".{pin}({written[0] if len(written) == 1 else '{' + ', '.join(written) + '}'})")
        body.append(f"  {master} {verilog_net(module, name)} ({', '.join(pins)});")
    for left, right in module.assigns:
        for target, source in zip(left, right):
            if target in kept_assigns:
                declared.update((target, source))
                body.append(f"  assign {verilog_net(module, target)} = {verilog_net(module, source)};")
    port_bits = {bit for port in module.ports for bit in module.port_bits(port)}
    buses = set()
    for net in sorted(declared - port_bits):
        if net.startswith("1'b"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", net)
        if match and match.group(1) in module.wires:
            buses.add(match.group(1))
            continue
        lines.append(f"  wire {verilog_net(module, net)};")
    for bus in sorted(buses):
        msb, lsb = module.wires[bus]
        lines.append(f"  wire [{msb}:{lsb}] {bus};")
    lines.extend(body)
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return {level.masters[name] for name in kept}, len(kept)


# Testbench and simulation
def write_testbench(work, level, width, cycles):
    ports = []
    for name, (direction, msb, lsb) in level.module.ports.items():
        if name in ("scan_in", "scan_out", "scan_en") + CLOCKS:
            ports.append(f"    .{name}({name})")
        elif direction == "input":
            ports.append(f"    .{name}('0)")
    clocks = [name for name in CLOCKS if name in level.module.ports]
    rise = " ".join(f"{name} = 1'b1;" for name in clocks)
    fall = " ".join(f"{name} = 1'b0;" for name in clocks)
    declarations = "\n".join(f"  reg {name} = 1'b0;" for name in clocks)
    text = f"""`timescale 1ns/1ps
module scan_shift_tb;
{declarations}
  reg scan_en = 1'b1;
  reg [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer output_file;

  {level.name} dut (
{(',' + chr(10)).join(ports)}
  );

  // Sample scan_out before each rising edge, so bit k of a chain of length L is seen at cycle k + L
  initial begin
    $readmemh("pattern.hex", pattern);
    output_file = $fopen("scan_out.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #2 $fdisplay(output_file, "%b", scan_out);
      #3 {rise}
      #5 {fall}
    end
    $fclose(output_file);
    $finish;
  end
endmodule
"""
    path = work / "scan_shift_tb.sv"
    path.write_text(text)
    return path


def run(command, cwd, timeout, log, what):
    say(f"{what}: {' '.join(map(str, command[:3]))} ... (log {log})")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{what} timed out after {timeout} s (log {log})")
    except FileNotFoundError:
        raise CheckError(f"{what}: {command[0]} is not installed")
    if result.returncode != 0:
        tail = "".join(open(log).readlines()[-20:])
        raise CheckError(f"{what} failed with exit {result.returncode} (log {log}):\n{tail}")


def simulate(work, sources, simulator, cycles, width, timeout, threads):
    # Remove the last run's build, which Verilator would otherwise reuse
    shutil.rmtree(work / "verilated", ignore_errors=True)
    for old in ("scan_shift.vvp", "scan_out.txt"):
        (work / old).unlink(missing_ok=True)
    if simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "-j", str(threads), "--threads", "1",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
                   "-Wno-LATCH", "-Wno-COMBDLY", "-Wno-TIMESCALEMOD", "-Wno-SPECIFYIGN",
                   "--top-module", "scan_shift_tb", "-Mdir", "verilated",
                   "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + [str(s) for s in sources]
        run(command, work, timeout, work / "build.log", "build")
        run([str(work / "verilated" / "Vscan_shift_tb")], work, timeout, work / "run.log", "simulate")
    else:
        run(["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb"] + [str(s) for s in sources],
            work, timeout, work / "build.log", "build")
        run(["vvp", "-n", "scan_shift.vvp"], work, timeout, work / "run.log", "simulate")
    output = work / "scan_out.txt"
    if not output.is_file():
        raise CheckError("the simulation wrote no scan_out.txt")
    lines = output.read_text().split()
    if len(lines) != cycles or any(len(line) != width for line in lines):
        raise CheckError(f"the simulation wrote {len(lines)} cycles of scan_out, expected {cycles} of {width} bits")
    return lines


def bit_of(word, index):
    bit = word[-1 - index]
    return int(bit) if bit in "01" else None


def observed_shift(sent, seen, longest):
    for delay in range(0, longest + 1):
        for inversion in (0, 1):
            if all(seen[j] == sent[j - delay] ^ inversion for j in range(delay, len(seen))):
                return delay, inversion
    return None


def main():
    parser = argparse.ArgumentParser(
        usage="%(prog)s pfe_tile [NETLIST] | quena_pfe [NETLIST] [TILE_NETLIST] [options]",
        description="Shift a pattern through every scan chain of a level's gate-level netlist.")
    parser.add_argument("level", choices=["pfe_tile", "quena_pfe"])
    parser.add_argument("netlist", nargs="?", type=Path, help="default: the level's 6_final.v")
    parser.add_argument("tile_netlist", nargs="?", type=Path, help="top only, default: the tile's 6_final.v")
    parser.add_argument("--report", type=Path, help="the flow's scan_chains.txt of the level")
    parser.add_argument("--tile-report", type=Path, help="the flow's scan_chains.txt of the tile (top only)")
    parser.add_argument("--package", type=Path, default=PROJECT / "rtl" / "pfe_pkg.sv")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--macro-stubs", action="store_true",
                        help="simulate the SRAM macros as black boxes written at run time")
    parser.add_argument("--break-chain", type=int, metavar="INDEX",
                        help="break chain INDEX in a copy of the netlist first, to see the check fail")
    parser.add_argument("--break-mode", choices=["cut", "swap", "enable"], default="cut",
                        help="cut: tie one SI low, swap: swap two neighbours' SI, enable: tie one SE low")
    parser.add_argument("--cone", dest="cone", action="store_true", default=None,
                        help="simulate only the scan cone (default for quena_pfe)")
    parser.add_argument("--full", dest="cone", action="store_false",
                        help="simulate the whole netlist (default for pfe_tile)")
    parser.add_argument("--work", type=Path, help="default: build/scan_shift/LEVEL")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each of build and run")
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()

    level_name = arguments.level
    build = PROJECT / "build"
    results = lambda name: build / name / "results" / "asap7" / name / "base"
    reports_of = lambda name: build / name / "reports" / "asap7" / name / "base" / "scan_chains.txt"
    paths = {"netlist": (arguments.netlist or results(level_name) / "6_final.v").resolve(),
             "tile_netlist": (arguments.tile_netlist or results("pfe_tile") / "6_final.v").resolve()}
    if level_name == "pfe_tile" and arguments.tile_netlist:
        parser.error("a tile netlist is given only for quena_pfe")
    work = arguments.work or build / "scan_shift" / (level_name + ("-broken" if arguments.break_chain is not None else ""))
    work = work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    try:
        passed, failed, problems = check(level_name, paths, arguments, work, reports_of)
    except (CheckError, netlist.ParseError, OSError) as error:
        say(f"FAIL: {error}")
        print("0 passed, 1 failed")
        return 1
    print(f"{passed} passed, {failed + (problems > 0)} failed")
    if failed or problems:
        say(f"FAIL: {failed} of {passed + failed} chains of {level_name} did not shift correctly, "
            f"{problems} problems outside the chains")
        return 1
    say(f"PASS: every chain of {level_name} shifted correctly")
    return 0


def break_netlist(path, work, flops, mode):
    text = path.read_text()
    middle = len(flops) // 2
    targets = flops[middle:middle + 2] if mode == "swap" else flops[middle:middle + 1]
    blocks = []
    for name in targets:
        written = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "
        start = text.find(f" {written} (")
        if start < 0:
            start = text.find(f" {written}(")
        if start < 0:
            raise CheckError(f"cannot find {plain(name)} in {path} to break it")
        end = text.index(";", start)
        blocks.append((start, end))
    pin = "SE" if mode == "enable" else "SI"
    connection = re.compile(r"\." + pin + r"\(([^()]*)\)")
    edits = []
    for start, end in blocks:
        match = connection.search(text, start, end)
        if match is None:
            raise CheckError(f"{plain(targets[0])} has no {pin} connection to break")
        edits.append((match.start(1), match.end(1), match.group(1)))
    if mode == "swap":
        replacements = [edits[1][2], edits[0][2]]
    else:
        replacements = ["1'b0"]
    for (start, end, _), replacement in sorted(zip(edits, replacements), reverse=True):
        text = text[:start] + replacement + text[end:]
    copy = work / ("broken_" + path.name)
    copy.write_text(text)
    say(f"broke the chain in {copy}: {mode} at {', '.join(plain(t) for t in targets)}")
    return copy


def check(level_name, paths, arguments, work, reports_of):
    port_map = read_port_map(arguments.package)
    models = cell_models()
    cells = netlist.model_ports(models.read_text())
    say(f"cell models: {len(cells)} cells from Liberty")

    macro_ports = {}
    if level_name == "quena_pfe":
        for macro, model in MACRO_MODELS.items():
            if not model.is_file():
                raise CheckError(f"model {model} of {macro} is missing")
            macro_ports.update(netlist.model_ports(model.read_text()))

    reports = {"own": read_report(arguments.report or reports_of(level_name))}
    if level_name == "quena_pfe":
        reports["tile"] = read_report(arguments.tile_report or reports_of("pfe_tile"))

    level, tile_level, tiles = analyse(level_name, paths, port_map, cells, macro_ports)

    if arguments.break_chain is not None:
        index = arguments.break_chain
        width = port_map["TILE_SCAN_CHAINS"] if level_name == "pfe_tile" else port_map["TOP_SCAN_CHAINS"]
        if not 0 <= index < width:
            raise CheckError(f"chain {index} does not exist")
        if level_name == "quena_pfe" and index < port_map["TILE_SCAN_PORTS"]:
            inner = tiles["pfe_tile"][index % port_map["TILE_SCAN_CHAINS"]]
            paths["tile_netlist"] = break_netlist(paths["tile_netlist"], work, inner.flops, arguments.break_mode)
        else:
            chain = trace_chain(level, index, tiles)
            paths["netlist"] = break_netlist(paths["netlist"], work, chain.flops, arguments.break_mode)
        level, tile_level, tiles = analyse(level_name, paths, port_map, cells, macro_ports)

    chains = check_structure(level_name, level, tile_level, tiles, port_map, reports)
    for checked in filter(None, (tile_level, level)):
        for problem in checked.problems:
            say(f"{checked.name}: {problem}")

    # Models for the simulation
    extra = {}
    for checked in filter(None, (level, tile_level)):
        for master in sorted(set(checked.masters.values())):
            if master.startswith("ICG") and cells[master] is CLOCK_GATE_PORTS:
                extra[master] = clock_gate_model(master)
        stub_unmodelled(checked, extra)
    cone = arguments.cone if arguments.cone is not None else level_name == "quena_pfe"
    simulated = {"netlist": paths["netlist"], "tile_netlist": paths["tile_netlist"]}
    used = set(level.masters.values())
    if cone:
        used = set()
        for key, checked in (("netlist", level), ("tile_netlist", tile_level)):
            if checked is None:
                continue
            simulated[key] = work / f"{checked.name}_scan_cone.v"
            masters, count = write_cone(checked, simulated[key])
            used |= masters
            say(f"{checked.name}: simulating the scan cone, {count} of {len(checked.masters)} instances, "
                f"with SDFH D and ICG ENA tied low ({simulated[key].name})")
    else:
        say(f"{level_name}: simulating the whole netlist")
    sources = [work / "scan_shift_tb.sv", simulated["netlist"], models]
    if tile_level is not None:
        sources.append(simulated["tile_netlist"])
    if level_name == "quena_pfe":
        for macro, model in MACRO_MODELS.items():
            if macro not in level.masters.values():
                continue
            if macro not in used:
                say(f"{macro}: outside the scan cone, not simulated")
            elif arguments.macro_stubs:
                extra[macro] = macro_stub(level.module, macro, macro_ports[macro])
                say(f"{macro}: black-box stub written by this check (outputs held low), contents not simulated")
            else:
                sources.append(model)
                say(f"{macro}: model {model}")
    stubs = work / "scan_shift_stubs.v"
    stubs.write_text("".join(extra.values()))
    sources.append(stubs)
    named = [name for name in extra if not name.startswith(tuple(MACRO_MODELS))]
    if named:
        say(f"written here: clock gate models and empty physical cells: {', '.join(sorted(named))}")

    # Pattern and simulation
    width = len(chains)
    longest = max([MAX_FLOPS] + [chain.length for chain in chains.values()])
    cycles = longest + MARGIN
    generator = random.Random(2024)
    sent = {index: [generator.getrandbits(1) for _ in range(cycles)] for index in range(width)}
    with open(work / "pattern.hex", "w") as handle:
        for cycle in range(cycles):
            word = sum(sent[index][cycle] << index for index in range(width))
            handle.write(f"{word:0{(width + 3) // 4}x}\n")
    write_testbench(work, level, width, cycles)
    say(f"shifting {cycles} cycles through {width} chains with {arguments.simulator}")
    words = simulate(work, sources, arguments.simulator, cycles, width, arguments.timeout, arguments.threads)

    passed = failed = 0
    for index in range(width):
        chain = chains[index]
        seen = [bit_of(word, index) for word in words]
        clock = "/".join(sorted(set(map(str, chain.clocks)))) or "no clock"
        where = f" through {plain(chain.tile[0])} chain {chain.tile[1]}" if chain.tile else ""
        errors = list(chain.errors)
        length, inverted = chain.length, chain.inverted
        compared = seen[length:]
        expected = [bit ^ inverted for bit in sent[index][:cycles - length]]
        if compared != expected:
            found = observed_shift(sent[index], seen, longest)
            if found is None:
                errors.append(f"simulation: scan_out does not follow scan_in at any delay up to {longest}")
            else:
                errors.append(f"simulation: bits arrive after {found[0]} cycles"
                              f"{' inverted' if found[1] else ''}, expected {length}{' inverted' if inverted else ''}")
        polarity = "inverted" if inverted else "true"
        if errors:
            failed += 1
            say(f"chain {index:3d} {clock}{where}: {length} flops, {polarity}: FAIL")
            for error in errors:
                say(f"    {error}")
        else:
            passed += 1
            say(f"chain {index:3d} {clock}{where}: {length} flops, {polarity}: "
                f"{len(compared)} bits arrived after {length} cycles, ok")
    problems = level.problems + (tile_level.problems if tile_level else [])
    if problems:
        say(f"FAIL: {len(problems)} problems outside the chains (listed above)")
    return passed, failed, len(problems)


if __name__ == "__main__":
    sys.exit(main())
