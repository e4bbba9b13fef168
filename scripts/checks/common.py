# Shared routines of the checks

import os
import re
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
LIBRARY = os.path.join(PLATFORM, "lib", "NLDM")
BUILD = os.path.join(ROOT, "build", "checks")
LEVELS = ("pfe_tile", "quena_pfe")
THREADS_LIMIT = 3

# Name the corners and the kit's libraries as the platform configuration lists them
CORNER_TAGS = {"slow": "SS", "fast": "FF"}
VT_TAGS = ("LVT", "RVT", "SLVT")
MACROS = ("fakeram7_256x34", "fakeregfile_128x64")


class CannotRun(Exception):
    pass


def results(level):
    return os.path.join(ROOT, "build", level, "results", "asap7", level, "base")


def final(level, suffix):
    return os.path.join(results(level), "6_final." + suffix)


def work(name, level):
    folder = os.path.join(BUILD, name, level)
    os.makedirs(folder, exist_ok=True)
    return folder


def liberty(corner, macros=True):
    """The slow or fast standard-cell Liberty of all three threshold flavours, then the macros'."""
    tag = CORNER_TAGS[corner]
    files = []
    for vt in VT_TAGS:
        for pattern in ("AO_%s_%s_nldm_211120.lib.gz", "INVBUF_%s_%s_nldm_220122.lib.gz",
                        "OA_%s_%s_nldm_211120.lib.gz", "SEQ_%s_%s_nldm_220123.lib",
                        "SIMPLE_%s_%s_nldm_211120.lib.gz"):
            files.append(os.path.join(LIBRARY, "asap7sc7p5t_" + pattern % (vt, tag)))
    if macros:
        files += [os.path.join(LIBRARY, name + ".lib") for name in MACROS]
    for path in files:
        require(path, "Liberty")
    return files


def require(path, what):
    if not path or not os.path.exists(path):
        raise CannotRun("missing %s %s" % (what, path))
    return path


def run_tool(command, script, log, label, suffix=".tcl", timeout=7200):
    """Run openroad or sta on a Tcl script, echo its progress lines and return its output.

    Lines that the script prints with the prefix 'progress:' are shown as they come, and the whole output goes to
    the log. A crash, a Tcl error or a time-out raises CannotRun.
    """
    os.makedirs(os.path.dirname(log), exist_ok=True)
    script_path = os.path.splitext(log)[0] + suffix
    with open(script_path, "w") as handle:
        handle.write(script)
    started = time.time()
    print("  %s: %s (log %s)" % (label, " ".join(command + [os.path.basename(script_path)]), os.path.relpath(log, ROOT)), flush=True)
    lines = []
    with open(log, "w") as output:
        process = subprocess.Popen(command + [script_path], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL, text=True, errors="replace")
        watchdog = threading.Timer(timeout, process.kill)
        watchdog.start()
        try:
            for line in process.stdout:
                output.write(line)
                lines.append(line.rstrip("\n"))
                if line.startswith("progress:"):
                    print("  %s: %s (%.0f s)" % (label, line[9:].strip(), time.time() - started), flush=True)
        finally:
            process.wait()
            watchdog.cancel()
    if time.time() - started >= timeout:
        raise CannotRun("%s timed out after %d s" % (label, timeout))
    errors = [line for line in lines if re.match(r"^(\[ERROR|Error|ERROR|Traceback)", line)]
    if process.returncode != 0 or errors or "progress: done" not in lines:
        detail = errors[0] if errors else (lines[-1] if lines else "no output")
        raise CannotRun("%s exited %d: %s" % (label, process.returncode, detail))
    print("  %s: finished in %.0f s" % (label, time.time() - started), flush=True)
    return lines


def openroad(script, log, label, threads=1):
    return run_tool(["openroad", "-no_splash", "-exit", "-threads", str(min(threads, THREADS_LIMIT))], script, log, label)


def sta(script, log, label):
    return run_tool(["sta", "-no_splash", "-exit", "-threads", "1"], script, log, label)


def records(lines, tag):
    """Fields of the lines that begin with the given tag."""
    return [line.split()[1:] for line in lines if line.startswith(tag + " ")]


def number(text, what):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise CannotRun("cannot read %s from '%s'" % (what, text))


def summary(name, level, passed, figure):
    print("CHECK %s %s: %s %s" % (name, level, "PASS" if passed else "FAIL", figure), flush=True)
    return 0 if passed else 1


def main(name, level_of, body):
    """Run a check body and turn every failure to run into a FAIL line with a non-zero status."""
    started = time.time()
    level = "-"
    try:
        level = level_of()
        status = body()
    except CannotRun as problem:
        print("  cannot run: %s" % problem, flush=True)
        status = summary(name, level, False, "cannot run")
    except KeyboardInterrupt:
        status = summary(name, level, False, "interrupted")
    except Exception as problem:
        print("  cannot run: %s: %s" % (type(problem).__name__, problem), flush=True)
        status = summary(name, level, False, "cannot run")
    print("  %s took %.0f s" % (name, time.time() - started), flush=True)
    sys.exit(status)


def parasitics(level, odb_path, spef_path, placement, folder, netlist_path=None):
    """The level's SPEF: the one given, a placement estimate, the flow's, or one extracted from the routed database.

    Returns (netlist, spef, source). With placement, the netlist is also written from the database.
    """
    if spef_path:
        return require(netlist_path, "netlist") if netlist_path else None, require(spef_path, "SPEF"), os.path.relpath(spef_path, ROOT)
    if placement:
        require(odb_path, "database")
        netlist = os.path.join(folder, level + "_placed.v")
        spef = os.path.join(folder, level + "_placed.spef")
        if not (os.path.exists(spef) and os.path.getmtime(spef) > os.path.getmtime(odb_path)
                and os.path.exists(netlist) and os.path.getmtime(netlist) > os.path.getmtime(odb_path)):
            script = "\n".join(["read_liberty %s" % path for path in liberty("slow")] + [
                "read_db %s" % odb_path,
                "source %s" % os.path.join(PLATFORM, "setRC.tcl"),
                "puts \"progress: writing the netlist\"",
                "set physical {}",
                "foreach library [[ord::get_db] getLibs] { foreach master [$library getMasters] {",
                "  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical [$master getName] } } }",
                "write_verilog -remove_cells $physical %s" % netlist,
                "puts \"progress: estimating parasitics from placement\"",
                "estimate_parasitics -placement -spef_file %s" % spef,
                "puts \"progress: done\"", ""])
            openroad(script, os.path.join(folder, level + "_estimate.log"), level + " estimate")
        return netlist, spef, "placement estimate from %s" % os.path.relpath(odb_path, ROOT)
    netlist = require(netlist_path, "netlist") if netlist_path else None
    flow_spef = final(level, "spef")
    if os.path.exists(flow_spef):
        return netlist, flow_spef, os.path.relpath(flow_spef, ROOT)
    require(odb_path, "database")
    spef = os.path.join(folder, level + "_extracted.spef")
    if os.path.exists(spef) and os.path.getmtime(spef) > os.path.getmtime(odb_path):
        return netlist, spef, "extracted earlier from %s" % os.path.relpath(odb_path, ROOT)
    rules = require(os.path.join(PLATFORM, "rcx_patterns.rules"), "extraction rules")
    script = "\n".join([
        "read_db %s" % odb_path,
        "set wires 0",
        "foreach net [[ord::get_db_block] getNets] { if {[$net getWire] ne \"NULL\"} { incr wires } }",
        "if {$wires == 0} { puts \"Error: %s has no routed wires to extract\"; exit 1 }" % odb_path,
        "puts \"progress: extracting $wires routed nets\"",
        "define_process_corner -ext_model_index 0 X",
        "extract_parasitics -ext_model_file %s" % rules,
        "write_spef %s.part" % spef,
        "file rename -force %s.part %s" % (spef, spef),
        "puts \"progress: done\"", ""])
    openroad(script, os.path.join(folder, level + "_extract.log"), level + " extraction")
    return netlist, spef, "extracted from %s" % os.path.relpath(odb_path, ROOT)



def openroad_python(code, log, label):
    return run_tool(["openroad", "-python", "-no_splash", "-exit", "-threads", "1"], code, log, label, suffix=".py")
