#!/usr/bin/env python3
"""Usage: check_floorplan.py svr_lane|svr_top [DEF [LANE_LEF]]

DEF defaults to build/LEVEL/place/LEVEL.def, and LANE_LEF to the routed lane's abstract. The exit code is 0
only if every check ran and passed.
"""

import os
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import grades  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
UTILIZATION_TOLERANCE = 2.0
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN"}
REPEATERS = ("BUF", "INV", "HB")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"pass {message}")


def settings(level):
    return grades.settings(level)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": []}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((int(x), int(y), int(count_x), int(step_x)))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"][name] = (master, int(x), int(y), orient)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for statement in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", statement)
        if not name or "SPECIAL" in statement:
            continue
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if layer and place:
            design["pins"][name.group(1)] = (layer.group(1), int(place.group(1)), int(place.group(2)))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for statement in section.split(";\n"):
        name = re.search(r"-\s+(\S+)", statement)
        if name:
            design["nets"][name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)

    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if blockages:
        for match in re.finditer(r"-\s+(LAYER (\S+)|PLACEMENT)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1)):
            kind = match.group(2) or "PLACEMENT"
            design["blockages"].append((kind, *(int(value) for value in match.groups()[2:])))
    return design


def boxes(design, sizes):
    dbu = design["dbu"]
    result = {}
    for name, (master, x, y, orient) in design["components"].items():
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        result[name] = (x / dbu, y / dbu, x / dbu + width, y / dbu + height)
    return result


def core_box(design):
    dbu = design["dbu"]
    x0 = min(row[0] for row in design["rows"]) / dbu
    y0 = min(row[1] for row in design["rows"]) / dbu
    x1 = max(row[0] + row[2] * row[3] for row in design["rows"]) / dbu
    y1 = max(row[1] for row in design["rows"]) / dbu + 0.27
    return x0, y0, x1, y1


def check_utilization(design, sizes, box_of, values, partitions):
    x0, y0, x1, y1 = core_box(design)
    core = (x1 - x0) * (y1 - y0)
    used = 0.0
    partition_area = 0.0
    for name, (master, *_rest) in design["components"].items():
        width, height = sizes[master]
        if master in partitions:
            partition_area += width * height
        else:
            used += width * height
    utilization = 100.0 * used / (core - partition_area)
    target = 100.0 * float(values["target_utilization"])
    message = f"utilization {utilization:.2f}% of the free core, target {target:.0f} +- {UTILIZATION_TOLERANCE:.0f}"
    if abs(utilization - target) <= UTILIZATION_TOLERANCE:
        passed(message)
    else:
        fail(message)


def check_routing_layers(level, values):
    limits = ROOT / "signoff" / f"{grades.level_name(level)}.limits.toml"
    if not limits.exists():
        limits = ROOT / "signoff" / f"{level}.limits.toml"
    limits = tomllib.loads(limits.read_text())
    top_layer = limits["routing"]["top_layer"]
    for key in ("routing_layers", "clock_routing_layers"):
        highest = values[key].split("-")[1]
        message = f"{key} {values[key]} stays at or under {top_layer}"
        if LAYER_ORDER.index(highest) <= LAYER_ORDER.index(top_layer):
            passed(message)
        else:
            fail(message)


def overlaps(a, b, margin=0.0):
    return a[0] < b[2] + margin and b[0] < a[2] + margin and a[1] < b[3] + margin and b[1] < a[3] + margin


def check_keepouts(design, sizes, box_of):
    macros = {name: box_of[name] for name, (master, *_rest) in design["components"].items()
              if master not in CELL_MASTERS}
    intruders = []
    for name, (master, *_rest) in design["components"].items():
        if master not in CELL_MASTERS:
            continue
        cell = box_of[name]
        for macro_name, macro in macros.items():
            if overlaps(cell, macro, -0.001):
                intruders.append(f"{name} in {macro_name}")
    keepouts = [tuple(value / design["dbu"] for value in blockage[1:]) for blockage in design["blockages"]
                 if blockage[0] == "PLACEMENT"]
    for name, (master, *_rest) in design["components"].items():
        if master in CELL_MASTERS and any(overlaps(box_of[name], keepout, -0.001) for keepout in keepouts):
            intruders.append(f"{name} in a placement keep-out")
    names = list(macros)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlaps(macros[first], macros[second], -0.001):
                intruders.append(f"{first} on {second}")
    message = f"no cell or macro inside another macro ({len(macros)} macros) or a placement keep-out ({len(keepouts)})"
    if intruders:
        fail(message + ": " + ", ".join(intruders[:5]))
    else:
        passed(message)


def pin_side(design, pin):
    layer, x, y = design["pins"][pin]
    x0, y0, x1, y1 = design["die"]
    if y <= y0 + 200:
        return "south", layer, x / design["dbu"]
    if y >= y1 - 200:
        return "north", layer, x / design["dbu"]
    if x <= x0 + 200:
        return "west", layer, y / design["dbu"]
    if x >= x1 - 200:
        return "east", layer, y / design["dbu"]
    return "inside", layer, x / design["dbu"]


def check_pins(design, rules):
    wrong = []
    for pin in design["pins"]:
        for pattern, side, layer, span in rules:
            if re.fullmatch(pattern, pin):
                found_side, found_layer, along = pin_side(design, pin)
                if found_side != side or found_layer != layer:
                    wrong.append(f"{pin} on {found_side} {found_layer}, not {side} {layer}")
                elif span and not span(pin, along):
                    wrong.append(f"{pin} at {along:.2f} um along the {side} edge")
                break
        else:
            wrong.append(f"{pin} has no rule")
    message = f"{len(design['pins'])} pins on their edges and layers"
    if wrong:
        fail(message + ": " + "; ".join(wrong[:8]) + (f" and {len(wrong) - 8} more" if len(wrong) > 8 else ""))
    else:
        passed(message)


def tie_nets(design):
    """Nets driven by a tie cell, and the spare clusters' own low nets."""
    found = {net for net in design["nets"] if re.fullmatch(r"spare_\w+_low", net)}
    for net, terms in design["nets"].items():
        for component, pin in terms:
            master = design["components"].get(component, ("",))[0]
            if pin in ("H", "L") and master.startswith(("TIEHI", "TIELO")):
                found.add(net)
    return found


def idle_spares(design):
    """Spare flops whose clock pin is on a tie net, which join a chain only once an ECO connects their clock."""
    idle = set()
    for net in tie_nets(design):
        for component, pin in design["nets"][net]:
            master = design["components"].get(component, ("",))[0]
            if pin == "CLK" and component.startswith("spare_") and master.startswith("SDFH"):
                idle.add(component)
    return idle


def check_chains(design, in_ports, out_ports, max_length):
    loads = {}
    drivers = {}
    for net, terms in design["nets"].items():
        for component, pin in terms:
            if component == "PIN":
                if pin in out_ports:
                    loads.setdefault(net, []).append(("PIN", pin))
                else:
                    drivers[net] = ("PIN", pin)
            elif pin in OUTPUT_PINS:
                drivers[net] = (component, pin)
            else:
                loads.setdefault(net, []).append((component, pin))
    output_net = {}
    for net, (component, pin) in drivers.items():
        output_net[component] = net
    masters = design["components"]

    def next_element(net):
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            for component, pin in loads.get(current, []):
                if component == "PIN":
                    found.append(("PIN", pin))
                    continue
                master = masters[component][0]
                if master.startswith("SDFH") and pin == "SI":
                    found.append((component, "flop"))
                elif master.startswith("DLL") and pin == "D":
                    found.append((component, "latch"))
                elif master.startswith(REPEATERS) and component in output_net:
                    pending.append(output_net[component])
        return found

    scan_flops = {name for name, (master, *_rest) in masters.items() if master.startswith("SDFH")}
    scan_flops -= idle_spares(design)
    seen = set()
    problems = []
    lengths = []
    chain_lengths = {}
    for in_port, out_port in zip(in_ports, out_ports):
        net = next((n for n, d in drivers.items() if d == ("PIN", in_port)), None)
        if net is None:
            problems.append(f"{in_port} drives nothing")
            continue
        length = 0
        previous = None
        while True:
            found = next_element(net)
            if len(found) != 1:
                problems.append(f"{in_port}: {len(found)} successors after {previous or in_port}")
                break
            component, kind = found[0]
            if component == "PIN":
                if kind != out_port:
                    problems.append(f"{in_port} ends at {kind}, not {out_port}")
                if previous and previous.endswith("u_stage1"):
                    problems.append(f"{in_port} ends on the synchronizer stage {previous}")
                break
            if kind == "flop":
                if component in seen:
                    problems.append(f"{component} twice in the chains")
                    break
                if previous and previous.endswith("u_stage1") and component != previous[:-1] + "2":
                    problems.append(f"{previous} is followed by {component}, not its second stage")
                seen.add(component)
                length += 1
                previous = component
            net = output_net.get(component)
            if net is None:
                problems.append(f"{component} drives nothing")
                break
        lengths.append(length)
        chain_lengths[in_port] = length
        if length > max_length:
            problems.append(f"{in_port} has {length} flops, over {max_length}")
    missing = scan_flops - seen
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    message = f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, at most {max_length}"
    if problems:
        fail(message + ": " + "; ".join(problems[:6]))
    else:
        passed(message)
    return chain_lengths


def bits(bus, first, count):
    return {f"{bus}[{bit}]" for bit in range(first, first + count)}


def lane_rules(design):
    x0, _, x1, _ = design["die"]
    centre = (x0 + x1) / 2 / design["dbu"]
    return [
        (r"clk_sample", "north", "M5", lambda pin, along: abs(along - centre) <= 1.0),
        (r"stokes_.*", "south", "M5", None),
        (r".*", "north", "M5", None),
    ]


def block_spans(design, box_of, values):
    """The span along the north edge that each blk_data bit must lie in: over its SRAM, or, where the settings give a
    block_pin_span, over that width at the end of the edge of the SRAM's group."""
    _master, names, words = grades.sram_plan()
    core_x0, _, core_x1, _ = core_box(design)
    width = float(values["block_pin_span"]) if "block_pin_span" in values else None
    spans = {}
    for index, name in names.items():
        if width is not None:
            span = (core_x0, core_x0 + width) if index % 4 < 2 else (core_x1 - width, core_x1)
        elif name in box_of:
            span = (box_of[name][0], box_of[name][2])
        else:
            continue
        for word in words[index]:
            for pin in bits("blk_data", grades.WORD_BITS * word, grades.WORD_BITS):
                spans[pin] = span
    return spans


def top_rules(design, box_of, values):
    x0, _, x1, _ = design["die"]
    centre = (x0 + x1) / 2 / design["dbu"]
    spans = block_spans(design, box_of, values)
    for name, box in box_of.items():
        lane = re.fullmatch(r"u_lane(\d+)", name)
        if lane:
            index = int(lane.group(1))
            for pin in bits("stokes_data", 128 * index, 128) | bits("stokes_valid", index, 1):
                spans[pin] = (box[0], box[2])

    def within(pin, along):
        span = spans.get(pin)
        return span is not None and span[0] <= along <= span[1]

    def centre_near(pin, along):
        return abs(along - centre) <= 10.0

    east = r"scan_(in|out)\[(1[6-9]|2[0-9]|3[0-1]|3[6-9])\]"
    return [
        (r"clk_sample|rst_sample_n", "south", "M5", centre_near),
        (r"stokes_.*", "south", "M5", within),
        (r"blk_data\[\d+\]", "north", "M5", within),
        (r"blk_clk|blk_valid|blk_start", "north", "M5", centre_near),
        (east, "east", "M4", None),
        (r"ahb_.*|clk_fabric|clk_scan|test_mode|scan_en|scan_(in|out)\[\d+\]", "west", "M4", None),
    ]


def pin_box(path, master):
    """The outline of the signal pins of a macro in its own frame, and the macro's size."""
    text = Path(path).read_text()
    body = re.search(rf"^MACRO {re.escape(master)}\s*$(.*?)^END {re.escape(master)}\s*$", text, re.S | re.M)
    if not body:
        raise ValueError(f"{path} has no macro {master}")
    width, height = (float(value) for value in re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1)).groups())
    xs, ys = [], []
    for _pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body.group(1), re.S | re.M):
        if re.search(r"USE (POWER|GROUND)", pin_body):
            continue
        for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", pin_body):
            x0, y0, x1, y1 = (float(value) for value in rect)
            xs += [x0, x1]
            ys += [y0, y1]
    if not xs:
        raise ValueError(f"{master} has no signal pin in {path}")
    return (min(xs), min(ys), max(xs), max(ys)), (width, height)


# a point of a macro's own frame in the placed frame of each orientation, for a macro of width w and height h
PLACED = {
    "N": lambda x, y, w, h: (x, y), "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y), "FS": lambda x, y, w, h: (x, h - y),
    "W": lambda x, y, w, h: (h - y, x), "E": lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x), "FE": lambda x, y, w, h: (h - y, w - x),
}


def pin_side_of(pins, orient):
    """The side of the placed macro along which all its signal pins lie, or "no single" side."""
    (x0, y0, x1, y1), (width, height) = pins
    corners = [PLACED[orient](x, y, width, height) for x, y in ((x0, y0), (x1, y1))]
    low_x, high_x = sorted(corner[0] for corner in corners)
    low_y, high_y = sorted(corner[1] for corner in corners)
    placed_width, placed_height = (height, width) if orient in ("W", "E", "FW", "FE") else (width, height)
    edge = 0.001
    if low_x <= edge and high_x < placed_width / 2:
        return "west"
    if high_x >= placed_width - edge and low_x > placed_width / 2:
        return "east"
    if low_y <= edge and high_y < placed_height / 2:
        return "south"
    if high_y >= placed_height - edge and low_y > placed_height / 2:
        return "north"
    return "no single"


def check_top_macros(design, box_of, values):
    problems = []
    lanes = sorted((box_of[name], name) for name in box_of if re.fullmatch(r"u_lane\d+", name))
    orients = {name: design["components"][name][3] for name in design["components"]}
    max_channel = float(values["max_lane_channel"])
    if len(lanes) != 4:
        problems.append(f"{len(lanes)} lanes")
    for (box, name) in lanes:
        if orients[name] != "N":
            problems.append(f"{name} is {orients[name]}")
        if abs(box[1] - lanes[0][0][1]) > 0.001:
            problems.append(f"{name} is out of the row")
    for (left, left_name), (right, right_name) in zip(lanes, lanes[1:]):
        channel = right[0] - left[2]
        if not 0 < channel <= max_channel:
            problems.append(f"channel {left_name}-{right_name} is {channel:.2f} um")
    core = core_box(design)
    band = int(values["lane_band_rows"]) * 0.27
    if lanes and abs(lanes[0][0][1] - core[1] - band) > 0.001:
        problems.append(f"the lanes stand {lanes[0][0][1] - core[1]:.2f} um above the core's south edge, not {band:.2f}")

    master, names, _words = grades.sram_plan()
    srams = {index: name for index, name in names.items() if name in box_of}
    strays = sorted(name for name, (cell, *_rest) in design["components"].items()
                    if cell == master and name not in names.values())
    if strays:
        problems.append(f"{len(strays)} {master} macros outside the plan, such as {strays[0]}")
    pins = pin_box(PLATFORM / "lef" / f"{master}.lef", master)
    die_centre = (design["die"][0] + design["die"][2]) / 2 / design["dbu"]
    lane_top = max((box[3] for box, _ in lanes), default=0)
    for index, name in srams.items():
        box = box_of[name]
        lane = index % 4
        west = box[2] <= die_centre
        if west != (lane < 2):
            problems.append(f"{name} of lane {lane} is in the wrong group")
        if box[1] < lane_top:
            problems.append(f"{name} is below the lanes' north edge")
    for index in range(len(names)):
        if index % 8 >= 4:
            continue
        west_name, east_name = srams.get(index), srams.get(index + 4)
        if not west_name or not east_name:
            problems.append(f"SRAM pair {index}/{index + 4} missing")
            continue
        if orients[west_name] != "S" or orients[east_name] != "FS":
            problems.append(f"pair {index}/{index + 4} is {orients[west_name]}/{orients[east_name]}, not S (R180) / FS (MX)")
        for name, facing in ((west_name, "east"), (east_name, "west")):
            side = pin_side_of(pins, orients[name])
            if side != facing:
                problems.append(f"{name} has its pins on its {side} side, away from the pair's channel")
        channel = box_of[east_name][0] - box_of[west_name][2]
        if channel <= 0:
            problems.append(f"pair {index}/{index + 4} does not face across a channel")
    message = (f"{len(lanes)} lanes in a row {band:.2f} um above the core's south edge with channels of at most "
               f"{max_channel:.0f} um, {len(srams)} SRAMs in facing pairs")
    if problems:
        fail(message + ": " + "; ".join(problems[:6]))
    else:
        passed(message)


def check_reserved_tracks(design, values):
    layer = values["reserved_layer"]
    period = int(values["reserved_track_period"])
    x0, y0, x1, y1 = design["die"]
    pitch = 64
    tracks = (x1 - x0) // pitch
    # a kept track's keep-out stops short of the supply straps that it passes, so it may come in pieces
    kept = {}
    for rect in design["blockages"]:
        if rect[0] == layer:
            kept.setdefault((rect[1] + rect[3]) // 2, []).append((rect[2], rect[4]))
    phases = {centre % (period * pitch) for centre in kept}
    full = sum(1 for spans in kept.values() if min(a for a, _ in spans) <= y0 and max(b for _, b in spans) >= y1)
    message = (f"{len(kept)} {layer} tracks kept for {tracks} tracks, one in {period}, in {len(phases)} phase, "
               f"{full} of them from die edge to die edge")
    if len(kept) >= tracks // period and len(phases) == 1 and full == len(kept):
        passed(message)
    else:
        fail(message)


def main():
    if len(sys.argv) not in (2, 3, 4) or sys.argv[1] not in ("svr_lane", "svr_top"):
        print(__doc__)
        return 2
    level = sys.argv[1]
    def_path = Path(sys.argv[2]) if len(sys.argv) >= 3 else ROOT / "build" / level / "place" / f"{level}.def"
    values = settings(level)
    lefs = list((PLATFORM / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs.append(PLATFORM / "lef" / f"{grades.sram_master()}.lef")
    lane_lef = Path(sys.argv[3]) if len(sys.argv) == 4 else ROOT / "build" / "svr_lane" / "views" / "svr_lane.lef"
    if level == "svr_top":
        lefs.append(lane_lef)
    sizes = lef_sizes(lefs)
    global CELL_MASTERS
    CELL_MASTERS = {name for name in sizes if "ASAP7" in name}
    design = read_def(def_path)
    box_of = boxes(design, sizes)
    partitions = {"svr_lane"} if level == "svr_top" else set()

    check_utilization(design, sizes, box_of, values, partitions)
    check_routing_layers(level, values)
    check_keepouts(design, sizes, box_of)
    max_length = int(values["max_chain_length"])
    if level == "svr_lane":
        chains = range(8)
        check_pins(design, lane_rules(design))
    else:
        chains = range(32, 40)
        check_pins(design, top_rules(design, box_of, values))
        check_top_macros(design, box_of, values)
        check_reserved_tracks(design, values)
    check_chains(design, [f"scan_in[{chain}]" for chain in chains], [f"scan_out[{chain}]" for chain in chains], max_length)

    print(f"{level}: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL the check could not run: {error!r}")
        sys.exit(1)
