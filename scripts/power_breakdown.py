#!/usr/bin/env python3

import argparse
import gzip
import json
import os
import re
import shlex
import subprocess
import sys
import tempfile
import textwrap
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE_SCRIPT = ROOT / "scripts" / "power_breakdown.tcl"
TIMER = "openroad -no_splash -no_init -threads 1 -exit"
TIMER_TIMEOUT = 1800

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
PORT_BUFFER = re.compile(r"(input\d+|output\d+|output_buffer\d*|port_buffer_\d+|stokes_delay_\d+)")
HOLD_BUFFER = re.compile(r"hold\d+")
DELAY_NAME = re.compile(r".*_delay_\d+")
TREE_NAME = re.compile(r"clkbuf_.*|clkload\d+.*")
GENERATE = re.compile(r"g_\w+\[\d+\]")
BIT_INDEX = re.compile(r"(\[\d+\])+$")
SRAM_GATE = re.compile(r".*\.u_sram\d+\.u_(read|write)_gate\..*")

# register banks inside a generate block, as the tables name them
BANK_LABELS = {
    "coef": "coefficient copies", "product": "products", "total_i": "sums", "total_q": "sums",
    "field_i": "fields", "field_q": "fields",
}

# relative tolerance of the sums that tie the tables to sign-off's own figures
TOLERANCE = 1e-4
# the recomputed clock pin and clock net figures must agree with sign-off's instance power this closely
RECOMPUTE_TOLERANCE = 0.01


class BreakdownError(Exception):
    pass


def need(path):
    if not path.is_file():
        raise BreakdownError(f"{path} is missing")
    return path


def close(first, second, tolerance=TOLERANCE):
    return abs(first - second) <= tolerance * max(abs(first), abs(second), 1e-12)


# sign-off's files

def read_report(folder):
    path = need(folder / "report.json")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise BreakdownError(f"{path}: {error}")
    for key in ("name", "top", "figures", "checks"):
        if key not in report:
            raise BreakdownError(f"{path} has no {key}")
    figures = report["figures"]
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise BreakdownError(f"{path} has no figure {key}")
    if "power" not in report["checks"]:
        raise BreakdownError(f"{path} has no power check")
    return report


def read_instances(folder):
    path = need(folder / "power" / "instances.tsv")
    lines = path.read_text().split("\n")
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if lines[0] != header:
        raise BreakdownError(f"{path}:1: the header is not {header!r}")
    if lines[-1] != "":
        raise BreakdownError(f"{path} does not end with a full line")
    instances = {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise BreakdownError(f"{path}:{number}: expected 6 fields, found {len(fields)}")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            raise BreakdownError(f"{path}:{number}: a power figure does not parse")
        if not close(internal + switching + leakage, total, 1e-6):
            raise BreakdownError(f"{path}:{number}: the parts of {fields[0]} do not add up to its total")
        if fields[0] in instances:
            raise BreakdownError(f"{path}:{number}: {fields[0]} is listed twice")
        instances[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching,
                                "leakage": leakage, "total": total}
    if not instances:
        raise BreakdownError(f"{path} lists no instance")
    return instances


def read_groups(folder):
    """sign-off's clock and sequential groups and its clock sources"""
    path = need(folder / "power" / "clocks.log")
    clock, sequential, sources = set(), set(), set()
    finished = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("GROUP "):
            fields = line.split()
            if len(fields) != 3 or fields[1] not in ("clock", "sequential"):
                raise BreakdownError(f"{path}:{number}: unparsed group line")
            (clock if fields[1] == "clock" else sequential).add(fields[2])
        elif line.startswith("CLOCK "):
            fields = line.split()
            if len(fields) != 4:
                raise BreakdownError(f"{path}:{number}: unparsed clock line")
            sources.add(fields[1])
        elif line == "SCRIPT FINISHED":
            finished = True
        elif line.startswith("Error"):
            raise BreakdownError(f"{path}:{number}: {line}")
    if not finished:
        raise BreakdownError(f"{path} has no SCRIPT FINISHED line")
    if not sequential or not sources:
        raise BreakdownError(f"{path} lists no registers or no clock source")
    return clock, sequential, sources


def read_activity(folder):
    """transitions per second and duty of each pin (instance.pin) and port"""
    path = need(folder / "activity" / "activity.tcl")
    entry = re.compile(r'set "::so::activity\(((?:[^\\)"]|\\.)+)\)" \{(\S+) (\S+)\}')
    activity = {}
    lines = path.read_text().splitlines()
    applied = False
    for number, line in enumerate(lines, 1):
        match = entry.fullmatch(line)
        if match:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise BreakdownError(f"{path}:{number}: the activity of {name} does not parse")
            continue
        # the closing loop hands the table to the timer
        if line.startswith("foreach {objects setter}") and "sta::set_power_pin_activity" in line:
            if len(lines) - number != 5 or lines[-1] != "}":
                raise BreakdownError(f"{path}:{number}: unexpected lines after the table")
            applied = True
            break
        raise BreakdownError(f"{path}:{number}: unparsed line")
    if not applied:
        raise BreakdownError(f"{path} ends before the loop that applies it")
    return activity


def read_power_script(folder):
    """the libraries, layout and parasitics that sign-off's power run read"""
    path = need(folder / "power" / "power.tcl")
    text = path.read_text()
    libraries = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    layout = re.search(r'^set ::so::odb "([^"]+)"$', text, re.M)
    parasitics = re.search(r'^set ::so::spef "([^"]*)"$', text, re.M)
    if not (libraries and layout and parasitics):
        raise BreakdownError(f"{path} does not name its libraries, layout and parasitics")
    files = re.findall(r'"([^"]+)"', libraries.group(1))
    if not parasitics.group(1):
        raise BreakdownError(f"{path}: the power run read no parasitics")
    layout_file = folder / "layout" / Path(layout.group(1)).name
    spef = folder / "parasitics" / Path(parasitics.group(1)).name
    for file in [*map(Path, files), layout_file, spef]:
        need(file)
    return files, layout_file, spef


def macro_allowance(name, cell):
    """the fixed power sign-off adds to each macro of a cell, from the configuration's limits"""
    path = need(ROOT / "signoff" / f"{name}.toml")
    configuration = tomllib.loads(path.read_text())
    limits = tomllib.loads(need(ROOT / configuration["include"]).read_text()) if "include" in configuration else {}
    value = None
    for source in (limits, configuration):
        value = source.get("power", {}).get("macro_mw", {}).get(cell, value)
    if value is None:
        raise BreakdownError(f"{path} and its limits give no power.macro_mw for {cell}")
    return float(value)


# layout table from the timer

def run_timer(timer, files, layout, spef, ports_sdc, work):
    table = work / "layout.tsv"
    log = work / "layout.log"
    environment = {"LIBERTY_FILES": "\n".join(files), "LAYOUT": str(layout), "PARASITICS": str(spef),
                   "PORTS_SDC": str(ports_sdc), "TABLE": str(table)}
    with open(log, "w") as stream:
        try:
            result = subprocess.run(shlex.split(timer) + [str(TABLE_SCRIPT)], env={**os.environ, **environment},
                                    stdout=stream, stderr=subprocess.STDOUT, timeout=TIMER_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise BreakdownError(f"{TABLE_SCRIPT.name} timed out after {TIMER_TIMEOUT} s")
    if result.returncode != 0 or not table.is_file():
        tail = log.read_text().splitlines()[-5:]
        raise BreakdownError(f"{TABLE_SCRIPT.name} exited with {result.returncode}: " + " | ".join(tail))
    return table


def read_layout(path):
    layout = {"cells": {}, "instances": {}, "pins": defaultdict(dict), "ports": {}, "nets": {}, "clock_pins": {}}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "cell" and len(fields) == 4:
                layout["cells"][fields[1]] = (float(fields[2]), None if fields[3] == "-" else fields[3])
            elif kind == "instance" and len(fields) == 3:
                layout["instances"][fields[1].replace("\\", "")] = fields[2]
            elif kind == "pin" and len(fields) == 5:
                instance = fields[1].replace("\\", "")
                net = None if fields[4] == "-" else fields[4].replace("\\", "")
                layout["pins"][instance][fields[2]] = (fields[3], net)
            elif kind == "port" and len(fields) == 4:
                layout["ports"][fields[1].replace("\\", "")] = (fields[2], fields[3].replace("\\", ""))
            elif kind == "net" and len(fields) == 5:
                layout["nets"][fields[1].replace("\\", "")] = tuple(float(value) for value in fields[2:])
            elif kind == "clock_pin" and len(fields) == 5:
                layout["clock_pins"][fields[1].replace("\\", "")] = (fields[2], float(fields[3]), float(fields[4]))
            elif kind == "end" and len(fields) == 1:
                ended = True
            else:
                raise BreakdownError(f"{path}:{number}: unparsed line")
        except ValueError:
            raise BreakdownError(f"{path}:{number}: unparsed line")
    if not ended:
        raise BreakdownError(f"{path} ends early")
    return layout


# liberty

LIBERTY_TOKEN = re.compile(r'\s*(?:/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*")|([^\s(){}:;,"]+)|([(){}:;,]))', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    tokens = []
    position = 0
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise BreakdownError(f"{path}: unparsed text at offset {position}")
            break
        position = match.end()
        string, word, mark = match.groups()
        if string is not None:
            tokens.append(("word", string[1:-1]))
        elif word is not None:
            tokens.append(("word", word))
        elif mark is not None:
            tokens.append((mark, mark))
    index = 0

    def statement(parent):
        nonlocal index
        kind, name = tokens[index]
        if kind != "word":
            raise BreakdownError(f"{path}: unexpected {name!r}")
        index += 1
        if tokens[index][0] == ":":
            parent.attributes[name] = tokens[index + 1][1]
            index += 2
            if tokens[index][0] == ";":
                index += 1
            return
        if tokens[index][0] != "(":
            raise BreakdownError(f"{path}: {name} is neither an attribute nor a group")
        index += 1
        arguments = []
        while tokens[index][0] != ")":
            if tokens[index][0] == "word":
                arguments.append(tokens[index][1])
            index += 1
        index += 1
        if index < len(tokens) and tokens[index][0] == "{":
            index += 1
            group = Group(name, arguments)
            while tokens[index][0] != "}":
                statement(group)
            index += 1
            parent.groups.append(group)
        else:
            parent.attributes.setdefault(name, arguments)
            if index < len(tokens) and tokens[index][0] == ";":
                index += 1

    top = Group("file", [])
    try:
        while index < len(tokens):
            statement(top)
    except IndexError:
        raise BreakdownError(f"{path} ends inside a group")
    libraries = top.children("library")
    if len(libraries) != 1:
        raise BreakdownError(f"{path} does not hold exactly one library")
    return libraries[0]


def unit_value(text, units, path, what):
    match = re.fullmatch(r"\s*([\d.]+)\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2).lower() not in units:
        raise BreakdownError(f"{path}: {what} {text!r} does not parse")
    return float(match.group(1)) * units[match.group(2).lower()]


class Library:
    """time, energy and voltage of one Liberty file, and its cells' clock pin power"""

    def __init__(self, path):
        library = parse_liberty(path)
        self.path = path
        attributes = library.attributes
        self.time = unit_value(attributes.get("time_unit", ""), {"ps": 1e-12, "ns": 1e-9}, path, "time_unit")
        voltage = unit_value(attributes.get("voltage_unit", ""), {"v": 1.0, "mv": 1e-3}, path, "voltage_unit")
        capacitance = attributes.get("capacitive_load_unit")
        if not isinstance(capacitance, list) or len(capacitance) != 2:
            raise BreakdownError(f"{path} has no capacitive_load_unit")
        farads = {"ff": 1e-15, "pf": 1e-12}.get(capacitance[1].lower())
        if farads is None:
            raise BreakdownError(f"{path}: capacitive_load_unit {capacitance} does not parse")
        # internal power tables hold energy in units of capacitance times voltage squared
        self.energy = float(capacitance[0]) * farads * voltage * voltage
        if "nom_voltage" not in attributes:
            raise BreakdownError(f"{path} has no nom_voltage")
        self.voltage = float(attributes["nom_voltage"]) * voltage
        self.templates = {}
        for kind in ("power_lut_template", "lu_table_template"):
            for template in library.children(kind):
                self.templates[template.arguments[0]] = template.attributes.get("variable_1")
        self.cells = {cell.arguments[0]: cell for cell in library.children("cell")}

    def clock_pin_energy(self, cell_name, pin_name):
        """[(when, related pg pin, rise table, fall table)] of the clock pin's internal power"""
        cell = self.cells.get(cell_name)
        if cell is None:
            raise BreakdownError(f"{self.path} has no cell {cell_name}")
        pins = [pin for pin in cell.children("pin") if pin.arguments == [pin_name]]
        if len(pins) != 1:
            raise BreakdownError(f"{self.path}: {cell_name} has no pin {pin_name}")
        if pins[0].attributes.get("clock") != "true":
            raise BreakdownError(f"{self.path}: {cell_name}/{pin_name} is not a clock pin")
        entries = []
        for power in pins[0].children("internal_power"):
            tables = []
            for kind in ("rise_power", "fall_power"):
                found = power.children(kind)
                tables.append(self.table(found[0], cell_name) if found else None)
            entries.append((power.attributes.get("when"), power.attributes.get("related_pg_pin"), *tables))
        if not entries:
            raise BreakdownError(f"{self.path}: {cell_name}/{pin_name} has no internal_power")
        return entries

    def table(self, group, cell_name):
        values = [float(value) for text in group.attributes.get("values", []) for value in text.split(",")]
        template = group.arguments[0] if group.arguments else "scalar"
        if template == "scalar":
            if len(values) != 1:
                raise BreakdownError(f"{self.path}: {cell_name} has a scalar table of {len(values)} values")
            return ([], values)
        variable = self.templates.get(template)
        if variable not in ("input_transition_time", "input_net_transition"):
            raise BreakdownError(f"{self.path}: {cell_name}'s clock pin power is indexed by {variable}")
        index = [float(value) for text in group.attributes.get("index_1", []) for value in text.split(",")]
        if len(index) != len(values) or len(index) < 2:
            raise BreakdownError(f"{self.path}: {cell_name} has a table whose index and values differ")
        return (index, values)


def look_up(table, slew):
    """a table's value at the slew, straight between the two nearest points and beyond the ends"""
    index, values = table
    if not index:
        return values[0]
    upper = 1
    while upper < len(index) - 1 and index[upper] < slew:
        upper += 1
    lower = upper - 1
    share = (slew - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower])


def condition_probability(expression, duty):
    """chance that a Liberty when condition holds, each pin high for its duty and independent of the others"""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&|+^()]", expression)
    if "".join(tokens) != re.sub(r"\s+", "", expression):
        raise BreakdownError(f"when condition {expression!r} does not parse")
    names = sorted({token for token in tokens if token[0].isalpha() or token[0] == "_"})
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = either()
            if take() != ")":
                raise BreakdownError(f"when condition {expression!r} does not parse")
        elif token in ("0", "1"):
            node = ("constant", token == "1")
        elif token in names:
            node = ("pin", token)
        else:
            raise BreakdownError(f"when condition {expression!r} does not parse")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def both():
        node = primary()
        while peek() in ("*", "&"):
            take()
            node = ("and", node, primary())
        return node

    def differ():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def either():
        node = differ()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, differ())
        return node

    tree = either()
    if position != len(tokens):
        raise BreakdownError(f"when condition {expression!r} does not parse")

    def value(node, levels):
        kind = node[0]
        if kind == "pin":
            return levels[node[1]]
        if kind == "constant":
            return node[1]
        if kind == "not":
            return not value(node[1], levels)
        first, second = value(node[1], levels), value(node[2], levels)
        return {"and": first and second, "or": first or second, "xor": first != second}[kind]

    chance = 0.0
    for code in range(2 ** len(names)):
        levels = {name: bool(code >> bit & 1) for bit, name in enumerate(names)}
        if value(tree, levels):
            weight = 1.0
            for name in names:
                weight *= duty(name) if levels[name] else 1.0 - duty(name)
            chance += weight
    return chance


# naming

def hierarchy_unit(name):
    parts = name.split(".")
    if len(parts) > 2 and GENERATE.fullmatch(parts[1]):
        return ".".join(parts[:2]), parts[2:]
    return parts[0], parts[1:]


def register_bank(name):
    return BIT_INDEX.sub("", name.split("$")[0])


def bank_within(rest):
    base = register_bank(rest[0]) if rest else ""
    return BANK_LABELS.get(base, base)


def drive_and_threshold(cell):
    match = re.fullmatch(r"([A-Za-z0-9]+?)(x\d+|xp\d+)?(?:[A-Z0-9]*)_ASAP7_75t_(R|L|SL)", cell)
    if not match:
        return "?", "?"
    drive = match.group(2) or "?"
    return drive, {"R": "RVT", "L": "LVT", "SL": "SLVT"}[match.group(3)]


def milliwatts(value):
    if value <= 0.0:
        raise BreakdownError(f"a power figure came out at {value} W")
    milli = value * 1e3
    return "< 0.001" if milli < 0.0005 else f"{milli:.3f}"


def deviation(value, reference):
    return f"{max(abs(100 * (value / reference - 1)), 0.01):.2f}%"


def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header, *rows]:
        for column, cell in enumerate(row):
            lines.append(f"   {'*' if column == 0 else ' '} - {cell}".rstrip())
    return "\n".join(lines) + "\n"


# breakdown

class Breakdown:
    def __init__(self, folder, lane_folder, timer, work):
        self.folder = folder
        self.report = read_report(folder)
        self.name = self.report["name"]
        self.figures = self.report["figures"]
        macros = self.report["checks"].get("macros", {})
        self.macro_cells = sorted(item["name"].split("/", 1)[1] for item in macros.get("items", [])
                                  if item.get("name", "").startswith("lef/"))
        if self.macro_cells and not lane_folder:
            raise BreakdownError(f"{self.name} holds the macros {', '.join(self.macro_cells)}, so --lane is needed")
        self.instances = read_instances(folder)
        self.clock_group, self.sequential_group, self.clock_sources = read_groups(folder)
        self.activity = read_activity(folder)
        files, layout_file, spef = read_power_script(folder)
        ports_sdc = need(folder / "power" / "ports.sdc")
        self.layout = read_layout(run_timer(timer, files, layout_file, spef, ports_sdc, work))
        self.lane_report = read_report(lane_folder) if lane_folder else None
        self.output = []
        self.fixed = 0.0
        self.find_own()
        self.check_inventory()
        self.load_libraries()
        self.build_nets()

    def say(self, text):
        self.output.append(text)

    def note(self, sentences):
        self.output.append(textwrap.fill(" ".join(sentences), 110, break_long_words=False, break_on_hyphens=False)
                           + "\n")

    def power(self, name):
        return self.instances[name]["total"]

    def pin_activity(self, instance, pin):
        key = f"{instance}.{pin}"
        if key not in self.activity:
            raise BreakdownError(f"the activity gives nothing for {instance}/{pin}")
        return self.activity[key]

    def check_inventory(self):
        placed = set(self.layout["instances"])
        missing = sorted(placed - set(self.instances))
        extra = sorted(set(self.instances) - placed)
        if missing or extra:
            raise BreakdownError(f"instances.tsv and the layout differ: {len(missing)} instances only in the layout, "
                                 f"{len(extra)} only in instances.tsv, such as {', '.join((missing + extra)[:3])}")
        for name, row in self.instances.items():
            if self.layout["instances"][name] != row["cell"]:
                raise BreakdownError(f"{name} is a {row['cell']} in instances.tsv, a {self.layout['instances'][name]} "
                                     f"in the layout")
        # sign-off's sequential group holds the macros too, which its power counts as macros
        self.sequential_group -= {name for name, row in self.instances.items() if row["cell"] in self.macro_cells}
        registers = set(self.layout["clock_pins"])
        if registers != self.sequential_group:
            raise BreakdownError(f"the layout's registers ({len(registers)}) are not sign-off's sequential group "
                                 f"({len(self.sequential_group)})")
        for key, column in (("internal_power_mw", "internal"), ("switching_power_mw", "switching"),
                            ("leakage_power_mw", "leakage")):
            listed = sum(row[column] for row in self.instances.values()) * 1e3
            if not close(listed, self.figures[key]):
                raise BreakdownError(f"instances.tsv sums to {listed:.4f} mW of {column} power, report.json gives "
                                     f"{self.figures[key]:.4f}")

    def find_own(self):
        self.physical = {name for name, row in self.instances.items() if row["cell"].startswith(PHYSICAL)}
        self.own = [name for name, row in self.instances.items()
                    if name not in self.physical and row["cell"] not in self.macro_cells]
        unknown = sorted({self.instances[name]["cell"] for name in self.own
                          if self.layout["cells"][self.instances[name]["cell"]][1] is None})
        if unknown:
            raise BreakdownError(f"the timer found no Liberty cell for {', '.join(unknown)}")

    def load_libraries(self):
        needed = {}
        for instance, (pin, _rise, _fall) in self.layout["clock_pins"].items():
            cell = self.instances[instance]["cell"]
            file = self.layout["cells"][cell][1]
            if file is None:
                raise BreakdownError(f"register {instance} ({cell}) has no Liberty file")
            needed.setdefault(file, set()).add(cell)
        self.libraries = {file: Library(Path(file)) for file in needed}
        voltages = {library.voltage for library in self.libraries.values()}
        if len(voltages) != 1:
            raise BreakdownError(f"the register libraries give different voltages: {sorted(voltages)}")
        self.voltage = voltages.pop()

    def build_nets(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for instance, pins in self.layout["pins"].items():
            for pin, (direction, net) in pins.items():
                if net is None:
                    continue
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                elif direction == "INPUT":
                    self.loads[net].append((instance, pin))
                else:
                    raise BreakdownError(f"{instance}/{pin} is {direction}")
        for port, (direction, net) in self.layout["ports"].items():
            if direction == "INPUT":
                self.driver[net] = (None, port)
            else:
                self.loads[net].append((None, port))

    def outputs(self, instance):
        return [net for direction, net in self.layout["pins"][instance].values() if direction == "OUTPUT" and net]

    def inputs(self, instance):
        return [net for direction, net in self.layout["pins"][instance].values() if direction == "INPUT" and net]

    def net_switching(self, net, capacitance):
        instance, pin = self.driver[net]
        density = self.activity[pin][0] if instance is None else self.pin_activity(instance, pin)[0]
        return 0.5 * capacitance * self.voltage ** 2 * density

    # terms of a top

    def terms(self):
        counts = defaultdict(list)
        for name, row in self.instances.items():
            if row["cell"] in self.macro_cells:
                counts[row["cell"]].append(name)
        own = sum(self.power(name) for name in self.own) * 1e3
        rows = []
        total = own
        macro_total = 0.0
        lane_cell = self.lane_report["top"] if self.lane_report else None
        for cell in sorted(self.macro_cells, key=lambda name: name != lane_cell):
            names = counts.get(cell)
            if not names:
                raise BreakdownError(f"report.json lists macro {cell}, but instances.tsv holds none")
            if self.lane_report and cell == self.lane_report["top"]:
                each = self.lane_report["figures"]["power_mw"]
                stated = [float(value) for value in re.findall(
                    rf"each {re.escape(cell)} counts with the ([\d.]+) mW of its own run",
                    " ".join(self.report["checks"]["power"].get("notes", [])))]
                if stated and abs(stated[0] - each) > 0.0006:
                    raise BreakdownError(f"sign-off counted {cell} at {stated[0]} mW, the lane's report gives {each}")
                subtotal = each * len(names)
                rows.append([f"``{cell}`` macros (each at its own sign-off power)", str(len(names)), f"{each:.3f}",
                             f"{subtotal:.3f}"])
            else:
                view = sum(self.power(name) for name in names) * 1e3
                allowance = macro_allowance(self.name, cell)
                subtotal = view + allowance * len(names)
                rows.append([f"``{cell}`` macros (view at TT and the allowance)", str(len(names)),
                             f"{view / len(names):.3f} + {allowance:.3f}", f"{subtotal:.3f}"])
            macro_total += subtotal
            total += subtotal
        if not close(macro_total, self.figures["macro_power_mw"]):
            raise BreakdownError(f"the macro terms add up to {macro_total:.4f} mW, sign-off's macro group is "
                                 f"{self.figures['macro_power_mw']:.4f} mW (is the lane's folder the right one?)")
        self.fixed = macro_total - sum(self.power(name) for name in self.instances
                                       if self.instances[name]["cell"] in self.macro_cells) * 1e3
        rows.append(["own cells", str(len(self.own)), "", f"{own:.3f}"])
        rows.append(["sum", "", "", f"{total:.3f}"])
        rows.append(["sign-off's power_mw", "", "", f"{self.figures['power_mw']:.3f}"])
        if not close(total, self.figures["power_mw"]):
            raise BreakdownError(f"the terms add up to {total:.4f} mW, sign-off gives {self.figures['power_mw']:.4f}")
        self.say(list_table(f"Terms of ``{self.name}`` (mW)", ["Term", "Count", "Each", "Total"], rows,
                            [46, 12, 22, 20]))

    # sign-off's groups

    def groups(self):
        figures = self.figures
        total = figures["power_mw"]
        groups = (("clock network cells", "clock_power_mw"), ("registers", "sequential_power_mw"),
                  ("combinational cells", "combinational_power_mw"), ("macros", "macro_power_mw"),
                  ("pads", "pad_power_mw"))
        rows = [[label, f"{figures[key]:.3f}", f"{100 * figures[key] / total:.1f}%"] for label, key in groups
                if figures[key] > 0]
        absent = [label for label, key in groups if figures[key] <= 0]
        parts = sum(figures[key] for _label, key in groups)
        if not close(parts, total):
            raise BreakdownError(f"sign-off's groups add up to {parts:.4f} mW, not to its power_mw {total:.4f}")
        rows.append(["power_mw", f"{total:.3f}", "100%"])
        self.say(list_table(f"Sign-off's groups of ``{self.name}`` (report.json)", ["Group", "mW", "Share"], rows,
                            [50, 25, 25]))
        kinds = [[label, f"{figures[key]:.3f}", f"{100 * figures[key] / total:.1f}%"]
                 for label, key in (("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
                                    ("leakage", "leakage_power_mw"))]
        fixed = self.fixed
        if fixed > 0:
            kinds.append(["fixed figures (lanes and allowances)", f"{fixed:.3f}", f"{100 * fixed / total:.1f}%"])
        split = sum(figures[key] for key in ("internal_power_mw", "switching_power_mw", "leakage_power_mw")) + fixed
        if not close(split, total):
            raise BreakdownError(f"internal, switching and leakage add up to {split:.4f} mW, not to {total:.4f}")
        self.say(list_table(f"Kinds of power of ``{self.name}`` (report.json)", ["Kind", "mW", "Share"], kinds,
                            [50, 25, 25]))
        if absent:
            self.note([f"``{self.name}`` has no {' and no '.join(absent)}."])

    # clock network

    def clock_network(self):
        clock_nets = set()
        for instance in self.clock_group:
            clock_nets.update(self.outputs(instance))
        for source in self.clock_sources:
            if source in self.layout["ports"]:
                clock_nets.add(self.layout["ports"][source][1])
        self.clock_nets = clock_nets

        # dividers: registers that reach a clock cell through single-input cells
        divider_registers, divider_cells = set(), set()
        for instance in self.clock_group:
            if self.instances[instance]["cell"].startswith("ICG"):
                continue
            for net in self.inputs(instance):
                if net in clock_nets:
                    continue
                path = []
                while net in self.driver and self.driver[net][0] is not None and len(path) < 8:
                    source = self.driver[net][0]
                    if source in self.sequential_group:
                        divider_registers.add(source)
                        divider_cells.update(path)
                        break
                    if source in self.clock_group or len(self.inputs(source)) != 1:
                        break
                    path.append(source)
                    net = self.inputs(source)[0]
        # the buffers that hand a divider's value to its other loads
        frontier = [net for register in divider_registers for net in self.outputs(register)]
        while frontier:
            net = frontier.pop()
            for instance, _pin in self.loads.get(net, []):
                if instance is None or instance in divider_cells or instance in self.clock_group:
                    continue
                if re.match(r"(BUF|HB)", self.instances[instance]["cell"]):
                    divider_cells.add(instance)
                    frontier.extend(self.outputs(instance))
        self.divider_registers = divider_registers
        self.divider_cells = divider_cells

        def part(instance):
            cell = self.instances[instance]["cell"]
            if cell.startswith("ICG"):
                return "clock gates"
            if "." in instance:
                return "clock muxes and buffers of the RTL"
            if DELAY_NAME.fullmatch(instance) or HOLD_BUFFER.fullmatch(instance) or cell.startswith("HB"):
                return "balancing delay cells"
            return "tree buffers"

        self.clock_part = {instance: part(instance) for instance in self.clock_group}

        # wire of the clock nets, which sign-off counts in the switching power of their drivers
        wire = {}
        recomputed = listed = 0.0
        for net in clock_nets:
            if net not in self.layout["nets"]:
                raise BreakdownError(f"the timer gave no capacitance for clock net {net}")
            if net not in self.driver:
                raise BreakdownError(f"clock net {net} has no driver")
            _pins, wire_cap, total_cap = self.layout["nets"][net]
            wire[net] = self.net_switching(net, wire_cap)
            instance = self.driver[net][0]
            if instance is not None and len(self.outputs(instance)) == 1:
                recomputed += self.net_switching(net, total_cap)
                listed += self.instances[instance]["switching"]
        if not listed or abs(recomputed - listed) > RECOMPUTE_TOLERANCE * listed:
            raise BreakdownError(f"the clock nets' switching recomputed from the parasitics is {recomputed * 1e3:.4f}"
                                 f" mW, sign-off's drivers have {listed * 1e3:.4f} mW")
        self.switching_check = (recomputed, listed)
        self.clock_wire = wire

        # clock pins of the registers
        self.clock_pin_power = {}
        held_computed = held_listed = 0.0
        held = 0
        for instance, (pin, rise, fall) in self.layout["clock_pins"].items():
            cell = self.instances[instance]["cell"]
            library = self.libraries[self.layout["cells"][cell][1]]
            density, _duty = self.pin_activity(instance, pin)

            def duty(name, instance=instance):
                return self.pin_activity(instance, name)[1]

            energy = 0.0
            for when, _ground, rise_table, fall_table in library.clock_pin_energy(cell, pin):
                # each transition's table at that transition's slew, averaged over rise and fall as the timer does
                both = [look_up(table, slew * 1e-9 / library.time) if table else 0.0
                        for table, slew in ((rise_table, rise), (fall_table, fall))]
                energy += sum(both) / 2 * (condition_probability(when, duty) if when else 1.0)
            power = energy * library.energy * density
            self.clock_pin_power[instance] = power
            others = [self.pin_activity(instance, name)[0] for name, (direction, net) in
                      self.layout["pins"][instance].items() if name != pin and net is not None]
            if density > 0 and others and max(others) == 0:
                held += 1
                held_computed += power
                held_listed += self.instances[instance]["internal"]
        if held == 0 or abs(held_computed - held_listed) > RECOMPUTE_TOLERANCE * held_listed:
            raise BreakdownError(f"on {held} registers whose other pins are static the clock pin power comes to "
                                 f"{held_computed * 1e3:.4f} mW, sign-off's internal power to {held_listed * 1e3:.4f}")
        self.held_check = (held, held_computed, held_listed)

    def clock_table(self):
        area = self.layout["cells"]
        parts = defaultdict(lambda: [0, 0.0, 0.0])
        for instance, name in self.clock_part.items():
            row = parts[name]
            row[0] += 1
            row[1] += area[self.instances[instance]["cell"]][0]
            row[2] += self.power(instance) - sum(self.clock_wire.get(net, 0.0) for net in self.outputs(instance))
        divider = parts["divider paths"]
        for instance in self.divider_registers | self.divider_cells:
            divider[0] += 1
            divider[1] += area[self.instances[instance]["cell"]][0]
            divider[2] += self.power(instance)
        pins = [instance for instance in self.clock_pin_power if instance not in self.divider_registers
                and self.clock_pin_power[instance] > 0]
        driven_wire = {net: power for net, power in self.clock_wire.items() if self.driver[net][0] is not None}
        port_wire = {net: power for net, power in self.clock_wire.items() if self.driver[net][0] is None}
        rows = []
        total_area = total_power = 0.0
        order = ("tree buffers", "clock gates", "clock muxes and buffers of the RTL", "balancing delay cells",
                 "divider paths")
        for name in order:
            count, cells_area, power = parts.get(name, (0, 0.0, 0.0))
            if count == 0:
                continue
            rows.append([name, str(count), f"{cells_area:.2f}", milliwatts(power)])
            total_area += cells_area
            total_power += power
        pin_power = sum(self.clock_pin_power[instance] for instance in pins)
        wire_power = sum(driven_wire.values())
        wire_cap = sum(self.layout["nets"][net][1] for net in driven_wire)
        rows.append(["register clock pins (internal power)", f"{len(pins)} pins", "", milliwatts(pin_power)])
        rows.append([f"clock wire ({wire_cap * 1e15:.1f} fF)", f"{len(driven_wire)} nets", "",
                     milliwatts(wire_power)])
        total_power += pin_power + wire_power
        rows.append(["clock network", "", f"{total_area:.2f}", milliwatts(total_power)])
        self.say(list_table(f"Clock network of ``{self.name}``", ["Part", "Count", "Area (um2)", "mW"], rows,
                            [46, 16, 18, 20]))
        absent = [name for name in order if parts.get(name, (0,))[0] == 0]
        group = sum(parts[name][2] for name in order[:4]) + wire_power
        if not close(group * 1e3, self.figures["clock_power_mw"], 1e-3):
            raise BreakdownError(f"the clock cells and their wire come to {group * 1e3:.4f} mW, sign-off's clock "
                                 f"group to {self.figures['clock_power_mw']:.4f} mW")
        lines = [f"The cells on the clock nets and their wire make up sign-off's clock group "
                 f"({self.figures['clock_power_mw']:.3f} mW). The clock pins and the divider paths are counted in its "
                 f"register and combinational groups."]
        if absent:
            lines.append(f"``{self.name}`` has no {' and no '.join(absent)}.")
        held, computed, listed = self.held_check
        lines.append(f"On the {held} registers whose other pins are static, the clock pin power "
                     f"({computed * 1e3:.4f} mW) agrees with sign-off's internal power of those registers within "
                     f"{deviation(computed, listed)}.")
        recomputed, listed = self.switching_check
        lines.append(f"The switching power of the clock nets recomputed from the parasitics "
                     f"({recomputed * 1e3:.4f} mW) agrees with sign-off's within {deviation(recomputed, listed)}.")
        if port_wire:
            names = ", ".join(f"``{net}``" for net in sorted(port_wire))
            lines.append(f"The wire of the clock ports' own nets ({names}, {milliwatts(sum(port_wire.values()))} mW) "
                         f"has no driving cell, so sign-off counts it nowhere and the table leaves it out.")
        self.note(lines)

    # units

    def unit_of(self, name):
        """(unit, bank) of a named cell, or None where the cell goes with the logic it feeds"""
        cell = self.instances[name]["cell"]
        if name.startswith("spare_"):
            return "spare cells", None
        if name in self.clock_group:
            if SRAM_GATE.fullmatch(name):
                return "SRAM clock gates", None
            if cell.startswith("ICG"):
                return "clock gates", None
            if "." in name:
                return hierarchy_unit(name)[0], None
            if self.clock_part[name] == "balancing delay cells":
                return "clock delay cells", None
            return "clock tree", None
        if TREE_NAME.fullmatch(name):
            return "clock tree", None
        if HOLD_BUFFER.fullmatch(name):
            return "hold buffers", None
        if name in self.divider_cells and "." not in name:
            return "divider paths", None
        if PORT_BUFFER.fullmatch(name):
            return "port buffers", None
        if name.startswith("scan_lockup"):
            return "scan lockup latches", None
        if "." in name:
            unit, rest = hierarchy_unit(name)
            return unit, bank_within(rest) if name in self.sequential_group else None
        if name in self.sequential_group:
            return "port registers", register_bank(name)
        return None

    def endpoint(self, instance, pin):
        """the owner of a load at which the logic's cone stops"""
        if instance is None:
            return ("output ports", None)
        cell = self.instances[instance]["cell"]
        if cell in self.macro_cells:
            if self.lane_report and cell == self.lane_report["top"]:
                return ("lane inputs", None)
            return (hierarchy_unit(instance)[0], "macro inputs")
        if instance in self.sequential_group or instance in self.clock_group:
            return self.named[instance]
        return None

    def units(self):
        self.named = {name: self.unit_of(name) for name in self.own}
        shared = "shared"
        owners = {}

        def owners_of(start):
            # depth first over the loads, without recursion, since the datapath's logic is deep
            stack = [(start, False)]
            visiting = set()
            while stack:
                instance, expanded = stack.pop()
                if instance in owners:
                    continue
                loads = [load for net in self.outputs(instance) for load in self.loads.get(net, [])]
                if not expanded:
                    visiting.add(instance)
                    stack.append((instance, True))
                    for load, pin in loads:
                        if load is not None and self.endpoint(load, pin) is None and load not in owners \
                                and load not in visiting:
                            stack.append((load, False))
                    continue
                found = set()
                for load, pin in loads:
                    end = self.endpoint(load, pin)
                    if end is not None:
                        found.add(end)
                    elif owners.get(load, shared) == shared:
                        found.add(shared)
                    else:
                        found.update(owners[load])
                units = {owner if owner == shared else owner[0] for owner in found}
                owners[instance] = shared if shared in found or len(units) > 1 else frozenset(found)
                visiting.discard(instance)
            return owners[start]

        attributed = {}
        for name in self.own:
            if self.named[name] is not None:
                attributed[name] = self.named[name]
                continue
            found = owners_of(name)
            if found == shared:
                attributed[name] = ("logic shared between units", None)
            elif not found:
                attributed[name] = ("unloaded cells", None)
            else:
                unit = next(iter(found))[0]
                banks = {bank for _unit, bank in found}
                attributed[name] = (unit, banks.pop() if len(banks) == 1 else "shared within the unit")

        area = self.layout["cells"]
        table = defaultdict(lambda: {"cells": 0, "registers": 0, "area": 0.0, "register_power": 0.0,
                                     "other_power": 0.0})
        banks = defaultdict(float)
        for name, (unit, bank) in attributed.items():
            row = table[unit]
            row["cells"] += 1
            row["area"] += area[self.instances[name]["cell"]][0]
            if name in self.sequential_group:
                row["registers"] += 1
                row["register_power"] += self.power(name)
            else:
                row["other_power"] += self.power(name)
            if GENERATE.fullmatch(unit.split(".")[-1]):
                banks[(unit, bank or "other cells")] += self.power(name)

        fixed_order = ["port registers", "clock tree", "clock gates", "SRAM clock gates", "clock delay cells",
                       "divider paths", "port buffers", "hold buffers", "scan lockup latches", "lane inputs",
                       "output ports", "logic shared between units", "unloaded cells", "spare cells"]
        hierarchy = sorted(unit for unit in table if unit not in fixed_order)
        rows = []
        total = 0.0
        own = sum(self.power(name) for name in self.own)
        for unit in hierarchy + [unit for unit in fixed_order if unit in table]:
            row = table[unit]
            power = row["register_power"] + row["other_power"]
            total += power
            label = f"``{unit}``" if unit in hierarchy else unit
            rows.append([label, str(row["cells"]), str(row["registers"]) if row["registers"] else "",
                         f"{row['area']:.1f}", milliwatts(row["register_power"]) if row["registers"] else "",
                         milliwatts(row["other_power"]) if row["cells"] > row["registers"] else "",
                         milliwatts(power), f"{100 * power / own:.1f}%"])
        if not close(total, own):
            raise BreakdownError(f"the units add up to {total * 1e3:.4f} mW, the own cells to {own * 1e3:.4f}")
        cells = sum(table[unit]["cells"] for unit in table)
        rows.append(["own cells", str(cells), str(sum(table[unit]["registers"] for unit in table)),
                     f"{sum(table[unit]['area'] for unit in table):.1f}", "", "", milliwatts(own), "100%"])
        self.say(list_table(f"Own cells of ``{self.name}`` by unit",
                            ["Unit", "Cells", "Registers", "Area (um2)", "Registers (mW)", "Other cells (mW)",
                             "Total (mW)", "Share"], rows, [26, 9, 10, 11, 11, 11, 11, 11]))
        self.note([f"Unnamed cells and repair buffers go with the unit of the registers, macros or output ports that "
                   f"their outputs reach, and count as shared logic where they reach more than one unit.",
                   f"{len(self.physical)} fill and tap cells carry no power and are left out."])

        generated = sorted({unit for unit, _bank in banks})
        if generated:
            known = [*BANK_LABELS.values(), "shared within the unit", "other cells"]
            present = {bank for _unit, bank in banks}
            labels = [label for label in dict.fromkeys(known) if label in present]
            labels += sorted(present - set(labels))
            rows = []
            for label in labels:
                values = [banks.get((unit, label), 0.0) for unit in generated]
                rows.append([label, *[milliwatts(value) if value else "" for value in values],
                             milliwatts(sum(values))])
            rows.append(["total", *[milliwatts(sum(banks.get((unit, label), 0.0) for label in labels))
                                    for unit in generated],
                         milliwatts(sum(banks.values()))])
            width = max(8, 60 // (len(generated) + 1))
            self.say(list_table(f"Banks of the generate blocks of ``{self.name}`` (mW, registers and the logic "
                                f"that feeds them)", ["Bank", *[f"``{unit}``" for unit in generated], "Total"],
                                rows, [100 - width * (len(generated) + 1)] + [width] * (len(generated) + 1)))

    # registers

    def registers_by_cell(self):
        area = self.layout["cells"]
        table = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for instance in self.layout["clock_pins"]:
            cell = self.instances[instance]["cell"]
            row = table[cell]
            row[0] += 1
            row[1] += area[cell][0]
            row[2] += self.power(instance)
            row[3] += self.clock_pin_power[instance]
        rows = []
        for cell in sorted(table, key=lambda name: -table[name][2]):
            count, cells_area, power, pins = table[cell]
            drive, threshold = drive_and_threshold(cell)
            rows.append([f"``{cell}``", drive, threshold, str(count), f"{cells_area:.2f}", milliwatts(power),
                         milliwatts(pins) if pins > 0 else "no clock"])
        totals = [sum(row[column] for row in table.values()) for column in range(4)]
        rows.append(["registers", "", "", str(totals[0]), f"{totals[1]:.2f}", milliwatts(totals[2]),
                     milliwatts(totals[3])])
        self.say(list_table(f"Registers of ``{self.name}`` by cell",
                            ["Cell", "Drive", "Threshold", "Count", "Area (um2)", "Power (mW)", "Clock pin (mW)"],
                            rows, [30, 10, 12, 10, 12, 13, 13]))

    def banks(self, limit):
        table = defaultdict(lambda: {"count": 0, "power": 0.0, "pins": 0.0, "edges": 0.0, "changes": 0.0})
        unclocked = []
        for instance, (pin, _rise, _fall) in self.layout["clock_pins"].items():
            density = self.pin_activity(instance, pin)[0]
            if density == 0:
                unclocked.append(instance)
                continue
            outputs = [name for name, (direction, net) in self.layout["pins"][instance].items()
                       if direction == "OUTPUT" and net is not None]
            if not outputs:
                raise BreakdownError(f"register {instance} drives no net")
            row = table[register_bank(instance)]
            row["count"] += 1
            row["power"] += self.power(instance)
            row["pins"] += self.clock_pin_power[instance]
            row["edges"] += density / 2
            row["changes"] += max(self.pin_activity(instance, name)[0] for name in outputs)
        for row in table.values():
            row["hold"] = 1.0 - row["changes"] / row["edges"]
            row["saving"] = row["hold"] * row["pins"]
        holding = sorted((bank for bank in table if table[bank]["hold"] > 0.5),
                         key=lambda bank: -table[bank]["saving"])
        shown = holding[:limit] if limit else holding
        rows = []
        for bank in shown:
            row = table[bank]
            rows.append([f"``{bank}``", str(row["count"]), milliwatts(row["power"]), milliwatts(row["pins"]),
                         f"{100 * row['hold']:.1f}%",
                         milliwatts(row["saving"]) if row["saving"] > 0 else "none"])
        rest = holding[len(shown):]
        if rest:
            rows.append([f"{len(rest)} more banks", str(sum(table[bank]["count"] for bank in rest)),
                         milliwatts(sum(table[bank]["power"] for bank in rest)),
                         milliwatts(sum(table[bank]["pins"] for bank in rest)), "",
                         milliwatts(sum(table[bank]["saving"] for bank in rest))])
        flops = sum(table[bank]["count"] for bank in holding)
        saving = sum(table[bank]["saving"] for bank in holding)
        rows.append(["banks holding over half the cycles", str(flops),
                     milliwatts(sum(table[bank]["power"] for bank in holding)),
                     milliwatts(sum(table[bank]["pins"] for bank in holding)), "", milliwatts(saving)])
        self.say(list_table(f"Register banks of ``{self.name}`` that hold over half the cycles",
                            ["Bank", "Registers", "Power (mW)", "Clock pins (mW)", "Holds", "Gate could save (mW)"],
                            rows, [36, 11, 13, 13, 12, 15]))
        busy = [bank for bank in table if table[bank]["hold"] <= 0.5]
        lines = [f"A bank holds in a cycle when its outputs keep their value at the clock edge, so the share is one "
                 f"less the output transitions per rising clock edge. A gate could save at most the clock pin power of "
                 f"the cycles in which the bank holds, less the gate's own power. {len(holding)} of {len(table)} "
                 f"banks ({flops} registers) hold in over half the cycles, and {len(busy)} banks "
                 f"({sum(table[bank]['count'] for bank in busy)} registers) change more often."]
        if unclocked:
            lines.append(f"{len(unclocked)} registers have no clock activity and are left out "
                         f"(such as ``{sorted(unclocked)[0]}``).")
        self.note(lines)


def main():
    parser = argparse.ArgumentParser(description="Break a sign-off result's power down into tables.")
    parser.add_argument("result", type=Path, help="sign-off result folder of a level (build/signoff/CONFIGURATION)")
    parser.add_argument("--lane", type=Path, help="the lane's result folder, for a top")
    parser.add_argument("--banks", type=int, default=0, help="list at most this many holding banks (0: all)")
    parser.add_argument("--timer", default=TIMER, help=f"command that runs the Tcl script (default: {TIMER})")
    arguments = parser.parse_args()

    with tempfile.TemporaryDirectory(prefix="power_breakdown.") as work:
        breakdown = Breakdown(arguments.result, arguments.lane, arguments.timer, Path(work))
    title = f"``{breakdown.name}``"
    breakdown.output.insert(0, f"{title}\n{'-' * len(title)}\n")
    if breakdown.macro_cells:
        breakdown.terms()
    breakdown.groups()
    breakdown.clock_network()
    breakdown.clock_table()
    breakdown.units()
    breakdown.registers_by_cell()
    breakdown.banks(arguments.banks)
    print("\n".join(breakdown.output), end="")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except BreakdownError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(1)
