#!/usr/bin/env python3
"""Usage: compare_liberty.py run --timer COMMAND [--threads N] | compare

run      times the port paths of svr_top at SS and FF twice: flat, with the hand-off netlists and parasitics, and
         through the hand-off Liberty alone
compare  compares the two

The exit code is 0 only if the step ran and, for compare, every arc is within the tolerance.
"""

import argparse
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
VIEWS = ROOT / os.environ.get("HANDOFF_DIR", ROOT / "build" / "handoff" / "1.0")
OUT = ROOT / os.environ.get("LIBERTY_CHECK_DIR", VIEWS / "check")
FUNC_SDC = grades.constraints("svr_top", "func")
CORNERS = ("SS", "FF")
SESSION_TIMEOUT = 1800

# both sides see a data ramp of INPUT_SLEW at the inputs, a step at the clock pins and the 4 fF of the func
# constraints at the outputs
INPUT_SLEW = 15.0

# largest difference between an arc of the model and the flat layout, in ps (Opaleye-SVR integration notes,
# Timing model)
TOLERANCE = 5.0

CLOCK_PORTS = {"clk_sample": "clk_sample", "clk_half": "clk_sample", "clk_quarter": "clk_sample",
               "clk_fabric": "clk_fabric"}


class CheckError(Exception):
    pass


# liberty

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([A-Za-z0-9_.+\-\[\]!$\']+)|([(){}:;,])|(\\\n))', re.S)


def tokens(text, path):
    position = 0
    line = 1
    while True:
        match = TOKEN.match(text, position)
        if not match:
            rest = text[position:].strip()
            if rest:
                raise CheckError(f"{path}:{line}: unparsed text: {rest[:60]!r}")
            return
        line += text.count("\n", position, match.end())
        position = match.end()
        comment, string, word, mark, _continuation = match.groups()
        if comment is not None or _continuation is not None:
            continue
        if string is not None:
            yield line, "string", string[1:-1]
        elif word is not None:
            yield line, "word", word
        else:
            yield line, mark, mark


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    """A group tree of the file; any statement that is not an attribute, a complex attribute or a group fails."""
    if not path.exists():
        raise CheckError(f"{path} is missing")
    stream = list(tokens(path.read_text(), path))
    index = 0

    def expect(kind):
        nonlocal index
        if index >= len(stream) or stream[index][1] != kind:
            line = stream[index][0] if index < len(stream) else "end"
            raise CheckError(f"{path}:{line}: expected {kind!r}")
        index += 1

    def statement(parent):
        nonlocal index
        line, kind, name = stream[index]
        if kind != "word":
            raise CheckError(f"{path}:{line}: unparsed statement at {name!r}")
        index += 1
        mark = stream[index][1] if index < len(stream) else None
        if mark == ":":
            index += 1
            parent.attributes[name] = stream[index][2]
            index += 1
            expect(";")
            return
        if mark != "(":
            raise CheckError(f"{path}:{line}: unparsed statement {name!r}")
        index += 1
        arguments = []
        while stream[index][1] != ")":
            if stream[index][1] != ",":
                arguments.append(stream[index][2])
            index += 1
        index += 1
        if index < len(stream) and stream[index][1] == "{":
            index += 1
            group = Group(name, arguments)
            while stream[index][1] != "}":
                statement(group)
            index += 1
            parent.groups.append(group)
        else:
            expect(";")
            parent.attributes.setdefault(name, arguments)

    top = Group("file", [])
    try:
        while index < len(stream):
            statement(top)
    except IndexError:
        raise CheckError(f"{path}: ends inside a group")
    return top


def model_ports(path):
    """[(direction, name, width or None)] of the one cell in the file."""
    top = parse_liberty(path)
    libraries = top.find("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: expected one library group")
    library = libraries[0]
    types = {group.arguments[0]: group for group in library.find("type")}
    cells = library.find("cell")
    if len(cells) != 1 or cells[0].arguments != ["svr_top"]:
        raise CheckError(f"{path}: expected one cell, svr_top")
    ports = []
    for pin in cells[0].find("pin"):
        ports.append((pin.attributes.get("direction"), pin.arguments[0], None))
    for bus in cells[0].find("bus"):
        kind = types.get(bus.attributes.get("bus_type"))
        if kind is None:
            raise CheckError(f"{path}: bus {bus.arguments[0]} has no type")
        ports.append((bus.attributes.get("direction"), bus.arguments[0],
                      (int(kind.attributes["bit_from"]), int(kind.attributes["bit_to"]))))
    if any(direction not in ("input", "output") for direction, _name, _width in ports):
        raise CheckError(f"{path}: a pin is neither input nor output")
    blk_clk = [pin for pin in cells[0].find("pin") if pin.arguments[0] == "blk_clk"]
    if not blk_clk or not blk_clk[0].find("timing"):
        raise CheckError(f"{path}: blk_clk has no arc")
    return ports


def write_wrapper(ports, path):
    """A module that brings every pin of the model out to a port of the same name."""
    ports = sorted(ports, key=lambda port: port[1])
    declarations = [f"  {direction} {'' if width is None else f'[{width[0]}:{width[1]}] '}{name};"
                    for direction, name, width in ports]
    connections = ",\n".join(f"    .{name}({name})" for _direction, name, _width in ports)
    names = ", ".join(name for _direction, name, _width in ports)
    path.write_text(f"module svr_top_model ({names});\n" + "\n".join(declarations)
                    + f"\n  svr_top u_model (\n{connections}\n  );\nendmodule\n")


# sessions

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


# a metal change's own constraints for the flat side (LIBERTY_EXTRA_SDC, relative to the root)
EXTRA_SDC = os.environ.get("LIBERTY_EXTRA_SDC", "")


def clock_periods():
    """The period of each primary clock of the func constraints, in ps."""
    if not FUNC_SDC.exists():
        raise CheckError(f"{FUNC_SDC} is missing")
    periods = dict(re.findall(r"^create_clock -name (\w+) -period (\d+(?:\.\d+)?) ", FUNC_SDC.read_text(), re.M))
    for clock in ("clk_sample", "clk_fabric"):
        if clock not in periods:
            raise CheckError(f"{FUNC_SDC} creates no clock {clock}")
    return periods


def run(arguments):
    OUT.mkdir(parents=True, exist_ok=True)
    periods = clock_periods()
    if EXTRA_SDC and not (ROOT / EXTRA_SDC).exists():
        raise CheckError(f"{EXTRA_SDC} is missing")
    extra = f" + {EXTRA_SDC}" if EXTRA_SDC else ""
    print(f"views {VIEWS}, constraints {os.path.relpath(FUNC_SDC, ROOT)}{extra} (clk_sample {periods['clk_sample']} ps, "
          f"clk_fabric {periods['clk_fabric']} ps)")
    for corner in CORNERS:
        tag = corner.lower()
        model = VIEWS / f"svr_top_{tag}.lib"
        wrapper = OUT / f"svr_top_model_{tag}.v"
        write_wrapper(model_ports(model), wrapper)
        files = {
            "flat": {"TOP_NETLIST": VIEWS / "svr_top.v", "LANE_NETLIST": VIEWS / "svr_lane.v",
                     "TOP_SPEF": VIEWS / f"svr_top_{tag}.spef", "LANE_SPEF": VIEWS / f"svr_lane_{tag}.spef"},
            "model": {"MODEL": model, "WRAPPER": wrapper},
        }
        for view, inputs in files.items():
            for path in inputs.values():
                if not path.exists():
                    raise CheckError(f"{path} is missing")
            report = OUT / f"{view}_{corner}.txt"
            report.unlink(missing_ok=True)
            environment = {name: str(path) for name, path in inputs.items()}
            environment.update({"VIEW": view, "CORNER": corner, "REPORT": str(report),
                                "THREADS": str(arguments.threads), "INPUT_SLEW": f"{INPUT_SLEW:g}",
                                "FUNC_SDC": str(FUNC_SDC), "SRAM_LIB": str(grades.sram_library()),
                                "EXTRA_SDC": str(ROOT / EXTRA_SDC) if EXTRA_SDC else "",
                                "SAMPLE_PERIOD": periods["clk_sample"],
                                "FABRIC_PERIOD": periods["clk_fabric"]})
            seconds = run_tool(arguments.timer, ROOT / "scripts" / "compare_liberty.tcl", environment,
                               OUT / f"{view}_{corner}.log")
            print(f"{view} port timing {corner} in {seconds:.0f} s")
    return 0


def read_session(view, corner):
    """{(port, edge, check): [(clock port, ps)]}, checks setup, hold, max and min; empty where no path reaches."""
    path = OUT / f"{view}_{corner}.txt"
    if not path.exists():
        raise CheckError(f"{path} is missing: the {view} {corner} session did not run")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise CheckError(f"{path} ends before its last line")
    found = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            if words[0] == "session":
                if words[1:3] != [view, corner] or float(words[3]) != INPUT_SLEW:
                    raise ValueError(line)
            elif words[0] == "end":
                continue
            elif words[0] in ("input", "output"):
                values = found.setdefault((words[1], words[2], words[3]), [])
                if words[4] != "none":
                    values.append((CLOCK_PORTS[words[4]], float(words[5])))
            elif words[0] == "clock_output":
                found[(words[1], words[2], words[3])] = [("clk_sample", float(words[4]))]
            else:
                raise ValueError(words[0])
        except (IndexError, ValueError, KeyError):
            raise CheckError(f"{path}:{number}: unreadable line: {line[:120]}")
    return found


def worst(session, port, edge, check):
    """The clock port and the worst value of one arc, or None where no path reaches."""
    key = (port, edge, check)
    if key not in session:
        raise CheckError(f"no line for {port} {edge} {check}")
    values = session[key]
    if not values:
        return None
    clocks = {clock for clock, _value in values}
    if len(clocks) != 1:
        raise CheckError(f"{port} {edge} {check} is timed against {', '.join(sorted(clocks))}")
    pick = min if check == "min" else max
    return clocks.pop(), pick(value for _clock, value in values)


def compare(_arguments):
    print(f"Liberty of svr_top against flat timing, ps, data slew {INPUT_SLEW:g}, clock step, load 4 fF, "
          f"tolerance {TOLERANCE:g}")
    print(f"{'group':16} {'corner':6} {'check':6} {'arcs':>5}  {'worst arc':22} {'liberty':>8} {'flat':>8} "
          f"{'diff':>6} {'over':>5}")
    problems = []
    for corner in CORNERS:
        sessions = {view: read_session(view, corner) for view in ("model", "flat")}
        ports = sorted({port for port, _edge, _check in sessions["flat"]})
        groups = {
            "stokes inputs": [port for port in ports if port.startswith("stokes_")],
            "block outputs": [port for port in ports if re.match(r"blk_(data\[|valid$|start$)", port)],
            "ahb-lite inputs": [port for port in ports if port.startswith("ahb_") and (port, "rise", "setup") in sessions["flat"]],
            "ahb-lite outputs": [port for port in ports if port.startswith("ahb_") and (port, "rise", "max") in sessions["flat"]],
        }
        for name, members in groups.items():
            if not members:
                raise CheckError(f"{corner}: no {name} in the flat session")

        def arc(port, edge, check):
            return tuple(worst(sessions[view], port, edge, check) for view in ("model", "flat"))

        def against_blk_clk(port, edge, check):
            # the receiver's setup takes the latest data against the earliest blk_clk, its hold the reverse
            data, clock = ("max", "min") if check == "setup" else ("min", "max")
            values = []
            for view in ("model", "flat"):
                sample = worst(sessions[view], port, edge, data)
                forwarded = worst(sessions[view], "blk_clk", "rise", clock)
                values.append(None if sample is None else (sample[0], sample[1] - forwarded[1]))
            return tuple(values)

        def rows(name, members, checks, measure, edges=("rise", "fall")):
            for check in checks:
                results = []
                for port in members:
                    for edge in edges:
                        model, flat = measure(port, edge, check)
                        if model is None and flat is None:
                            continue
                        if model is None or flat is None:
                            problems.append(f"{corner} {name} {check}: {port} {edge} has an arc only in the "
                                            f"{'layout' if model is None else 'model'}")
                            continue
                        if model[0] != flat[0]:
                            problems.append(f"{corner} {name} {check}: {port} {edge} is related to {model[0]} in "
                                            f"the model and to {flat[0]} in the layout")
                            continue
                        results.append((abs(model[1] - flat[1]), port, edge, model[1], flat[1]))
                if not results:
                    problems.append(f"{corner} {name} {check}: no arc to compare")
                    continue
                over = sorted((result for result in results if result[0] > TOLERANCE), reverse=True)
                largest = max(results)
                print(f"{name:16} {corner:6} {check:6} {len(results):5d}  {largest[1] + ' ' + largest[2]:22} "
                      f"{largest[3]:8.1f} {largest[4]:8.1f} {largest[3] - largest[4]:6.1f} {len(over):5d}")
                for _difference, port, edge, model, flat in over[:3]:
                    problems.append(f"{corner} {name} {check}: {port} {edge} model {model:.1f}, layout {flat:.1f}")
                if len(over) > 3:
                    problems.append(f"{corner} {name} {check}: and {len(over) - 3} more")

        rows("stokes inputs", groups["stokes inputs"], ("setup", "hold"), arc)
        rows("blk_clk", ["blk_clk"], ("max", "min"), arc)
        rows("block outputs", groups["block outputs"], ("setup", "hold"), against_blk_clk)
        rows("ahb-lite inputs", groups["ahb-lite inputs"], ("setup", "hold"), arc)
        rows("ahb-lite outputs", groups["ahb-lite outputs"], ("max", "min"), arc)
        unreached = [port for port in groups["ahb-lite inputs"] + groups["ahb-lite outputs"]
                     if not any(values for key, values in sessions["flat"].items() if key[0] == port)]
        if unreached:
            print(f"{'':16} {corner:6} {len(unreached)} AHB-Lite ports have no path in either: "
                  f"{', '.join(unreached[:4])} ...")
    for problem in problems[:20]:
        print(f"  {problem}")
    if len(problems) > 20:
        print(f"  and {len(problems) - 20} more")
    print(f"liberty-check {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("step", choices=("run", "compare"))
    parser.add_argument("--timer", help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    if arguments.step == "run":
        if not arguments.timer:
            raise CheckError("run needs --timer")
        return run(arguments)
    return compare(arguments)


if __name__ == "__main__":
    label = "liberty-check"
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"cannot run: {error}")
        print(f"{label} FAIL")
        sys.exit(1)
    except Exception as error:
        print(f"cannot run: {error!r}")
        print(f"{label} FAIL")
        sys.exit(1)
