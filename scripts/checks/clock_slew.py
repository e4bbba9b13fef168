#!/usr/bin/env python3
# Clock-path slew against the SDC's limit

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common

parser = argparse.ArgumentParser(
    usage="clock_slew.py pfe_tile|quena_pfe [--sdc F ...] [--odb F] [--spef F] [--placement] [--self-test [parse|limit]]",
    description="Read the level's set_max_transition lines. Without a clock-path limit the check prints N/A and "
                "passes. With one, it measures the slew at every clock-tree pin in each corner and mode against it.")
parser.add_argument("level", choices=common.LEVELS)
parser.add_argument("--sdc", nargs="+", help="default constraints/LEVEL.sdc and constraints/LEVEL_scan.sdc")
parser.add_argument("--odb", help="default 6_final.odb, or 3_place.odb with --placement")
parser.add_argument("--spef", help="default 6_final.spef, else extracted from the database")
parser.add_argument("--placement", action="store_true", help="estimate parasitics from placement instead of a SPEF")
parser.add_argument("--modes", default="func,shift")
parser.add_argument("--corners", default="slow,fast")
parser.add_argument("--self-test", nargs="?", const="limit", choices=["parse", "limit"],
                    help="add an unreadable limit line (parse) or a 5 ps clock-path limit (limit); either must fail")
arguments = parser.parse_args()

NUMBER = r"[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?"
LIMIT_LINE = re.compile(r"^set_max_transition\s+(?P<value>%s)(?P<options>(?:\s+-(?:clock_path|data_path|rise|fall))*)"
                        r"\s+(?P<object>\[(?P<command>current_design|all_clocks|get_clocks|get_pins|get_ports)"
                        r"(?:\s+(?P<names>\{[^{}\[\]$]*\}|[^\s{}\[\]$]+))?\s*\])$" % NUMBER)


def statements(path):
    """Commands of a Tcl file, with continued lines joined and comments dropped."""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for number, line in enumerate(text.split("\n"), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            yield number, line


def limits(paths):
    """Clock-path limits of the SDC files: {clock or '*': ps}. An unreadable limit line raises CannotRun."""
    found = {}
    for path in paths:
        common.require(path, "SDC")
        for number, line in statements(path):
            if "set_max_transition" not in line:
                continue
            match = LIMIT_LINE.match(line)
            if not match:
                raise common.CannotRun("cannot read %s line %d: %s" % (os.path.relpath(path, common.ROOT), number, line))
            options = match.group("options").split()
            command = match.group("command")
            names = (match.group("names") or "").strip("{}").split()
            value = float(match.group("value"))
            where = "%s:%d" % (os.path.basename(path), number)
            if command in ("get_pins", "get_ports") or (options and "-clock_path" not in options and "-data_path" in options):
                print("  %s limits data pins only, not clock paths" % where)
                continue
            if command == "get_clocks" and not names:
                raise common.CannotRun("cannot read the clocks of %s line %d" % (os.path.relpath(path, common.ROOT), number))
            for clock in names if command == "get_clocks" else ["*"]:
                found[clock] = min(value, found.get(clock, value))
                print("  %s sets %.1f ps on the clock paths of %s" % (where, value, "every clock" if clock == "*" else clock))
    return found


def measure(level, corner, mode, odb, parasitics_lines, sdc_files, folder):
    lines = ["set ::clock_tree_built 1", "set ::SIGNOFF_MODE %s" % mode]
    libraries = common.liberty(corner, macros=(level == "quena_pfe"))
    if level == "quena_pfe":
        libraries.append(common.require(os.path.join(common.results("pfe_tile"), "pfe_tile_%s.lib" % corner), "tile Liberty"))
    lines += ["read_liberty %s" % path for path in libraries]
    lines += ["read_db %s" % odb] + parasitics_lines + ["read_sdc %s" % path for path in sdc_files] + [
        "set_propagated_clock [all_clocks]",
        "puts \"progress: read design and constraints\"",
        "set pins [get_pins -hierarchical *]",
        "foreach port [get_ports] { lappend pins [sta::get_port_pin $port] }",
        "foreach pin $pins {",
        "  if {![sta::is_clock $pin]} continue",
        "  set clocks {}",
        "  foreach clock [get_property $pin clocks] { lappend clocks [get_name $clock] }",
        "  puts \"SLEW [get_full_name $pin] [get_property $pin slew_max] [join [lsort -unique $clocks] ,]\"",
        "}",
        "puts \"progress: done\"", ""]
    output = common.openroad("\n".join(lines), os.path.join(folder, "%s_%s.log" % (mode, corner)), "%s %s" % (mode, corner))
    slews = []
    for fields in common.records(output, "SLEW"):
        if len(fields) != 3:
            raise common.CannotRun("unreadable slew line %s" % fields)
        slews.append((common.number(fields[1], "slew"), fields[0], fields[2].split(",")))
    if not slews:
        raise common.CannotRun("no clock pins in %s %s" % (mode, corner))
    return slews


def body():
    level = arguments.level
    folder = common.work("clock_slew", level)
    sdc_files = arguments.sdc or [os.path.join(common.ROOT, "constraints", level + ".sdc"),
                                  os.path.join(common.ROOT, "constraints", level + "_scan.sdc")]
    print("clock_slew: %s against %s" % (level, ", ".join(os.path.relpath(path, common.ROOT) for path in sdc_files)), flush=True)

    # Doctor a copy of the constraints for the self-test
    if arguments.self_test:
        doctored = os.path.join(folder, "self_test.sdc")
        with open(sdc_files[0]) as source, open(doctored, "w") as handle:
            handle.write(source.read())
            handle.write("\nset_max_transition $clock_slew -clock_path [get_clocks core_clk]\n" if arguments.self_test == "parse"
                         else "\nset_max_transition 5 -clock_path [get_clocks core_clk]\n")
        sdc_files = [doctored] + sdc_files[1:]
        print("  self-test: %s" % doctored, flush=True)

    found = limits(sdc_files)
    if not found:
        print("  the SDC sets no clock-path slew limit")
        return common.summary("clock_slew", level, True, "N/A (the SDC sets no clock-path slew limit)")

    # Measure every clock pin in each corner and mode
    odb = arguments.odb or os.path.join(common.results(level), "3_place.odb" if arguments.placement else "6_final.odb")
    common.require(odb, "database")
    if arguments.placement:
        parasitics_lines = ["source %s" % os.path.join(common.PLATFORM, "setRC.tcl"), "estimate_parasitics -placement"]
        source = "placement estimate"
    else:
        _, spef, source = common.parasitics(level, odb, arguments.spef, False, folder)
        parasitics_lines = ["read_spef %s" % spef]
    print("  %s, parasitics %s" % (os.path.relpath(odb, common.ROOT), source), flush=True)
    corners = arguments.corners.split(",")
    modes = arguments.modes.split(",")
    if arguments.self_test:
        corners, modes = ["slow"], ["func"]
    over = []
    worst = None
    for mode in modes:
        for corner in corners:
            slews = measure(level, corner, mode, odb, parasitics_lines, sdc_files, folder)
            judged = 0
            for slew, pin, clocks in slews:
                limit = min([found[clock] for clock in clocks if clock in found] + ([found["*"]] if "*" in found else []),
                            default=None)
                if limit is None:
                    continue
                judged += 1
                margin = limit - slew
                if worst is None or margin < worst[0]:
                    worst = (margin, slew, limit, pin, mode, corner)
                if slew > limit:
                    over.append((slew, limit, pin, mode, corner))
            highest = max(slews)
            print("  %s %s: %d clock pins, %d under a limit, highest slew %.1f ps at %s"
                  % (mode, corner, len(slews), judged, highest[0], highest[1]), flush=True)
    for slew, limit, pin, mode, corner in sorted(over, reverse=True)[:10]:
        print("  over: %s %.1f ps against %.1f ps (%s %s)" % (pin, slew, limit, mode, corner))
    if worst is None:
        raise common.CannotRun("no clock pin falls under the limits")
    return common.summary("clock_slew", level, not over, "%d pins over, worst %.1f ps against %.1f ps at %s (%s %s)"
                          % ((len(over),) + worst[1:]))


common.main("clock_slew", lambda: arguments.level, body)
