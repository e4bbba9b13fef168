#!/usr/bin/env python3
# Clock latency and skew by group of sinks

import argparse
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "checks"))
import common

parser = argparse.ArgumentParser(
    usage="clock_groups.py [--odb F] [--tile-views DIR] [--parasitics placement|global_route|SPEF] [--mode M] [--corners C,...]",
    description="Report the clock arrival of the top's sinks after the tree, by group: each interface's port "
                "registers, gated and ungated flops, tiles and SRAMs. It judges nothing.")
parser.add_argument("--odb", help="default the top's 4_cts.odb")
parser.add_argument("--tile-views", help="folder with pfe_tile_CORNER.lib, default the tile's results")
parser.add_argument("--parasitics", default="placement", help="placement, global_route or a SPEF file")
parser.add_argument("--clock-layer", help="estimate clock wires on this layer's resistance, as the flow's tree stage does")
parser.add_argument("--sdc", nargs="+", help="default constraints/quena_pfe.sdc and constraints/quena_pfe_scan.sdc")
parser.add_argument("--mode", default="func")
parser.add_argument("--corners", default="slow,typical,fast")
parser.add_argument("--window", type=float, default=0.05, help="share of the period that a port register may lie from the mean")
parser.add_argument("--slew", type=float, default=60.0, help="clock-pin slew in ps that is counted at the typical corner")
arguments = parser.parse_args()

TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def liberty(corner, tile_views):
    tag = TAGS[corner]
    files = []
    for vt in common.VT_TAGS:
        for pattern in ("AO_%s_%s_nldm_211120.lib.gz", "INVBUF_%s_%s_nldm_220122.lib.gz", "OA_%s_%s_nldm_211120.lib.gz",
                        "SEQ_%s_%s_nldm_220123.lib", "SIMPLE_%s_%s_nldm_211120.lib.gz"):
            files.append(os.path.join(common.LIBRARY, "asap7sc7p5t_" + pattern % (vt, tag)))
    files += [os.path.join(common.LIBRARY, name + ".lib") for name in common.MACROS]
    files.append(os.path.join(tile_views, "pfe_tile_%s.lib" % corner))
    return [common.require(path, "Liberty") for path in files]


def tile_latency(path):
    """The tile's own clock latency, the rising max_clock_tree_path of its view, in ps."""
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\(\"([0-9.]+)\"\)", text)
    if not found:
        raise common.CannotRun("no max_clock_tree_path in %s" % path)
    return float(found.group(1))


# Walk each register's clock up to its gate or port, and list each port's registers
TCL = r"""
proc clock_source { pin } {
  set net [$pin getNet]
  for { set depth 0 } { $depth < 60 } { incr depth } {
    if { $net == "NULL" } { return "none" }
    if { [llength [$net getBTerms]] } { return "port" }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } { return "none" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } { return "gate [$inst getName]" }
    if { ![regexp {^(BUF|INV|HB|CKINV)} $master] } { return "cell $master" }
    set net "NULL"
    foreach term [$inst getITerms] {
      if { [$term isInputSignal] } { set net [$term getNet] }
    }
  }
  return "deep"
}

proc interface { port } {
  if { [regexp {^lane_data\[(\d+)\]} $port -> bit] } { return "lane[expr { $bit / 128 }]" }
  if { [regexp {^lane_(valid|credit)\[(\d+)\]} $port -> kind lane] } { return "lane$lane" }
  if { [regexp {^(export|ring|scan_in|scan_out)} $port -> kind] } { return [string map {scan_in scan scan_out scan} $kind] }
  return $port
}

puts "progress: timing"
sta::worst_slack_cmd max
set block [ord::get_db_block]

# Register clock pins
foreach pin [sta::all_registers -clock_pins] {
  set inst [$pin instance]
  set master [get_name [$inst cell]]
  set dbinst [sta::sta_to_db_inst $inst]
  if { [[$dbinst getMaster] isBlock] } { continue }
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
  set rise_max [get_property $pin arrival_max_rise]
  set rise_min [get_property $pin arrival_min_rise]
  set slew [get_property $pin slew_max]
  set source [clock_source [$dbinst findITerm [get_name [$pin port]]]]
  puts "SINK [get_full_name $pin] [join $clocks ,] $rise_min $rise_max $slew [string map {{ } :} $source]"
}

# Macro clock pins
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } { continue }
  foreach term [$inst getITerms] {
    if { ![string match *clk [[$term getMTerm] getName]] } { continue }
    set pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/[[$term getMTerm] getName]"]
    if { [llength $pin] == 0 || [$term getNet] == "NULL" } { continue }
    puts "MACRO [get_full_name $pin] [$master getName] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_property $pin slew_max]"
  }
}

# Port registers, by interface
puts "progress: port registers"
set outputs [dict create]
foreach port [get_ports] {
  set name [get_full_name $port]
  set pin [sta::get_port_pin $port]
  if { $name eq "scan_en" || [sta::is_clock_src $pin] } { continue }
  set direction [get_property $port direction]
  if { $direction eq "output" } {
    dict lappend outputs [interface $name] $pin
    continue
  }
  if { $direction ne "input" } { continue }
  foreach end [get_fanout -from $pin -endpoints_only -flat] {
    set inst [$end instance]
    if { [[[sta::sta_to_db_inst $inst] getMaster] isBlock] } { continue }
    set clock [get_pins -quiet "[get_full_name $inst]/CLK"]
    if { [llength $clock] } { puts "PORT [interface $name] $name [get_full_name $clock] [get_name [$end port]]" }
  }
}
dict for {group pins} $outputs {
  foreach start [get_fanin -to $pins -startpoints_only -flat] {
    if { [get_name [$start port]] eq "CLK" } { puts "PORT $group output [get_full_name $start] Q" }
  }
}
puts "progress: done"
"""


def session(corner, odb, tile_views, sdc_files, folder):
    lines = ["set ::clock_tree_built 1", "set ::SIGNOFF_MODE %s" % arguments.mode]
    lines += ["read_liberty %s" % path for path in liberty(corner, tile_views)]
    lines += ["read_db %s" % odb, "source %s" % os.path.join(common.PLATFORM, "setRC.tcl")]
    if arguments.clock_layer:
        lines.append("set_wire_rc -clock -layer %s" % arguments.clock_layer)
    if arguments.parasitics == "placement":
        lines.append("estimate_parasitics -placement")
    elif arguments.parasitics == "global_route":
        lines += ["read_guides %s" % common.require(os.path.join(os.path.dirname(odb), "route.guide"), "route guides"),
                  "estimate_parasitics -global_routing"]
    else:
        lines.append("read_spef %s" % common.require(arguments.parasitics, "SPEF"))
    lines += ["read_sdc %s" % path for path in sdc_files]
    lines += ["set_propagated_clock [all_clocks]", "puts \"progress: read the design at %s\"" % corner, TCL]
    return common.openroad("\n".join(lines), os.path.join(folder, "%s_%s.log" % (arguments.mode, corner)), corner)


def row(name, values, mean, bar, slews=None):
    if not values:
        return
    off = [abs(value - mean) for value in values]
    text = "  %-28s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %6d" % (
        name, len(values), min(values), statistics.mean(values), max(values), max(values) - min(values), max(off),
        sum(one > bar for one in off))
    if slews is not None:
        text += " %8.1f %6d" % (max(slews), sum(one > arguments.slew for one in slews))
    print(text, flush=True)


def body():
    odb = arguments.odb or os.path.join(common.results("quena_pfe"), "4_cts.odb")
    common.require(odb, "database")
    tile_views = arguments.tile_views or common.results("pfe_tile")
    sdc_files = arguments.sdc or [os.path.join(common.ROOT, "constraints", "quena_pfe.sdc"),
                                  os.path.join(common.ROOT, "constraints", "quena_pfe_scan.sdc")]
    folder = common.work("clock_groups", "quena_pfe")
    print("clock_groups: %s, %s parasitics, mode %s" % (odb, arguments.parasitics, arguments.mode), flush=True)
    period = {"func": 937.5}.get(arguments.mode, 10000.0)
    bar = max(arguments.window * period, 30.0)

    for corner in arguments.corners.split(","):
        output = session(corner, odb, tile_views, sdc_files, folder)
        sinks = {}
        for fields in common.records(output, "SINK"):
            pin, clocks, rise_min, rise_max, slew, source = fields
            latency = (common.number(rise_min, "arrival") + common.number(rise_max, "arrival")) / 2
            sinks[pin] = (clocks, latency, common.number(slew, "slew"), source.replace(":", " "))
        if not sinks:
            raise common.CannotRun("no register clock pin at %s" % corner)
        ports = {}
        for interface, port, pin, data_pin in common.records(output, "PORT"):
            if pin in sinks:
                ports.setdefault(interface, set()).add(pin)

        print("\n%s corner, %s mode: latency in ps, off = largest distance from the clock's mean, over = beyond %.1f ps"
              % (corner, arguments.mode, bar))
        print("  %-28s %6s %8s %8s %8s %8s %8s %6s %8s %6s" % ("group", "sinks", "min", "mean", "max", "spread", "off", "over",
                                                              "slew", ">%.0f" % arguments.slew))
        for clock in sorted({one[0] for one in sinks.values()}):
            mine = {pin: value for pin, value in sinks.items() if value[0] == clock}
            mean = statistics.mean(value[1] for value in mine.values())
            print("  %s: mean of %d registers %.1f ps" % (clock, len(mine), mean))
            gated = [value for value in mine.values() if value[3].startswith("gate")]
            free = [value for value in mine.values() if not value[3].startswith("gate")]
            row("all registers", [value[1] for value in mine.values()], mean, bar, [value[2] for value in mine.values()])
            row("ungated flops", [value[1] for value in free], mean, bar, [value[2] for value in free])
            row("gated flops", [value[1] for value in gated], mean, bar, [value[2] for value in gated])
            at_ports = set()
            for interface in sorted(ports):
                pins = [pin for pin in ports[interface] if pin in mine]
                at_ports.update(pins)
                row("ports " + interface, [mine[pin][1] for pin in pins], mean, bar, [mine[pin][2] for pin in pins])
            row("ports, all", [mine[pin][1] for pin in at_ports], mean, bar)
            by_gate = {}
            for value in gated:
                by_gate.setdefault(value[3].split()[1].split("/")[0], []).append(value)
            for unit in sorted(by_gate):
                row("gated in " + unit, [value[1] for value in by_gate[unit]], mean, bar, [value[2] for value in by_gate[unit]])

            # Report the macros, adding the tiles' own latency
            macros = [fields for fields in common.records(output, "MACRO")]
            latency = tile_latency(os.path.join(tile_views, "pfe_tile_%s.lib" % corner))
            for master in sorted({fields[1] for fields in macros}):
                pins = [fields for fields in macros if fields[1] == master]
                arrivals = [(common.number(fields[2], "arrival") + common.number(fields[3], "arrival")) / 2 for fields in pins]
                slews = [common.number(fields[4], "slew") for fields in pins]
                if master == "pfe_tile":
                    row("tile clock pins", arrivals, mean, 1e9, slews)
                    row("tile registers (+%.0f ps)" % latency, [one + latency for one in arrivals], mean, bar)
                else:
                    row(master + " pins", arrivals, mean, bar, slews)
            worst = sorted(((abs(mine[pin][1] - mean), pin) for pin in at_ports), reverse=True)[:5]
            for off, pin in worst:
                print("    port register %s at %.1f ps (%+.1f)" % (pin, mine[pin][1], mine[pin][1] - mean))
            worst = sorted(((abs(value[1] - mean), pin) for pin, value in mine.items()), reverse=True)[:3]
            for off, pin in worst:
                print("    register %s at %.1f ps (%+.1f, %s)" % (pin, mine[pin][1], mine[pin][1] - mean, mine[pin][3]))
            worst = sorted(((value[2], pin) for pin, value in mine.items()), reverse=True)[:3]
            for slew, pin in worst:
                print("    slew %.1f ps at %s (%s)" % (slew, pin, mine[pin][3]))
    print("clock_groups: done")
    return 0


common.main("clock_groups", lambda: "quena_pfe", body)
