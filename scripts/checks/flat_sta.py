#!/usr/bin/env python3
# Flat timing across the hierarchy

import argparse
import concurrent.futures
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common

TILES = ["u_tile%d" % index for index in range(8)]

parser = argparse.ArgumentParser(
    usage="flat_sta.py [quena_pfe] [--placement] [--tile-odb F] [--top-odb F] [--tile-netlist F] [--top-netlist F]\n"
          "       [--tile-spef F] [--top-spef F] [--modes func,shift] [--corners slow,fast] [--jobs N] [--ideal-clocks]\n"
          "       [--self-test]",
    description="Time the top with every tile flat in OpenSTA, in each mode and corner, and fail on negative slack.")
parser.add_argument("level", nargs="?", default="quena_pfe", choices=["quena_pfe"])
parser.add_argument("--placement", action="store_true",
                    help="write netlists and estimated SPEF from the placed databases instead of the final views")
parser.add_argument("--tile-odb")
parser.add_argument("--top-odb")
parser.add_argument("--tile-netlist", default=common.final("pfe_tile", "v"))
parser.add_argument("--top-netlist", default=common.final("quena_pfe", "v"))
parser.add_argument("--tile-spef")
parser.add_argument("--top-spef")
parser.add_argument("--modes", default="func,shift")
parser.add_argument("--corners", default="slow,fast")
parser.add_argument("--jobs", type=int, default=2, help="sessions at once, at most %d" % common.THREADS_LIMIT)
parser.add_argument("--paths", type=int, default=5, help="worst paths printed per session")
parser.add_argument("--ideal-clocks", action="store_true",
                    help="keep the clocks ideal, for a database placed before its clock tree")
parser.add_argument("--self-test", action="store_true",
                    help="set core_clk's setup uncertainty to its whole period in the first mode and corner alone, "
                         "which must fail")
arguments = parser.parse_args()


def session(corner, mode, tile_netlist, top_netlist, tile_spef, top_spef, folder):
    """One sta session of one corner and mode; returns its figures."""
    lines = ["set ::clock_tree_built %d" % (not arguments.ideal_clocks), "set ::SIGNOFF_MODE %s" % mode, "set sta_report_default_digits 1"]
    lines += ["read_liberty %s" % path for path in common.liberty(corner)]
    lines += [
        "puts \"progress: read Liberty\"",
        "read_verilog %s" % tile_netlist,
        "read_verilog %s" % top_netlist,
        "link_design quena_pfe",
        "puts \"progress: linked [llength [get_cells -hierarchical *]] instances\"",
        "read_spef %s" % top_spef,
    ]
    lines += ["read_spef -path %s %s" % (tile, tile_spef) for tile in TILES]
    lines += [
        "puts \"progress: read parasitics\"",
        "read_sdc %s" % os.path.join(common.ROOT, "constraints", "quena_pfe.sdc"),
        "read_sdc %s" % os.path.join(common.ROOT, "constraints", "quena_pfe_scan.sdc"),
    ]
    if not arguments.ideal_clocks:
        lines.append("set_propagated_clock [all_clocks]")
    lines += ["report_parasitic_annotation"]
    if arguments.self_test:
        lines.append("set_clock_uncertainty -setup [get_property [get_clocks core_clk] period] [get_clocks core_clk]")
    lines += [
        "puts \"progress: read constraints, timing\"",
        "foreach side {max min} {",
        "  puts \"SLACK $side [worst_slack -$side] [total_negative_slack -$side] [sta::endpoint_violation_count $side]\"",
        "  foreach end [find_timing_paths -path_delay $side -group_path_count %d -endpoint_path_count 1 -sort_by_slack] {" % arguments.paths,
        "    puts \"PATH $side [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]\"",
        "  }",
        "}",
        "report_checks -path_delay max -group_path_count %d -format full_clock_expanded -fields {slew cap fanout} > %s/%s_%s_setup.rpt"
        % (arguments.paths, folder, mode, corner),
        "report_checks -path_delay min -group_path_count %d -format full_clock_expanded -fields {slew cap fanout} > %s/%s_%s_hold.rpt"
        % (arguments.paths, folder, mode, corner),
        "puts \"progress: done\"", ""]
    log = os.path.join(folder, "%s_%s.log" % (mode, corner))
    output = common.sta("\n".join(lines), log, "%s %s" % (mode, corner))
    figures = {}
    for side, worst, total, count in common.records(output, "SLACK"):
        figures[side] = (common.number(worst, "worst slack"), common.number(total, "total negative slack"), int(count))
    if set(figures) != {"max", "min"}:
        raise common.CannotRun("%s %s printed no slack" % (mode, corner))

    # Fail when the parasitics did not attach, as when a tile's net names do not resolve under its instance
    instances = [int(match.group(1)) for match in map(re.compile(r"progress: linked (\d+) instances").match, output) if match]
    unannotated = [int(match.group(1)) for match in map(re.compile(r"Found (\d+) unannotated drivers").match, output) if match]
    if len(instances) != 1 or len(unannotated) != 1:
        raise common.CannotRun("%s %s printed no instance or annotation count" % (mode, corner))
    print("  %s %s: %d drivers without parasitics among %d instances" % (mode, corner, unannotated[0], instances[0]), flush=True)
    if unannotated[0] > 0.05 * instances[0]:
        raise common.CannotRun("%s %s: %d drivers have no parasitics" % (mode, corner, unannotated[0]))
    paths = [(side, common.number(slack, "path slack"), start, end) for side, slack, start, end in common.records(output, "PATH")]
    return figures, paths


def body():
    folder = common.work("flat_sta", "quena_pfe_self_test" if arguments.self_test else "quena_pfe")
    stage = "3_place.odb" if arguments.placement else "6_final.odb"
    tile_odb = arguments.tile_odb or os.path.join(common.results("pfe_tile"), stage)
    top_odb = arguments.top_odb or os.path.join(common.results("quena_pfe"), stage)
    print("flat_sta: quena_pfe with eight pfe_tile copies, %s" % ("placement estimate" if arguments.placement else "final views"), flush=True)
    tile_netlist, tile_spef, tile_source = common.parasitics(
        "pfe_tile", tile_odb, arguments.tile_spef, arguments.placement, folder, arguments.tile_netlist)
    top_netlist, top_spef, top_source = common.parasitics(
        "quena_pfe", top_odb, arguments.top_spef, arguments.placement, folder, arguments.top_netlist)
    print("  tile: %s, parasitics %s" % (os.path.relpath(tile_netlist, common.ROOT), tile_source))
    print("  top: %s, parasitics %s" % (os.path.relpath(top_netlist, common.ROOT), top_source), flush=True)

    # Time each corner and mode in its own session
    corners = arguments.corners.split(",")
    modes = arguments.modes.split(",")
    if arguments.self_test:
        corners, modes = corners[:1], modes[:1]
    runs = [(corner, mode) for mode in modes for corner in corners]
    jobs = max(1, min(arguments.jobs, common.THREADS_LIMIT))
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(session, corner, mode, tile_netlist, top_netlist, tile_spef, top_spef, folder): (corner, mode)
                   for corner, mode in runs}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    # Report slack and the worst paths
    print("\n  mode   corner  setup WNS   setup TNS  fails   hold WNS    hold TNS  fails")
    worst = None
    for corner, mode in runs:
        figures, _ = results[(corner, mode)]
        setup, hold = figures["max"], figures["min"]
        print("  %-6s %-6s %9.1f ps %9.1f ps %6d %9.1f ps %9.1f ps %6d" % (mode, corner, setup[0], setup[1], setup[2], hold[0], hold[1], hold[2]))
        for side, figure in (("setup", setup[0]), ("hold", hold[0])):
            if worst is None or figure < worst[0]:
                worst = (figure, side, mode, corner)
    for corner, mode in runs:
        _, paths = results[(corner, mode)]
        print("\n  worst paths, %s %s" % (mode, corner))
        for side, slack, start, end in paths:
            print("    %-5s %9.1f ps  %s -> %s" % ("setup" if side == "max" else "hold", slack, start, end))
    print("  reports in %s" % os.path.relpath(folder, common.ROOT))
    return common.summary("flat_sta", "quena_pfe", worst[0] >= 0, "worst slack %.1f ps (%s, %s, %s)" % worst)


common.main("flat_sta", lambda: "quena_pfe", body)
