#!/usr/bin/env python3
"""Usage: flat_timing.py run --timer COMMAND | timing | clocks

run    times svr_top flat, with the lanes' netlists and parasitics, in every mode at SS and FF
timing reports the boundary crossings of each lane, the worst paths and the drivers without parasitics
clocks reports insertion delay, skew and the port registers' clock arrival

The exit code is 0 only if the step ran and, for timing and clocks, every figure is within its limit.
"""

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import grades  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
GRADE = os.environ.get("GRADE", "")
BUILD = ROOT / os.environ.get("CHECKS_BUILD", f"build/{GRADE}/view" if GRADE else "build")
CHECKS = ROOT / os.environ.get("CHECKS", BUILD / "checks")
OUT = CHECKS / "flat"
PARASITICS = CHECKS / "parasitics"
FUNC_SDC = {level: grades.constraints(level, "func") for level in ("svr_lane", "svr_top")}
SESSION_SDC = {"func": grades.constraints("svr_top", "flat"), "shift": grades.constraints("svr_top", "shift")}
# a metal change's own constraints, read in func after the mode's (FLAT_EXTRA_SDC, relative to the root)
EXTRA_SDC = os.environ.get("FLAT_EXTRA_SDC", "")
LEVELS = ("svr_lane", "svr_top")
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
LANES = tuple(f"u_lane{lane}" for lane in range(4))
GROUPS = ("stokes", "coefficients", "fields", "reset_phase", "sums", "scan")
BUDGETED = GROUPS[:5]
SESSION_TIMEOUT = 1800

# drivers without parasitics, by the loads of their net
DRIVER_CLASSES = {
    "unused_input": "unused input port",
    "unloaded_output": "cell output without load",
    "constant": "constant net",
    "untimed": "loads without timing",
    "clock": "clock net",
    "timed": "net with timed loads",
}
FAILING_CLASSES = ("clock", "timed")
COVERAGES = ("none", "part")
NAMES_SHOWN = 8

# limits of the specification, in ps
SAMPLE_INSERTION = 600.0
DIVIDED_INSERTION = 700.0
SKEW = 100.0
PORT_REGISTER_SHARE = 0.05
SAMPLE_FAMILY = ("clk_sample", "clk_half", "clk_quarter") + tuple(f"clk_quarter_lane{lane}" for lane in range(4))
QUARTER_TREES = ("clk_quarter",) + tuple(f"clk_quarter_lane{lane}" for lane in range(4))


class CheckError(Exception):
    pass


class SourceError(CheckError):
    """A sign-off export that cannot be shown to belong to the layout under check."""


def relative(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_export(level):
    """The routed netlist and parasitics that the sign-off run of a level exported, or None where it exported none."""
    run = BUILD / "signoff" / level
    files = {"netlist": run / "layout" / "final.v"}
    files.update({corner: run / "parasitics" / f"{corner}.spef" for corner in CORNERS})
    present = [path for path in files.values() if path.exists()]
    if not present:
        return None
    missing = [relative(path) for path in files.values() if not path.exists()]
    if missing:
        raise SourceError(f"the sign-off export of {level} in {relative(run)} is incomplete: {', '.join(missing)} missing")
    return run, files


def signoff_report(run):
    """The report of a sign-off run, or an empty one where the run left none."""
    report = run / "report.json"
    if not report.exists():
        return {}
    try:
        return json.loads(report.read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"{relative(report)} cannot be read: {error}")


def layout_read(run, report):
    """The layout file that a sign-off run read, as its export script names it, with the name and the hash under
    which its report records that file, or None for each that the run does not say."""
    script = run / "layout" / "export.tcl"
    read = None
    if script.exists():
        for kind in ("def", "odb"):
            match = re.search(rf'^set ::so::{kind} "([^"]*)"$', script.read_text(), re.M)
            if match and match.group(1):
                read = match.group(1)
                break
    inputs = report.get("inputs")
    if read is None or not isinstance(inputs, dict):
        return read, None, None
    keys = [key for key in inputs if read == key or read.endswith("/" + key)]
    if not keys:
        return read, None, None
    key = max(keys, key=len)
    return read, key, inputs[key]


def export_belongs(level, run, routed):
    """Whether the sign-off run of a level read exactly the routed layout under check, and why."""
    report = signoff_report(run)
    if report.get("top", level) != level:
        return False, f"the run signed off {report['top']}, not {level}"
    read, key, recorded = layout_read(run, report)
    if recorded is not None:
        checked = routed.with_suffix(Path(key).suffix)
        if not checked.exists():
            return False, f"the run read {key}, and {relative(checked)} does not exist"
        digest = sha256(checked)
        if digest == recorded:
            return True, f"the run read {key}, sha256 {recorded[:16]}, the same as {relative(checked)}"
        return False, (f"the run read {key}, sha256 {recorded[:16]}, and {relative(checked)} has sha256 "
                       f"{digest[:16]}")
    exported = run / "layout" / "final.def"
    if exported.exists():
        if sha256(exported) == sha256(routed):
            return True, f"the run records no hash of {read or 'the layout it read'}, and its DEF equals {relative(routed)}"
        return False, (f"the run records no hash of {read or 'the layout it read'}, and its DEF differs from "
                       f"{relative(routed)}")
    return False, "the run records neither the layout it read nor a DEF of its own"


def extraction_current(level, source):
    """Whether the own parasitics of a level were extracted from exactly its present inputs."""
    spef = source["spef"]["SS"]
    stamp = spef.with_name(spef.name + ".inputs")
    return spef.exists() and stamp.exists() and stamp.read_text() == extraction_stamp(level, source)


def newer(path, than):
    """Whether the own parasitics at path are current for the layout than, judged by content as
    extraction_current does; the planted parasitics fault asks this before it damages the file."""
    for level in LEVELS:
        source = level_source(level)
        if source["stage"] != "signoff" and path in source["spef"].values() and than in (source["def"], source["netlist"]):
            return extraction_current(level, source)
    return False


def level_source(level):
    """The layout of a level that the sessions read, chosen by content: the sign-off export where it belongs to the
    routed layout, the routed layout with the check's own extraction where no export exists, and the placement
    before routing."""
    routed = BUILD / level / "final" / f"{level}.def"
    export = signoff_export(level)
    if export is not None:
        run, files = export
        if not routed.exists():
            raise SourceError(f"{level}: {relative(run)} holds a sign-off export, and the routed layout "
                              f"{relative(routed)} it would belong to does not exist")
        belongs, why = export_belongs(level, run, routed)
        if not belongs:
            raise SourceError(f"{level}: the sign-off export in {relative(run)} does not belong to {relative(routed)}: "
                              f"{why}")
        return {"stage": "signoff", "netlist": files["netlist"],
                "spef": {corner: files[corner] for corner in CORNERS},
                "text": f"{level} routed, sign-off netlist and extraction from {relative(run)}, since {why}"}
    if routed.exists():
        return {"stage": "final", "def": routed, "netlist": BUILD / level / "final" / f"{level}.v",
                "spef": {corner: PARASITICS / f"{level}.final.spef" for corner in CORNERS},
                "text": f"{level} routed, {relative(routed)} with own extraction, since "
                        f"{relative(BUILD / 'signoff' / level)} holds no sign-off export"}
    placed = BUILD / level / "place" / f"{level}.def"
    if placed.exists():
        return {"stage": "place", "def": placed, "netlist": BUILD / level / "place" / f"{level}.v",
                "spef": {corner: PARASITICS / f"{level}.place.spef" for corner in CORNERS},
                "text": f"{level} placed, {relative(placed)} with parasitics estimated from placement, clocks ideal"}
    raise CheckError(f"no layout of {level}: neither {relative(BUILD / level / 'final')} nor "
                     f"{relative(BUILD / level / 'place')} exists")


def extraction_stamp(level, source):
    """Hashes of everything that the own extraction of a level reads, without paths, so that a result is reused only
    for the same content."""
    inputs = {"layout": source["def"], "script": ROOT / "scripts" / "level_parasitics.tcl",
              "kit": ROOT / "flow" / "common" / "kit.tcl", "settings": ROOT / "flow" / level / "settings.tcl"}
    if grades.level_grade(level):
        inputs["grade"] = ROOT / "flow" / level / f"grade_{grades.level_grade(level)}.tcl"
    if level == "svr_top":
        inputs["lane_abstract"] = BUILD / "svr_lane" / "views" / "svr_lane.lef"
    for path in inputs.values():
        if not path.exists():
            raise CheckError(f"{relative(path)}, an input of the own extraction of {level}, is missing")
    return "".join(f"{name} {sha256(path)}\n" for name, path in inputs.items()) + f"stage {source['stage']}\n"


def run_tool(timer, script, environment, log):
    command = shlex.split(timer) + [str(script)]
    started = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=ROOT, env={**os.environ, **environment}, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{script.name} timed out after {SESSION_TIMEOUT} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{script.name} exited with {result.returncode}, see {log}")
    return time.time() - started


def run(arguments):
    OUT.mkdir(parents=True, exist_ok=True)
    PARASITICS.mkdir(parents=True, exist_ok=True)
    for stale in OUT.glob("*.txt"):
        stale.unlink()
    for sdc in SESSION_SDC.values():
        if not sdc.exists():
            raise CheckError(f"{relative(sdc)} is missing")
    if EXTRA_SDC and not (ROOT / EXTRA_SDC).exists():
        raise CheckError(f"{EXTRA_SDC} is missing")
    sources = {}
    for level in LEVELS:
        source = sources[level] = level_source(level)
        print(f"source: {source['text']}")
        if not source["netlist"].exists():
            raise CheckError(f"{source['netlist']} is missing")
        if source["stage"] == "signoff":
            continue
        spef = source["spef"]["SS"]
        if extraction_current(level, source):
            print(f"parasitics of {level} ({source['stage']}): {relative(spef)} reused, its inputs are unchanged")
            continue
        stamp = spef.with_name(spef.name + ".inputs")
        stamp.unlink(missing_ok=True)
        log = OUT / f"parasitics_{level}.log"
        seconds = run_tool(arguments.timer, ROOT / "scripts" / "level_parasitics.tcl",
                           {"LEVEL": level, "GRADE": grades.level_grade(level), "STAGE": source["stage"],
                            "DEF": str(source["def"]), "SPEF": str(spef), "THREADS": str(arguments.threads),
                            "LANE_VIEWS": str(BUILD / "svr_lane" / "views")}, log)
        stamp.write_text(extraction_stamp(level, source))
        print(f"parasitics of {level} ({source['stage']}) in {seconds:.0f} s, written to {relative(spef)}")

    clock_tree = all(source["stage"] != "place" for source in sources.values())
    with open(OUT / "inputs.txt", "w") as stream:
        for level in LEVELS:
            stream.write(f"{level} {sources[level]['stage']} {sources[level]['text']}\n")
        for mode in MODES:
            extra = f" + {EXTRA_SDC}" if EXTRA_SDC and mode == "func" else ""
            stream.write(f"constraints {mode} {relative(SESSION_SDC[mode])}{extra}\n")
        stream.write(f"clock_tree {int(clock_tree)}\n")
    for mode in MODES:
        for corner in CORNERS:
            report = OUT / f"{mode}_{corner}.txt"
            environment = {
                "MODE": mode, "CORNER": corner, "CLOCK_TREE": str(int(clock_tree)), "REPORT": str(report),
                "THREADS": str(arguments.threads),
                "LANE_NETLIST": str(sources["svr_lane"]["netlist"]), "TOP_NETLIST": str(sources["svr_top"]["netlist"]),
                "LANE_SPEF": str(sources["svr_lane"]["spef"][corner]), "TOP_SPEF": str(sources["svr_top"]["spef"][corner]),
                "SDC": str(SESSION_SDC[mode]),
                "SDC_EXTRA": str(ROOT / EXTRA_SDC) if EXTRA_SDC and mode == "func" else "",
                "SRAM_LIB": str(grades.sram_library()),
            }
            seconds = run_tool(arguments.timer, ROOT / "scripts" / "flat_timing.tcl", environment,
                               OUT / f"{mode}_{corner}.log")
            print(f"flat timing {mode} {corner} in {seconds:.0f} s")
    return 0


def read_inputs():
    path = OUT / "inputs.txt"
    if not path.exists():
        raise CheckError(f"{path} is missing: the flat timing sessions have not run")
    stages = {}
    constraints = {}
    clock_tree = None
    for line in path.read_text().splitlines():
        words = line.split(" ", 2)
        if words[0] == "clock_tree":
            clock_tree = words[1] == "1"
        elif words[0] == "constraints":
            constraints[words[1]] = words[2]
        else:
            stages[words[0]] = (words[1], words[2])
    missing = [level for level in LEVELS if level not in stages] + [mode for mode in MODES if mode not in constraints]
    if missing or clock_tree is None:
        raise CheckError(f"{path} names no {', '.join(missing) or 'clock tree'}: run the sessions again")
    return (stages, constraints), clock_tree


def read_session(mode, corner):
    path = OUT / f"{mode}_{corner}.txt"
    if not path.exists():
        raise CheckError(f"{path} is missing: the {mode} {corner} session did not finish")
    session = {"crossing": {}, "worst": {}, "clock": {}, "sink": {}, "port_register": set(), "path": [], "stokes": {},
               "annotation": {}, "unannotated": [], "port": None}
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise CheckError(f"{path} ends before its last line")
    for number, line in enumerate(lines, 1):
        words = line.split()
        kind = words[0]
        try:
            if kind in ("session", "end"):
                continue
            if kind == "annotation":
                if words[1] not in COVERAGES:
                    raise ValueError(words[1])
                session["annotation"][words[1]] = int(words[2])
            elif kind == "unannotated":
                if words[1] not in COVERAGES or words[2] not in DRIVER_CLASSES:
                    raise ValueError(words[2])
                session["unannotated"].append({"coverage": words[1], "class": words[2], "driver": words[3],
                                               "net": words[4], "loads": int(words[5]), "timed": int(words[6]),
                                               "load": words[7]})
            elif kind == "crossing":
                key = (words[1], words[2], words[3])
                session["crossing"][key] = None if words[4] == "none" else (float(words[4]), words[5:])
            elif kind == "worst":
                session["worst"][words[2]] = None if words[3] == "none" else (float(words[3]), words[4:])
            elif kind == "stokes":
                session["stokes"][words[1]] = (float(words[2]), words[3])
            elif kind == "port":
                session["port"] = float(words[2])
            elif kind == "clock":
                session["clock"][words[1]] = float(words[2])
            elif kind == "sink":
                if words[3] not in ("tree", "divider"):
                    raise ValueError(words[3])
                session["sink"][words[2]] = (words[1], (float(words[4]) + float(words[5])) / 2, words[3] == "tree")
            elif kind == "port_register":
                session["port_register"].add(words[2])
            elif kind == "path":
                session["path"].append((words[1], words[2], words[3], words[4], words[5], float(words[6])))
            else:
                raise ValueError(kind)
        except (IndexError, ValueError):
            raise CheckError(f"{path}:{number}: unreadable line: {line[:120]}")
    for coverage in COVERAGES:
        listed = sum(1 for driver in session["unannotated"] if driver["coverage"] == coverage)
        if session["annotation"].get(coverage) != listed:
            raise CheckError(f"{path}: {listed} drivers listed as {coverage}, "
                             f"against a count of {session['annotation'].get(coverage, 'nothing')}")
    return session


def print_header(inputs):
    stages, constraints = inputs
    for level in LEVELS:
        print(f"  {stages[level][1]}")
    print("  constraints " + ", ".join(f"{constraints[mode]} ({mode})" for mode in MODES))


def timing(_arguments):
    inputs, clock_tree = read_inputs()
    sessions = {(mode, corner): read_session(mode, corner) for mode in MODES for corner in CORNERS}
    print("flat timing of svr_top with four lane netlists, slack in ps (setup / hold)")
    print_header(inputs)
    columns = [(mode, corner) for mode in MODES for corner in CORNERS]
    print(f"{'lane':8} {'crossing':13}" + "".join(f" {mode + ' ' + corner:>17}" for mode, corner in columns))
    problems = []

    def cell(value):
        return "-" if value is None else f"{value[0]:.0f}"

    for lane in LANES:
        for group in GROUPS:
            row = f"{lane:8} {group:13}"
            for mode, corner in columns:
                values = []
                for check in ("setup", "hold"):
                    value = sessions[mode, corner]["crossing"].get((lane, group, check), "missing")
                    if value == "missing":
                        raise CheckError(f"{mode} {corner}: no line for {lane} {group} {check}")
                    if value is None and mode == "func" and group in BUDGETED:
                        problems.append(f"{lane} {group} {check} is not timed in {mode} {corner}")
                    if value is not None and value[0] < 0:
                        problems.append(f"{lane} {group} {check} {mode} {corner}: {value[0]:.1f} ps, "
                                        f"{value[1][2]} -> {value[1][3]}")
                    values.append(cell(value))
                row += f" {' / '.join(values):>17}"
            print(row)
    row = f"{'worst':8} {'any path':13}"
    for mode, corner in columns:
        values = []
        for check in ("setup", "hold"):
            value = sessions[mode, corner]["worst"].get(check)
            if value is None:
                problems.append(f"no {check} path in {mode} {corner}")
            elif value[0] < 0:
                problems.append(f"worst {check} {mode} {corner}: {value[0]:.1f} ps, {value[1][2]} -> {value[1][3]}")
            values.append(cell(value))
        row += f" {' / '.join(values):>17}"
    print(row)
    allowance = stokes_allowance()
    print(f"stokes port to lane pin, worst bit in ps, against the {allowance:.0f} ps between the lane's and the die's budgets")
    for lane in LANES:
        row = f"{lane:8}"
        for corner in CORNERS:
            value = sessions["func", corner]["stokes"].get(lane)
            if value is None:
                raise CheckError(f"func {corner}: no stokes line for {lane}")
            row += f" {corner} {value[0]:6.1f} ({value[1]})"
            if value[0] > allowance:
                problems.append(f"{lane} stokes {corner}: {value[0]:.1f} ps from {value[1]} to the lane, over {allowance:.0f}")
        print(row)
    problems += report_unannotated(sessions, columns)
    if not clock_tree:
        print("note: clocks are ideal because a level is not routed yet")
    for problem in problems[:20]:
        print(f"  {problem}")
    if len(problems) > 20:
        print(f"  and {len(problems) - 20} more")
    print(f"flat-timing {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


def report_unannotated(sessions, columns):
    """Prints the drivers without parasitics by class, writes all of them to a file and returns the failures."""
    listing = OUT / "unannotated.txt"
    counts = {}
    names = {}
    failing = {}
    fields = ("coverage", "class", "driver", "net", "loads", "timed", "load")
    with open(listing, "w") as stream:
        stream.write("mode corner coverage class driver net loads timed_loads first_timed_load\n")
        for mode, corner in columns:
            for driver in sessions[mode, corner]["unannotated"]:
                key = (driver["coverage"], driver["class"])
                counts[key + (mode, corner)] = counts.get(key + (mode, corner), 0) + 1
                names.setdefault(key, set()).add(driver["driver"])
                stream.write(" ".join([mode, corner] + [str(driver[field]) for field in fields]) + "\n")
                if driver["class"] in FAILING_CLASSES:
                    failing.setdefault((driver["coverage"], driver["driver"], driver["net"], driver["load"]), []) \
                        .append(f"{mode} {corner}")

    def row(label, coverage, classes):
        return f"  {label:44}" + "".join(
            f" {sum(counts.get((coverage, name, mode, corner), 0) for name in classes):>9}" for mode, corner in columns)

    print(f"{'drivers without parasitics':46}" + "".join(f" {mode + ' ' + corner:>9}" for mode, corner in columns))
    for name, label in DRIVER_CLASSES.items():
        print(row(label + (" (fails)" if name in FAILING_CLASSES else ""), "none", [name]))
    print(row("with parasitics on part of the net", "part", list(DRIVER_CLASSES)))
    order = {key: (COVERAGES.index(key[0]), list(DRIVER_CLASSES).index(key[1])) for key in names}
    for (coverage, name), drivers in sorted(names.items(), key=lambda item: order[item[0]]):
        shown = sorted(drivers)
        more = f" and {len(shown) - NAMES_SHOWN} more" if len(shown) > NAMES_SHOWN else ""
        label = DRIVER_CLASSES[name] + (", part of the net" if coverage == "part" else "")
        print(f"  {label}: {' '.join(shown[:NAMES_SHOWN])}{more}")
    print(f"  all drivers listed in {listing}")

    problems = []
    for (coverage, driver, net, load), where in sorted(failing.items()):
        extent = "parasitics on part of" if coverage == "part" else "no parasitics on"
        problems.append(f"{driver} has {extent} timed net {net}, load {load}, in {', '.join(where)}")
    return problems


def stokes_allowance():
    """The lane's maximum Stokes input delay less the die's, from the two functional constraints."""
    delays = []
    for level in ("svr_lane", "svr_top"):
        path = FUNC_SDC[level]
        if not path.exists():
            raise CheckError(f"{relative(path)} is missing")
        match = re.search(r"^set_input_delay \S+ -max (\d+(?:\.\d+)?) \$stokes_inputs$", path.read_text(), re.M)
        if not match:
            raise CheckError(f"{relative(path)} has no maximum input delay on $stokes_inputs")
        delays.append(float(match.group(1)))
    return delays[0] - delays[1]


def level_of(instance):
    match = re.match(r"(u_lane\d)/", instance)
    return match.group(1) if match else "svr_top"


def path_skews(session, keep):
    """Capture less launch arrival of each register path that keep accepts, by clock pair, and the paths left out."""
    skews = {}
    left_out = 0
    for launch, capture, start, end, end_pin, _slack in session["path"]:
        if not keep(launch, capture, start, end):
            continue
        if end_pin.endswith("/SI") or start not in session["sink"] or end not in session["sink"] \
                or not session["sink"][start][2] or not session["sink"][end][2]:
            left_out += 1
            continue
        skews.setdefault((launch, capture), []).append(session["sink"][end][1] - session["sink"][start][1])
    return skews, left_out


def clocks(_arguments):
    inputs, clock_tree = read_inputs()
    print("clock targets of the flat svr_top, ps from the clk_sample pin")
    print_header(inputs)
    if not clock_tree:
        print("the clock trees are not built at both levels, so nothing can be measured")
        print("clock-targets FAIL")
        return 1
    problems = []
    sessions = {corner: read_session("func", corner) for corner in CORNERS}

    # insertion delay, spread of the arrivals and skew on the paths within each clock
    print(f"{'clock':18} {'corner':6} {'sinks':>6} {'first':>7} {'last':>7} {'spread':>7} {'paths':>6} {'skew':>6} "
          f"{'limits':>11}")
    for corner, session in sessions.items():
        if session["port"] is None:
            raise CheckError(f"func {corner}: no arrival at the clk_sample pin")
        by_clock = {}
        for instance, (clock, arrival, tree) in session["sink"].items():
            if tree:
                by_clock.setdefault(clock, []).append(arrival - session["port"])
        same, _left_out = path_skews(session, lambda launch, capture, start, end: launch == capture)
        for clock in SAMPLE_FAMILY + ("clk_fabric",):
            arrivals = by_clock.get(clock)
            if not arrivals:
                problems.append(f"{clock} reaches no register at {corner}")
                continue
            low, high = min(arrivals), max(arrivals)
            skews = same.get((clock, clock), [])
            skew = max((abs(value) for value in skews), default=0.0)
            limit = None if clock == "clk_fabric" else SAMPLE_INSERTION if clock == "clk_sample" else DIVIDED_INSERTION
            limits = f"{limit:.0f} / {SKEW:.0f}" if limit else f"- / {SKEW:.0f}"
            print(f"{clock:18} {corner:6} {len(arrivals):6d} {low:7.1f} {high:7.1f} {high - low:7.1f} {len(skews):6d} "
                  f"{skew:6.1f} {limits:>11}")
            if limit is not None and high > limit:
                problems.append(f"{clock} insertion delay {high:.1f} ps at {corner}, over {limit:.0f}")
            if skew > SKEW:
                problems.append(f"{clock} skew {skew:.1f} ps on a path at {corner}, over {SKEW:.0f}")
        quarter = [arrival for clock in QUARTER_TREES for arrival in by_clock.get(clock, [])]
        if quarter:
            spread = max(quarter) - min(quarter)
            print(f"{'five quarter trees':18} {corner:6} {len(quarter):6d} {min(quarter):7.1f} {max(quarter):7.1f} "
                  f"{spread:7.1f} {'':6} {'':6} {'- / ' + format(SKEW, '.0f'):>11}")
            if spread > SKEW:
                problems.append(f"the five quarter-rate trees differ by {spread:.1f} ps at {corner}, over {SKEW:.0f}")

    # sample to divided skew on every path between clocks of different period
    for lane in LANES + ("svr_top",):
        for corner, session in sessions.items():
            def keep(launch, capture, start, end):
                if session["clock"][launch] == session["clock"][capture]:
                    return False
                if lane == "svr_top":
                    return level_of(start) == "svr_top" and level_of(end) == "svr_top"
                return lane in (level_of(start), level_of(end))

            rows, left_out = path_skews(session, keep)
            print(f"sample to divided skew, {lane}, {corner}\n"
                  f"  {'launch':18} {'capture':18} {'paths':>6} {'min':>7} {'max':>7} {'limit':>6}")
            if not rows:
                problems.append(f"no path between clocks of different period for {lane} at {corner}")
            for (launch, capture), skews in sorted(rows.items()):
                low, high = min(skews), max(skews)
                print(f"  {launch:18} {capture:18} {len(skews):6d} {low:7.1f} {high:7.1f} {SKEW:6.0f}")
                if max(abs(low), abs(high)) > SKEW:
                    problems.append(f"{lane} {launch} -> {capture} skew {max(abs(low), abs(high)):.1f} ps at {corner}")
            if left_out:
                print(f"  ({left_out} paths into scan inputs or from dividers and latches left out)")

    # port registers against their level's mean arrival
    print(f"port registers against the mean arrival of their level\n"
          f"  {'level':8} {'clock':18} {'corner':6} {'count':>6} {'worst':>7} {'limit':>6}")
    for corner, session in sessions.items():
        means = {}
        for instance, (clock, arrival, tree) in session["sink"].items():
            if tree:
                means.setdefault((level_of(instance), clock), []).append(arrival)
        means = {key: sum(values) / len(values) for key, values in means.items()}
        worst = {}
        for instance in session["port_register"]:
            if instance not in session["sink"] or not session["sink"][instance][2]:
                continue
            clock, arrival, _tree = session["sink"][instance]
            key = (level_of(instance), clock)
            worst.setdefault(key, []).append(abs(arrival - means[key]))
        if not worst:
            problems.append(f"no port register found at {corner}")
        for (level, clock), offsets in sorted(worst.items()):
            limit = PORT_REGISTER_SHARE * session["clock"][clock]
            print(f"  {level:8} {clock:18} {corner:6} {len(offsets):6d} {max(offsets):7.1f} {limit:6.0f}")
            if max(offsets) > limit:
                problems.append(f"{level} port register on {clock} {max(offsets):.1f} ps from the mean at {corner}, "
                                f"over {limit:.0f}")

    for problem in problems[:20]:
        print(f"  {problem}")
    if len(problems) > 20:
        print(f"  and {len(problems) - 20} more")
    print(f"clock-targets {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("step", choices=("run", "timing", "clocks"))
    parser.add_argument("--timer", help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    if arguments.step == "run":
        if not arguments.timer:
            raise CheckError("run needs --timer")
        return run(arguments)
    return {"timing": timing, "clocks": clocks}[arguments.step](arguments)


if __name__ == "__main__":
    name = sys.argv[1] if len(sys.argv) > 1 else ""
    label = {"timing": "flat-timing", "clocks": "clock-targets"}.get(name, "flat timing sessions")
    try:
        sys.exit(main())
    except SourceError as error:
        print(f"FAIL {error}")
        print(f"{label} FAIL")
        sys.exit(1)
    except CheckError as error:
        print(f"cannot run: {error}")
        print(f"{label} FAIL")
        sys.exit(1)
    except Exception as error:
        print(f"cannot run: {error!r}")
        print(f"{label} FAIL")
        sys.exit(1)
