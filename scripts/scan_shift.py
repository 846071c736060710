#!/usr/bin/env python3
"""Usage: scan_shift.py prepare | report

prepare traces every scan chain of svr_top, with the lanes' netlists inside it, and writes the cell models, the
chain table and the file list for the shift simulation under CHECKS/scan (build/checks/scan unless named).
report reads the simulation's log and prints each chain with its length, polarity and result.

The exit code is 0 only if every chain was traced and shifted its pattern through unchanged.
"""

import gzip
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import grades  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
GRADE = os.environ.get("GRADE", "")
BUILD = ROOT / os.environ.get("CHECKS_BUILD", f"build/{GRADE}/view" if GRADE else "build")
CHECKS = ROOT / os.environ.get("CHECKS", BUILD / "checks")
OUT = CHECKS / "scan"
# a speed grade builds from its own copy of the rtl and the testbench models; shift mode is the same in every grade,
# so the shift bench is the project's own
SOURCES = ROOT / "build" / GRADE / "src" if GRADE else ROOT
SHIFT_BENCH = ROOT / "tests" / "scan" / "svr_scan_tb.sv"
SRAM = grades.sram_master()
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
TOP_CHAINS = 40
LANE_CHAINS = 8
MAX_CHAIN = 400
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


class CheckError(Exception):
    pass


# netlists

TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S)")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    position = 0
    found = []
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise CheckError(f"unreadable netlist text near: {text[position:position + 60]!r}")
            return found
        found.append(match.group(1))
        position = match.end()


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def read_netlists(paths):
    modules = {}
    for path in paths:
        words = tokens(Path(path).read_text())
        index = 0

        def expect(value):
            nonlocal index
            if words[index] != value:
                raise CheckError(f"{path}: expected {value!r}, found {words[index]!r}")
            index += 1

        def statement():
            nonlocal index
            start = index
            while words[index] != ";":
                index += 1
            index += 1
            return words[start:index - 1]

        def expression(module):
            nonlocal index
            if words[index] == "{":
                index += 1
                parts = []
                while words[index] != "}":
                    parts.extend(expression(module))
                    if words[index] == ",":
                        index += 1
                index += 1
                return parts
            word = words[index]
            index += 1
            if re.fullmatch(r"\d+'[bBhHdD].*", word):
                width, value = word.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
                number = int(value[1:].replace("_", ""), base)
                return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
            if words[index] == "[":
                high = int(words[index + 1])
                if words[index + 2] == ":":
                    low = int(words[index + 3])
                    index += 5
                    step = -1 if high >= low else 1
                    return [f"{word}[{bit}]" for bit in range(high, low + step, step)]
                index += 3
                return [f"{word}[{high}]"]
            return module.bits(word)

        while index < len(words):
            if words[index] != "module":
                raise CheckError(f"{path}: expected a module, found {words[index]!r}")
            module = Module(words[index + 1])
            index += 2
            if words[index] == "(":
                while words[index] != ")":
                    index += 1
                index += 1
            expect(";")
            while words[index] != "endmodule":
                keyword = words[index]
                if keyword in ("input", "output", "inout", "wire"):
                    parts = statement()[1:]
                    span = None
                    if parts and parts[0] == "[":
                        span = (int(parts[1]), int(parts[3]))
                        parts = parts[5:]
                    for name in parts:
                        if name == ",":
                            continue
                        if span:
                            module.ranges[name] = span
                        if keyword != "wire":
                            module.ports.append(name)
                            module.direction[name] = keyword
                elif keyword == "assign":
                    index += 1
                    left = expression(module)
                    expect("=")
                    right = expression(module)
                    expect(";")
                    if len(left) != len(right):
                        raise CheckError(f"{path}: assign of {len(right)} bits to {len(left)}")
                    module.aliases.extend(zip(left, right))
                else:
                    cell = keyword
                    name = words[index + 1]
                    index += 2
                    if words[index] == "#":
                        raise CheckError(f"{path}: parameters on {name} are not expected in a netlist")
                    expect("(")
                    pins = {}
                    while words[index] != ")":
                        expect(".")
                        pin = words[index]
                        index += 1
                        expect("(")
                        pins[pin] = [] if words[index] == ")" else expression(module)
                        expect(")")
                        if words[index] == ",":
                            index += 1
                    index += 1
                    expect(";")
                    module.instances.append((cell, name, pins))
            index += 1
            modules[module.name] = module
    return modules


# cell library

def liberty_files():
    files = []
    for group, stamp in (("INVBUF", "220122"), ("SIMPLE", "211120"), ("AO", "211120"), ("OA", "211120")):
        for vt in ("RVT", "LVT", "SLVT"):
            files.append(LIB_DIR / f"asap7sc7p5t_{group}_{vt}_TT_nldm_{stamp}.lib.gz")
    for vt in ("RVT", "LVT", "SLVT"):
        files.append(LIB_DIR / f"asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib")
    return files


def block(text, start):
    """The text inside the braces that open after start."""
    opening = text.index("{", start)
    depth = 0
    position = opening
    for match in re.finditer(r'[{}]|"(?:[^"\\]|\\.)*"', text[opening:], re.S):
        token = match.group(0)
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
            if depth == 0:
                position = opening + match.end()
                return text[opening + 1:position - 1]
    raise CheckError("unbalanced braces in a Liberty file")


def top_level(text):
    """The attributes and groups at the first level of a block: (kind, argument, body or value)."""
    items = []
    position = 0
    pattern = re.compile(r'\s*(\w+)\s*(?:\(([^)]*)\)\s*(\{|;)|:\s*("(?:[^"\\]|\\.)*"|[^;]*);)', re.S)
    while True:
        match = pattern.search(text, position)
        if not match:
            return items
        name, argument, opener, value = match.groups()
        if opener == "{":
            body = block(text, match.start(3))
            items.append((name, argument.strip().strip('"'), body))
            position = match.start(3) + len(body) + 2
        elif opener == ";":
            items.append((name, argument.strip(), None))
            position = match.end()
        else:
            items.append((name, None, value.strip().strip('"')))
            position = match.end()


def read_cells(names):
    cells = {}
    wanted = set(names)
    for path in liberty_files():
        if not path.exists():
            raise CheckError(f"{path} is missing")
        text = gzip.open(path, "rt").read() if path.suffix == ".gz" else path.read_text()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            if match.group(1) not in wanted:
                continue
            cell = {"pins": {}, "ff": None, "latch": None, "gate": None}
            for kind, argument, body in top_level(block(text, match.end())):
                if kind == "pin":
                    attributes = {key: value for key, _arg, value in top_level(body) if value is not None}
                    if attributes.get("direction") != "internal":
                        cell["pins"][argument] = attributes
                elif kind in ("ff", "latch"):
                    attributes = {key: value for key, _arg, value in top_level(body) if value is not None}
                    cell[kind] = ([name.strip() for name in argument.split(",")], attributes)
                elif kind == "clock_gating_integrated_cell":
                    cell["gate"] = body
            cells[match.group(1)] = cell
    return cells


def verilog_expression(function):
    function = function.replace("'", " '")
    parts = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()']", function)
    output = []
    for part in parts:
        if part == "'":
            raise CheckError(f"postfix negation in {function!r} is not handled")
        operand = re.fullmatch(r"[A-Za-z_]\w*|[01]", part) or part in ("(", "!")
        if operand and output and (re.fullmatch(r"[A-Za-z_]\w*|1'b[01]", output[-1]) or output[-1] == ")"):
            output.append("&")
        output.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(part, part))
    return " ".join(output)


def cell_model(name, cell):
    pins = cell["pins"]
    ports = sorted(pins)
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in ports:
        direction = pins[pin].get("direction")
        if direction not in ("input", "output"):
            raise CheckError(f"{name}/{pin} is {direction}")
        lines.append(f"  {direction} {pin};")
    if cell["gate"] is not None:
        if cell["gate"] != "latch_posedge_precontrol" or set(ports) != {"CLK", "ENA", "SE", "GCLK"}:
            raise CheckError(f"{name} is a clock gate of a kind not handled")
        lines += ["  reg enable;",
                  "  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;",
                  "  assign GCLK = CLK & enable;"]
    for kind in ("ff", "latch"):
        if cell[kind] is None:
            continue
        (state, inverse), attributes = cell[kind]
        if "clear" in attributes or "preset" in attributes:
            raise CheckError(f"{name} has an asynchronous clear or preset, which is not handled")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        if kind == "ff":
            clock = attributes["clocked_on"].strip()
            edge = "negedge" if clock.startswith("!") else "posedge"
            lines.append(f"  always @({edge} {clock.lstrip('!')}) {state} <= {verilog_expression(attributes['next_state'])};")
        else:
            enable = verilog_expression(attributes["enable"])
            data = verilog_expression(attributes["data_in"])
            inputs = " or ".join(sorted(set(re.findall(r"[A-Za-z_]\w*", enable + " " + data)) - {"b0", "b1"}))
            lines.append(f"  always @({inputs}) if ({enable}) {state} <= {data};")
    for pin in ports:
        if pins[pin].get("direction") == "output" and cell["gate"] is None:
            function = pins[pin].get("function")
            if function is None:
                raise CheckError(f"{name}/{pin} has no function")
            lines.append(f"  assign {pin} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


# chains

def chains(modules, cells):
    top = modules["svr_top"]
    lane = modules["svr_lane"]

    def direction(cell, pin):
        if cell in modules:
            return modules[cell].direction[re.sub(r"\[\d+\]$", "", pin)]
        if cell in cells:
            return cells[cell]["pins"][pin]["direction"]
        if cell == SRAM:
            return "output" if pin.startswith("rdata_out") else "input"
        raise CheckError(f"no model of {cell}")

    def repeater(cell):
        if cell not in cells:
            return None
        pins = cells[cell]["pins"]
        inputs = [pin for pin, attributes in pins.items() if attributes.get("direction") == "input"]
        outputs = [pin for pin, attributes in pins.items() if attributes.get("direction") == "output"]
        if len(inputs) != 1 or len(outputs) != 1 or cells[cell]["ff"] or cells[cell]["latch"]:
            return None
        function = pins[outputs[0]].get("function", "").replace(" ", "")
        if function in (inputs[0], f"({inputs[0]})"):
            return (inputs[0], outputs[0], 0)
        if function in (f"!{inputs[0]}", f"(!{inputs[0]})"):
            return (inputs[0], outputs[0], 1)
        return None

    def graph(module):
        parent = {}

        def find(net):
            parent.setdefault(net, net)
            while parent[net] != net:
                parent[net] = parent[parent[net]]
                net = parent[net]
            return net

        for left, right in module.aliases:
            parent[find(left)] = find(right)
        loads = {}
        outputs = {}
        for cell, name, pins in module.instances:
            for pin, nets in pins.items():
                if cell in modules:
                    names = modules[cell].bits(pin)
                    if len(names) != len(nets):
                        raise CheckError(f"{module.name}/{name}.{pin}: {len(nets)} nets for {len(names)} bits")
                else:
                    names = [pin] if len(nets) == 1 else [f"{pin}[{bit}]" for bit in range(len(nets))]
                for bit_name, net in zip(names, nets):
                    if direction(cell, bit_name) == "output":
                        outputs[name, bit_name] = find(net)
                    else:
                        loads.setdefault(find(net), []).append((cell, name, bit_name))
        for port in module.ports:
            if module.direction[port] == "output":
                for bit in module.bits(port):
                    loads.setdefault(find(bit), []).append(("PORT", "", bit))
        return find, loads, outputs

    graphs = {name: graph(module) for name, module in (("svr_top", top), ("svr_lane", lane))}

    def successor(module_name, net):
        """The next element of a chain after a net, through buffers and inverters: (kind, instance, pin, inversions)."""
        find, loads, outputs = graphs[module_name]
        found = []
        pending = [(net, 0)]
        while pending:
            current, inversions = pending.pop()
            for cell, name, pin in loads.get(current, []):
                if cell == "PORT":
                    if pin.startswith("scan_out"):
                        found.append(("port", "", pin, inversions))
                elif cell.startswith("SDFH") and pin == "SI":
                    found.append(("flop", name, cell, inversions))
                elif cell.startswith("DLL") and pin == "D":
                    found.append(("latch", name, cell, inversions))
                elif cell == "svr_lane" and pin.startswith("scan_in"):
                    found.append(("lane", name, pin, inversions))
                else:
                    through = repeater(cell)
                    if through and through[0] == pin and (name, through[1]) in outputs:
                        pending.append((outputs[name, through[1]], inversions + through[2]))
        return found

    def trace(module_name, net, start):
        find, loads, outputs = graphs[module_name]
        net = find(net)
        length = 0
        inversions = 0
        flops = []
        while True:
            found = successor(module_name, net)
            if len(found) != 1:
                raise CheckError(f"{module_name} chain from {start}: {len(found)} successors after "
                                 f"{flops[-1] if flops else start}")
            kind, name, detail, more = found[0]
            inversions += more
            if kind == "port":
                return length, inversions, detail, flops
            if kind == "flop":
                length += 1
                inversions += 1
                flops.append(name)
                net = outputs.get((name, "QN"))
            elif kind == "latch":
                net = outputs.get((name, "Q"))
            else:
                lane_length, lane_inversions, lane_end, lane_flops = trace("svr_lane", detail, f"{name}.{detail}")
                length += lane_length
                inversions += lane_inversions
                flops.extend(f"{name}/{flop}" for flop in lane_flops)
                net = outputs.get((name, lane_end))
            if net is None:
                raise CheckError(f"{module_name} chain from {start}: {flops[-1] if flops else name} drives nothing")
            if length > 4 * MAX_CHAIN:
                raise CheckError(f"{module_name} chain from {start} does not end")

    traced = []
    seen = set()
    for index in range(TOP_CHAINS):
        port = f"scan_in[{index}]"
        length, inversions, end, flops = trace("svr_top", port, port)
        if end != f"scan_out[{index}]":
            raise CheckError(f"{port} ends at {end}")
        repeated = seen.intersection(flops)
        if repeated:
            raise CheckError(f"{sorted(repeated)[0]} is on two chains")
        seen.update(flops)
        traced.append((index, length, inversions % 2, flops))

    def idle_spares(module_name):
        """Spare flops whose clock pin is on a tie net, which stay off the chains until an ECO connects their clock."""
        find, _loads, outputs = graphs[module_name]
        module = modules[module_name]
        cell_of = {name: cell for cell, name, _pins in module.instances}
        ties = {net for (name, pin), net in outputs.items()
                if pin in ("H", "L") and cell_of[name].startswith(("TIEHI", "TIELO"))}
        idle = set()
        for cell, name, pins in module.instances:
            clock = pins.get("CLK", [])
            if not (cell.startswith("SDFH") and name.lstrip("\\").startswith("spare_") and len(clock) == 1):
                continue
            names = {clock[0].lstrip("\\"), find(clock[0]).lstrip("\\")}
            if find(clock[0]) in ties or names & {"1'b0", "1'b1"} or \
                    any(re.fullmatch(r"spare_\w+_low", net) for net in names):
                idle.add(name)
        return idle

    lane_idle = idle_spares("svr_lane")
    top_idle = idle_spares("svr_top")
    all_flops = {f"{lane_name}/{name}" for _cell, lane_name, _pins in top.instances if _cell == "svr_lane"
                 for cell, name, _pins2 in lane.instances if cell.startswith("SDFH") and name not in lane_idle}
    all_flops |= {name for cell, name, _pins in top.instances if cell.startswith("SDFH") and name not in top_idle}
    missing = all_flops - seen
    if missing:
        raise CheckError(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    return traced


def sources():
    found = {}
    for level in ("svr_lane", "svr_top"):
        for stage in ("final", "place"):
            path = BUILD / level / stage / f"{level}.v"
            if path.exists():
                found[level] = (stage, path)
                break
        else:
            raise CheckError(f"no netlist of {level}: neither build/{level}/final nor build/{level}/place has one")
    return found


def prepare():
    OUT.mkdir(parents=True, exist_ok=True)
    for stale in ("chains.hex", "chains.txt", "files.f", "sim.log"):
        (OUT / stale).unlink(missing_ok=True)
    netlists = sources()
    modules = read_netlists([netlists["svr_top"][1], netlists["svr_lane"][1]])
    for name in ("svr_top", "svr_lane"):
        if name not in modules:
            raise CheckError(f"module {name} is not in the netlists")
    used = {cell for module in modules.values() for cell, _name, _pins in module.instances
            if cell not in modules and cell != SRAM}
    cells = read_cells(used)
    models = ["`timescale 1ns/1ps", ""]
    for cell in sorted(used):
        if cell in cells:
            models.append(cell_model(cell, cells[cell]))
        elif cell.startswith(PHYSICAL_ONLY):
            models.append(f"module {cell} ();\nendmodule")
        else:
            raise CheckError(f"{cell} is in no Liberty file")
    (OUT / "cells.v").write_text("\n\n".join(models) + "\n")

    traced = chains(modules, cells)
    with open(OUT / "chains.hex", "w") as stream:
        for index, length, polarity, _flops in traced:
            stream.write(f"{polarity:01x}{length:04x}\n")
    with open(OUT / "chains.txt", "w") as stream:
        for level, (stage, path) in netlists.items():
            stream.write(f"netlist {level} {stage} {os.path.relpath(path, ROOT)}\n")
        for index, length, polarity, flops in traced:
            stream.write(f"chain {index} {length} {polarity} {flops[0] if flops else '-'} {flops[-1] if flops else '-'}\n")
        staging = grades.staging_register()
        if staging:
            register, width = staging
            found = sum(1 for *_rest, flops in traced for flop in flops if flop.lstrip("\\").startswith(register + "["))
            stream.write(f"register {register} {found} {width}\n")
    files = [OUT / "cells.v", SOURCES / "tb" / "models" / f"{SRAM}.sv", netlists["svr_lane"][1],
             netlists["svr_top"][1], SHIFT_BENCH]
    for path in files[1:]:
        if not path.exists():
            raise CheckError(f"{path} is missing")
    (OUT / "files.f").write_text("\n".join(str(path) for path in files) + f"\n+chains={OUT / 'chains.hex'}\n")
    print(f"scan shift: {len(traced)} chains traced, {len(used)} cell models written")
    return 0


def report():
    table = OUT / "chains.txt"
    log = OUT / "sim.log"
    if not table.exists():
        raise CheckError(f"{table} is missing: the chains were not traced")
    if not log.exists():
        raise CheckError(f"{log} is missing: the simulation did not run")
    netlists = []
    traced = {}
    registers = []
    for line in table.read_text().splitlines():
        words = line.split()
        if words[0] == "netlist":
            netlists.append(f"{words[1]} {words[2]} ({words[3]})")
        elif words[0] == "register":
            registers.append((words[1], int(words[2]), int(words[3])))
        else:
            traced[int(words[1])] = (int(words[2]), int(words[3]), words[4], words[5])
    results = {}
    verdict = None
    for line in log.read_text().splitlines():
        match = re.match(r"scan chain (\d+) length (\d+) polarity (\d) compared (\d+) mismatches (\d+)$", line)
        if match:
            index, length, polarity, compared, mismatches = (int(value) for value in match.groups())
            results[index] = (length, polarity, compared, mismatches)
        match = re.match(r"scan (PASS|FAIL)$", line)
        if match:
            verdict = match.group(1)
    print("scan shift through every chain of svr_top with the lane netlists inside, "
          "netlists: " + ", ".join(netlists))
    print(f"{'chain':>5} {'scan_in':9} {'flops':>5} {'inverted':>8} {'compared':>8} {'mismatches':>10}  result")
    failed = []
    for index in range(TOP_CHAINS):
        length, polarity, _first, _last = traced[index]
        owner = f"u_lane{index // LANE_CHAINS}" if index < 32 else "svr_top"
        if index not in results:
            failed.append(index)
            print(f"{index:5d} {owner:9} {length:5d} {'yes' if polarity else 'no':>8} {'-':>8} {'-':>10}  not simulated")
            continue
        sim_length, sim_polarity, compared, mismatches = results[index]
        good = (sim_length, sim_polarity) == (length, polarity) and compared > 0 and mismatches == 0 \
            and length <= MAX_CHAIN
        if not good:
            failed.append(index)
        print(f"{index:5d} {owner:9} {length:5d} {'yes' if polarity else 'no':>8} {compared:8d} {mismatches:10d}  "
              f"{'pass' if good else 'FAIL'}")
    short = False
    for register, found, width in registers:
        print(f"{register}: {found} of its {width} flops on the chains")
        short = short or found != width
    if verdict is None:
        print("the simulation log has no verdict line")
    ok = not failed and not short and verdict == "PASS"
    print(f"scan-shift {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    step = sys.argv[1] if len(sys.argv) == 2 else None
    try:
        if step == "prepare":
            sys.exit(prepare())
        if step == "report":
            sys.exit(report())
        print(__doc__)
        sys.exit(2)
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"cannot run: {error!r}" if not isinstance(error, CheckError) else f"cannot run: {error}")
        print("scan-shift FAIL")
        sys.exit(1)
