#!/usr/bin/env python3
# Tile register fanout

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common

LIMIT = 64

# Hold these registers to the limit
GROUPS = {
    "enable": r"^u_control/.*(in_ready|stage_enable|input_enable|slot_enable)",
    "interpolation": r"^(u_interp/|u_table/|u_slots/.*select)",
}

parser = argparse.ArgumentParser(
    usage="fanout.py [pfe_tile] [--odb F] [--limit N] [--self-test]",
    description="Count the loads of the tile's pipeline-enable and interpolation registers, directly and through "
                "buffers, and fail when a register drives more than the limit through its buffers, since a buffer "
                "tree does not take the place of a cloned register.")
parser.add_argument("level", nargs="?", default="pfe_tile", choices=["pfe_tile"])
parser.add_argument("--odb", help="default 6_final.odb")
parser.add_argument("--limit", type=int, default=LIMIT, help="most loads of a register through buffers (%d)" % LIMIT)
parser.add_argument("--self-test", action="store_true", help="judge against a limit of 2 loads, which must fail")
arguments = parser.parse_args()

INNER = r"""
import re
import odb
database = odb.dbDatabase.create()
odb.read_db(database, %(odb)r)
block = database.getChip().getBlock()
groups = %(groups)r
repeater = re.compile(r"^(BUF|INV|HB\d|CKINV)")
register = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")

def sinks(net):
    direct = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    return direct, len(net.getBTerms())

def through(net, seen):
    direct, ports = sinks(net)
    total = ports
    for iterm in direct:
        inst = iterm.getInst()
        if repeater.match(inst.getMaster().getName()) and inst.getName() not in seen:
            seen.add(inst.getName())
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    total += through(output.getNet(), seen)
        else:
            total += 1
    return total

registers = 0
for inst in block.getInsts():
    if not register.match(inst.getMaster().getName()):
        continue
    registers += 1
    name = inst.getName().replace("\\", "")
    group = next((key for key, pattern in groups.items() if re.search(pattern, name)), "other")
    for iterm in inst.getITerms():
        if not iterm.isOutputSignal() or iterm.getNet() is None:
            continue
        direct, ports = sinks(iterm.getNet())
        print("LOADS %%s %%s/%%s %%d %%d" %% (group, name, iterm.getMTerm().getName(), len(direct) + ports, through(iterm.getNet(), set())))
print("progress: counted the loads of %%d registers" %% registers, flush=True)
print("progress: done", flush=True)
"""


def body():
    odb = common.require(arguments.odb or common.final("pfe_tile", "odb"), "database")
    print("fanout: pfe_tile from %s" % os.path.relpath(odb, common.ROOT), flush=True)
    output = common.openroad_python(INNER % {"odb": odb, "groups": GROUPS},
                                    os.path.join(common.work("fanout", "pfe_tile"), "loads.log"), "pfe_tile loads")
    loads = {}
    for fields in common.records(output, "LOADS"):
        if len(fields) != 4:
            raise common.CannotRun("unreadable load line %s" % fields)
        group, pin, direct, buffered = fields[0], fields[1], int(fields[2]), int(fields[3])
        loads.setdefault(group, []).append((direct, buffered, pin))
    for group in GROUPS:
        if not loads.get(group):
            raise common.CannotRun("no %s registers found" % group)

    limit = 2 if arguments.self_test else arguments.limit
    over = []
    for group in list(GROUPS) + ["other"]:
        entries = loads.get(group, [])
        if not entries:
            continue
        direct = max(entries)
        buffered = max(entries, key=lambda entry: entry[1])
        failing = [entry for entry in entries if entry[1] > limit]
        if group in GROUPS:
            over += [(group,) + entry for entry in failing]
        print("  %s: %d registers, most direct loads %d (%s), most through buffers %d (%s), %s"
              % (group, len(entries), direct[0], direct[2], buffered[1], buffered[2],
                 "%d over %d" % (len(failing), limit) if group in GROUPS else "not judged"))
    for group, direct, buffered, pin in sorted(over, key=lambda entry: -entry[1])[:10]:
        print("  over the limit: %s %s drives %d loads (%d through buffers)" % (group, pin, direct, buffered))
    judged = [entry for group in GROUPS for entry in loads[group]]
    worst = max(judged, key=lambda entry: entry[1])
    return common.summary("fanout", "pfe_tile", not over,
                          "worst %d loads through buffers on %s (%d direct), limit %d, %d registers over"
                          % (worst[1], worst[2], worst[0], limit, len(over)))


common.main("fanout", lambda: "pfe_tile", body)
