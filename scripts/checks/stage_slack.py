#!/usr/bin/env python3
# Tile stage slack table

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common

STAGES = 18
LIMIT_PS = 150.0

parser = argparse.ArgumentParser(
    usage="stage_slack.py [pfe_tile] [--odb F] [--spef F] [--placement] [--ideal-clocks] [--limit PS] [--self-test]",
    description="Tabulate the tile's worst setup slack per register stage (slow, func) and fail when the internal "
                "stages T2..T18 spread by more than the limit.")
parser.add_argument("level", nargs="?", default="pfe_tile", choices=["pfe_tile"])
parser.add_argument("--odb", help="default 6_final.odb, or 3_place.odb with --placement")
parser.add_argument("--spef", help="default 6_final.spef, else extracted from the database")
parser.add_argument("--placement", action="store_true", help="estimate parasitics from placement instead of a SPEF")
parser.add_argument("--ideal-clocks", action="store_true", help="keep the clock ideal, for a database without its tree")
parser.add_argument("--limit", type=float, default=LIMIT_PS, help="largest spread in ps (%.0f)" % LIMIT_PS)
parser.add_argument("--self-test", action="store_true", help="judge against a 1 ps spread, which must fail")
parser.add_argument("--table", help="also write the per-stage table as reStructuredText to this file")
parser.add_argument("--run", help="run name for the table's caption, required with --table")
arguments = parser.parse_args()

# Trace every register's clock source through the buffers and inverters of the tree
SOURCE_TCL = r"""
set sources [dict create]
proc clock_source {net} {
  global sources
  if {[dict exists $sources $net]} { return [dict get $sources $net] }
  set found none
  if {[llength [$net getBTerms]] > 0} {
    set found "port:[[lindex [$net getBTerms] 0] getName]"
  } else {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver ne ""} {
      set inst [$driver getInst]
      set inputs {}
      foreach iterm [$inst getITerms] { if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm } }
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set found "gate:[$inst getName]"
      } elseif {[llength $inputs] == 1} {
        set found [clock_source [[lindex $inputs 0] getNet]]
      } else {
        set found "cell:[$inst getName]"
      }
    }
  }
  dict set sources $net $found
  return $found
}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { puts "REG [get_full_name $cell] none"; continue }
  puts "REG [get_full_name $cell] [clock_source [$clock getNet]]"
}
puts "progress: traced [llength [all_registers -cells]] register clocks"

# Worst path into every endpoint, from registers and from input ports
foreach {kind from} [list register [all_registers -clock_pins] port [all_inputs -no_clocks]] {
  foreach end [find_timing_paths -from $from -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    puts "END $kind [get_property $end slack] [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]"
  }
  puts "progress: timed paths from $kind"
}
"""


def stage_of(name, source):
    """Stage number, or a group name, of a register from its clock gate or its name."""
    gate = re.search(r"g_gate\\?\[(\d+)\\?\]", source)
    if gate:
        return int(gate.group(1))
    leaf = name.split("/")[-1]
    if re.match(r"(t(\d+)_)", leaf):
        return int(re.match(r"t(\d+)_", leaf).group(1))
    valid = re.match(r"stage_valid\[(\d+)\]", leaf)
    if valid:
        return int(valid.group(1))
    # The slots are read, summed and written back at T17 on the free clock
    if name.startswith("u_slots/") and re.match(r"slot_(force|count)", leaf):
        return 17
    if name.startswith("u_control/") and re.match(r"(out|skid)_", leaf):
        return STAGES
    if name.startswith("u_control/") and re.match(r"(in_ready|stage_enable|input_enable|slot_enable)", leaf):
        return "enable"
    if name.startswith("u_input/") and re.match(r"(head|tail)", leaf):
        return "queue"
    if name.startswith("u_geometry/") and leaf.startswith("box"):
        return "box"
    return "unmapped"


def write_table(path, odb, source, table, counts, output_ports, limit):
    """Write the per-stage worst setup slack as a list-table for the documents."""
    if not arguments.run:
        raise common.CannotRun("--table needs --run")
    rows = []
    inputs = [entry["port"][0] for entry in table.values() if "port" in entry]
    if inputs:
        rows.append(("Input ports", "-", "%.1f" % min(inputs)))
    for stage in range(1, STAGES + 1):
        register = table.get(stage, {}).get("register")
        rows.append(("T%d" % stage, str(counts.get(stage, 0)), "%.1f" % register[0] if register else "-"))
    if output_ports:
        rows.append(("Output ports", "-", "%.1f" % output_ports[0]))
    lines = [
        ".. Generated by scripts/checks/stage_slack.py --table from %s; do not edit." % os.path.basename(odb),
        "",
        ".. list-table:: Worst setup slack per tile stage, %s, slow corner, func mode (%s); internal stages within %.0f ps"
        % (arguments.run, "SPEF" if source.endswith(".spef") else source, limit),
        "   :header-rows: 1",
        "   :widths: 30 30 40",
        "",
        "   * - Stage",
        "     - Registers",
        "     - Worst setup slack (ps)"]
    for label, registers, slack in rows:
        lines += ["   * - %s" % label, "     - %s" % registers, "     - %s" % slack]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("  table written to %s" % path, flush=True)


def body():
    folder = common.work("stage_slack", "pfe_tile")
    odb = arguments.odb or os.path.join(common.results("pfe_tile"), "3_place.odb" if arguments.placement else "6_final.odb")
    common.require(odb, "database")
    print("stage_slack: pfe_tile from %s, slow corner, func mode" % os.path.basename(odb), flush=True)
    lines = ["set ::clock_tree_built %d" % (not arguments.ideal_clocks), "set ::SIGNOFF_MODE func"]
    lines += ["read_liberty %s" % path for path in common.liberty("slow", macros=False)]
    lines += ["read_db %s" % odb, "puts \"progress: read the database\""]
    if arguments.placement:
        lines += ["source %s" % os.path.join(common.PLATFORM, "setRC.tcl"), "estimate_parasitics -placement"]
        parasitics = "placement estimate"
    else:
        _, spef, parasitics = common.parasitics("pfe_tile", odb, arguments.spef, False, folder)
        lines += ["read_spef %s" % spef]
    print("  parasitics: %s" % parasitics, flush=True)
    lines += [
        "read_sdc %s" % os.path.join(common.ROOT, "constraints", "pfe_tile.sdc"),
        "read_sdc %s" % os.path.join(common.ROOT, "constraints", "pfe_tile_scan.sdc"),
        "" if arguments.ideal_clocks else "set_propagated_clock [all_clocks]",
        "puts \"progress: read constraints\"",
        SOURCE_TCL,
        "report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > %s" % os.path.join(folder, "worst_paths.rpt"),
        "puts \"progress: done\"", ""]
    output = common.openroad("\n".join(lines), os.path.join(folder, "stage_slack.log"), "pfe_tile timing")

    # Map registers to stages
    stages = {}
    sources = {}
    for fields in common.records(output, "REG"):
        if len(fields) != 2:
            raise common.CannotRun("unreadable register line %s" % fields)
        name, source = fields
        stages[name] = stage_of(name, source)
        sources[name] = source
    if not stages:
        raise common.CannotRun("no registers found")
    unmapped = sorted(name for name, stage in stages.items() if stage == "unmapped")
    disagree = [name for name, stage in stages.items()
                if re.match(r"t(\d+)_", name.split("/")[-1]) and int(re.match(r"t(\d+)_", name.split("/")[-1]).group(1)) != stage]
    print("  %d registers: %d mapped by clock gate, %d by name, %d unmapped; %d named for another stage than their gate's"
          % (len(stages), sum("gate:" in source for source in sources.values()),
             len(stages) - sum("gate:" in source for source in sources.values()) - len(unmapped), len(unmapped), len(disagree)))
    for name in disagree[:5]:
        print("    %s is clocked by %s" % (name, sources[name]))

    # Find the worst slack per stage and start kind
    table = {}
    output_ports = None
    for fields in common.records(output, "END"):
        if len(fields) != 4:
            raise common.CannotRun("unreadable endpoint line %s" % fields)
        kind, slack, endpoint, startpoint = fields
        slack = common.number(slack, "slack")
        if "/" not in endpoint:
            if output_ports is None or slack < output_ports[0]:
                output_ports = (slack, startpoint, endpoint)
            continue
        instance, pin = endpoint.rsplit("/", 1)
        stage = stages.get(instance, "gate" if "g_gate" in instance else "unmapped")
        # Keep scan inputs and enables apart from the stages
        if pin in ("SI", "SE"):
            stage = "scan"
        entry = table.setdefault(stage, {})
        if kind not in entry or slack < entry[kind][0]:
            entry[kind] = (slack, startpoint, endpoint)
    if not table:
        raise common.CannotRun("no timed endpoints")

    counts = {}
    for stage in stages.values():
        counts[stage] = counts.get(stage, 0) + 1
    print("\n  stage  registers  reg-to-reg slack  from ports      worst reg-to-reg path")
    order = ["box", "queue"] + list(range(1, STAGES + 1)) + ["enable", "gate", "scan", "unmapped"]
    for stage in order:
        if stage not in table and stage not in counts:
            continue
        entry = table.get(stage, {})
        register = entry.get("register")
        port = entry.get("port")
        label = "T%d" % stage if isinstance(stage, int) else stage
        print("  %-8s %7d  %13s  %13s   %s" % (
            label, counts.get(stage, 0),
            "%.1f ps" % register[0] if register else "-",
            "%.1f ps" % port[0] if port else "-",
            "%s -> %s" % (register[1], register[2]) if register else ""))
    if output_ports:
        print("  %-8s %7s  %13s  %13s   %s -> %s" % ("out", "-", "%.1f ps" % output_ports[0], "-", output_ports[1], output_ports[2]))
    print("  worst paths in %s" % os.path.relpath(os.path.join(folder, "worst_paths.rpt"), common.ROOT))
    if unmapped:
        print("  %d registers map to no stage, first %s" % (len(unmapped), ", ".join(unmapped[:5])))

    # Judge the internal stages
    internal = {}
    for stage in range(2, STAGES + 1):
        register = table.get(stage, {}).get("register")
        if register is None:
            raise common.CannotRun("stage T%d has no register-to-register path" % stage)
        internal[stage] = register[0]
    missing = [stage for stage in range(1, STAGES + 1) if stage not in counts]
    if missing:
        raise common.CannotRun("no registers of stages %s" % ", ".join("T%d" % stage for stage in missing))
    limit = 1.0 if arguments.self_test else arguments.limit
    if arguments.table:
        write_table(arguments.table, odb, parasitics, table, counts, output_ports, limit)
    worst = min(internal, key=internal.get)
    best = max(internal, key=internal.get)
    spread = internal[best] - internal[worst]
    print("  internal stages: worst T%d %.1f ps, best T%d %.1f ps, spread %.1f ps against %.0f ps"
          % (worst, internal[worst], best, internal[best], spread, limit))
    return common.summary("stage_slack", "pfe_tile", spread <= limit and not unmapped,
                          "spread %.1f ps (T%d %.1f ps to T%d %.1f ps), %d unmapped registers"
                          % (spread, worst, internal[worst], best, internal[best], len(unmapped)))


common.main("stage_slack", lambda: "pfe_tile", body)
