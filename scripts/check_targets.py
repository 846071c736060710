#!/usr/bin/env python3
"""Usage: check_targets.py [--loop-log FILE] [--used-spares FILE ...] [--func-sdc LEVEL=FILE] [--timer COMMAND]

Holds the placed and routed levels to the specification's area, channel, threshold-voltage, scan, M7, spare cell
and loop targets, and each level's constraints to the setup uncertainty rule. The exit code is 0 only if every
target was measured and met.

--used-spares names a CSV with a column instance: the top's spares that an ECO took into use, whose inputs are
no longer tied; it is given once for each ECO on the layout. --func-sdc times a level with other functional constraints than its own. The timer is CHECK_TIMER
from the environment or from tools/checks.mk unless given.
"""

import argparse
import bisect
import contextlib
import csv
import io
import math
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan as floorplan  # noqa: E402
import grades  # noqa: E402

ROOT = floorplan.ROOT
GRADE = os.environ.get("GRADE", "")
BUILD = ROOT / os.environ.get("CHECKS_BUILD", f"build/{GRADE}/view" if GRADE else "build")
CHECKS = ROOT / os.environ.get("CHECKS", BUILD / "checks")
OUT = CHECKS / "targets"
LOOP_LOG = BUILD / "signoff" / "svr_top" / "bench" / "run.test=loop.log"

# limits of the specification
UTILIZATION = {"svr_lane": 58.0, "svr_top": 52.0}
UTILIZATION_TOLERANCE = 2.0
MAX_CHANNEL = 12.0
MAX_SLVT_PCT = 25.0
MAX_CHAIN = 400
MAX_LOOP_CYCLES = 28

# share of the reserved tracks open over the full height, as in the hand-off abstract of release 1.1 (1,027 of
# 1,200; Opaleye-SVR integration notes, Routing over the block); a narrower die has fewer tracks, so the share
# holds rather than the count
MIN_OPEN_SHARE = 0.856

PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")

# spare clusters, by role, and the reach from a register to the nearest cluster in um
SPARE_ROLES = {
    "flop": "SDFHx1_ASAP7_75t_R", "nand2_0": "NAND2xp5_ASAP7_75t_R", "nand2_1": "NAND2xp5_ASAP7_75t_R",
    "nor2_0": "NOR2xp33_ASAP7_75t_R", "nor2_1": "NOR2xp33_ASAP7_75t_R", "inv_0": "INVx1_ASAP7_75t_R",
    "inv_1": "INVx1_ASAP7_75t_R", "aoi22": "AOI22xp5_ASAP7_75t_R", "oai22": "OAI22xp33_ASAP7_75t_R",
    "xor2": "XOR2xp5_ASAP7_75t_R", "buf": "BUFx2_ASAP7_75t_R", "tiehi": "TIEHIx1_ASAP7_75t_R",
    "tielo": "TIELOx1_ASAP7_75t_R",
}
SPARE_REACH = {"svr_lane": 15.0, "svr_top": 20.0}
SPARE = re.compile(r"spare_(\d+)_(\w+)")
REGISTERS = ("DFF", "ASYNC_DFF", "SDF", "DHL", "DLL")
# the floorplan writes the inventory's orientations with the database's names
ORIENT_NAMES = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}

# setup uncertainty as a share of the period of each class's clock, where clk_half_out counts as clk_half
UNCERTAINTY_SHARE = 0.03
RATIOS = {"clk_sample": "clk_sample", "clk_half": "clk_half", "clk_half_out": "clk_half", "clk_quarter": "clk_quarter"}
PATH_CLASSES = {
    ("svr_lane", "func"): ("within clk_sample", "within clk_quarter", "across ratios"),
    ("svr_lane", "shift"): ("within clk_scan",),
    ("svr_top", "func"): ("within clk_sample", "within clk_half", "within clk_quarter", "across ratios",
                          "within clk_fabric"),
    ("svr_top", "shift"): ("within clk_scan",),
}
TIMER_TIMEOUT = 900

rows = []
notes = []


def record(target, level, stage, measured, limit, good):
    rows.append((target, level, stage, measured, limit, "pass" if good else "FAIL"))


def not_measured(target, level, stage, reason):
    rows.append((target, level, stage, "not measured", "", "FAIL"))
    notes.append(f"{target}, {level} {stage}: {reason}")


def layouts(level):
    found = {}
    for stage in ("place", "final"):
        path = BUILD / level / stage / f"{level}.def"
        if path.exists():
            found[stage] = path
    return found


def unrouted_copy(path):
    """The DEF without its wiring, which the floorplan reader would take for connections."""
    text = path.read_text()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise ValueError(f"{path} has no NETS section")
    nets = re.sub(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b[^;]*", "", text[start:end])
    copy = OUT / f"{path.parent.parent.name}.{path.parent.name}.unrouted.def"
    copy.write_text(text[:start] + nets + text[end:])
    return copy, text


def lef_files():
    lefs = list((floorplan.PLATFORM / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs.append(floorplan.PLATFORM / "lef" / f"{grades.sram_master()}.lef")
    lane_lef = BUILD / "svr_lane" / "views" / "svr_lane.lef"
    if not lane_lef.exists():
        raise FileNotFoundError(lane_lef)
    lefs.append(lane_lef)
    return lefs


def lef_pins(lefs):
    """The direction of every signal pin of each macro."""
    pins = {}
    for path in lefs:
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", Path(path).read_text(), re.S | re.M):
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                if direction and not (use and use.group(1) in ("POWER", "GROUND")):
                    pins.setdefault(name, {})[pin] = direction.group(1)
    return pins


def utilization(design, sizes):
    x0, y0, x1, y1 = floorplan.core_box(design)
    core = (x1 - x0) * (y1 - y0)
    used = 0.0
    partitions = 0.0
    for master, *_rest in design["components"].values():
        width, height = sizes[master]
        if master == "svr_lane":
            partitions += width * height
        elif not master.startswith(PHYSICAL_ONLY[:2]):
            used += width * height
    return 100.0 * used / (core - partitions)


def slvt_share(design):
    counts = {"R": 0, "L": 0, "SL": 0}
    for master, *_rest in design["components"].values():
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if match and not master.startswith(PHYSICAL_ONLY):
            counts[match.group(1)] += 1
    total = sum(counts.values())
    return 100.0 * counts["SL"] / total, counts["SL"], total


def channels(design, sizes):
    boxes = floorplan.boxes(design, sizes)
    lanes = sorted((boxes[name], name) for name in boxes if re.fullmatch(r"u_lane\d", name))
    if len(lanes) != 4:
        raise ValueError(f"{len(lanes)} lanes in the top")
    return [(f"{left_name}-{right_name}", right[0] - left[2])
            for (left, left_name), (right, right_name) in zip(lanes, lanes[1:])]


def chain_lengths(design, level):
    first = 0 if level == "svr_lane" else 32
    ports = range(first, first + 8)
    before = len(floorplan.failures)
    with contextlib.redirect_stdout(io.StringIO()) as text:
        lengths = floorplan.check_chains(design, [f"scan_in[{port}]" for port in ports],
                                         [f"scan_out[{port}]" for port in ports], MAX_CHAIN)
    problems = text.getvalue().strip() if len(floorplan.failures) > before else ""
    return lengths, problems


def reserved_settings():
    """The reserved layer and its period, from the top's settings and the grade's own, which may override them."""
    values = grades.settings("svr_top")
    for name in ("reserved_layer", "reserved_track_period"):
        if name not in values:
            raise ValueError(f"flow/svr_top/settings.tcl sets no {name}")
    return values["reserved_layer"], int(values["reserved_track_period"])


def layer_rules(layer, dbu):
    """Default width and the spacing table (width, spacing) of a routing layer, from the technology LEF."""
    lef = (floorplan.PLATFORM / "lef" / "asap7_tech_1x_201209.lef").read_text()
    body = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", lef, re.S | re.M)
    if not body:
        raise ValueError(f"the technology LEF has no layer {layer}")
    width = re.search(r"^\s*WIDTH ([\d.]+) ;", body.group(1), re.M)
    spacing = re.search(r"^\s*SPACING ([\d.]+) ;", body.group(1), re.M)
    if not width or not spacing:
        raise ValueError(f"{layer} has no width or spacing in the technology LEF")
    table = [(0, round(float(spacing.group(1)) * dbu))]
    rows = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+[\d.]+\s+(.*?);", body.group(1), re.S)
    if rows:
        for low, value in re.findall(r"WIDTH\s+([\d.]+)\s+([\d.]+)", rows.group(1)):
            table.append((round(float(low) * dbu), round(float(value) * dbu)))
    return round(float(width.group(1)) * dbu), sorted(table)


def via_shapes(text, layer, dbu):
    """Rectangles of each via on the layer, relative to the via's origin, from the technology LEF and the DEF; a via
    without a shape there has an empty list."""
    shapes = {}
    lef = (floorplan.PLATFORM / "lef" / "asap7_tech_1x_201209.lef").read_text()
    for name, body in re.findall(r"^VIA (\S+).*?$(.*?)^END \1", lef, re.S | re.M):
        shapes[name] = []
        current = None
        for line in body.splitlines():
            match = re.match(r"\s*LAYER (\S+) ;", line)
            if match:
                current = match.group(1)
            match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if match and current == layer:
                shapes.setdefault(name, []).append(tuple(round(float(value) * dbu) for value in match.groups()))
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for statement in section.group(1).split(";") if section else []:
        name = re.search(r"-\s+(\S+)", statement)
        if not name:
            continue
        shapes[name.group(1)] = []
        rects = re.findall(rf"\+\s*RECT\s+{layer}\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if rects:
            shapes[name.group(1)] = [tuple(int(value) for value in rect) for rect in rects]
        if "VIARULE" not in statement:
            continue
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", statement)
        if not layers or layer not in layers.groups():
            continue

        def numbers(keyword, count, default):
            match = re.search(rf"\+\s*{keyword}" + r"\s+(-?\d+)" * count, statement)
            return [int(value) for value in match.groups()] if match else default

        cut_x, cut_y = numbers("CUTSIZE", 2, None)
        space_x, space_y = numbers("CUTSPACING", 2, None)
        enclosure = numbers("ENCLOSURE", 4, None)
        rows, columns = numbers("ROWCOL", 2, [1, 1])
        origin = numbers("ORIGIN", 2, [0, 0])
        offset = numbers("OFFSET", 4, [0, 0, 0, 0])
        top = layers.group(2) == layer
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2 + enclosure[2 if top else 0]
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2 + enclosure[3 if top else 1]
        centre_x = origin[0] + offset[2 if top else 0]
        centre_y = origin[1] + offset[3 if top else 1]
        shapes[name.group(1)] = [(centre_x - half_x, centre_y - half_y, centre_x + half_x, centre_y + half_y)]
    return shapes


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")
TOKEN = re.compile(r"\(|\)|;|[^\s();]+")


def layer_shapes(text, layer, dbu, width):
    """Every rectangle on the layer in the special and the regular nets, (supply, net, x0, y0, x1, y1), and the
    count of signal wires on it.

    Special wires end at their points unless a point carries an extension, and regular wires run half their width
    beyond them, as DEF defines."""
    vias = via_shapes(text, layer, dbu)
    rules = {}
    section = re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES", text, re.S | re.M)
    for statement in section.group(1).split(";") if section else []:
        name = re.search(r"-\s+(\S+)", statement)
        rule = re.search(rf"\+\s*LAYER\s+{layer}\s+WIDTH\s+(\d+)", statement)
        if name and rule:
            rules[name.group(1)] = int(rule.group(1))
    shapes = []
    wires = 0
    for supply, heading in ((True, "SPECIALNETS"), (False, "NETS")):
        section = re.search(rf"^{heading} \d+ ;(.*?)^END {heading}", text, re.S | re.M)
        if not section:
            if supply:
                continue
            raise ValueError("the routed top has no NETS section")
        words = TOKEN.findall(section.group(1))
        index = 0
        while index < len(words):
            if words[index] != "-":
                raise ValueError(f"{heading}: unexpected {words[index]!r} where a net begins")
            end = words.index(";", index)
            net = words[index + 1]
            statement = words[index + 2:end]
            index = end + 1
            rule = re.search(r"\+ NONDEFAULTRULE (\S+)", " ".join(statement))
            net_width = rules.get(rule.group(1), width) if rule and not supply else width
            position = 0
            while position < len(statement):
                if statement[position] == "+" and position + 1 < len(statement) and statement[position + 1] in WIRING:
                    position += 3 if statement[position + 1] == "SHIELD" else 2
                elif statement[position] == "NEW":
                    position += 1
                else:
                    if statement[position] == "+" and statement[position + 1] in ("RECT", "POLYGON") and supply:
                        wire_layer = statement[position + 2]
                        points = []
                        position += 3
                        while position < len(statement) and statement[position] == "(":
                            points.append((int(statement[position + 1]), int(statement[position + 2])))
                            position += 4
                        if wire_layer == layer:
                            xs, ys = [point[0] for point in points], [point[1] for point in points]
                            shapes.append((supply, net, min(xs), min(ys), max(xs), max(ys)))
                        continue
                    position += 1
                    continue
                wire_layer = statement[position]
                position += 1
                wires += wire_layer == layer and not supply
                wire_width = net_width
                if supply:
                    wire_width = int(statement[position])
                    position += 1
                while position < len(statement):
                    if statement[position] == "TAPER":
                        wire_width = width
                        position += 1
                    elif statement[position] == "TAPERRULE":
                        wire_width = rules.get(statement[position + 1], width)
                        position += 2
                    elif statement[position] == "STYLE":
                        position += 2
                    elif statement[position] == "+" and statement[position + 1] in ("SHAPE", "STYLE", "MASK"):
                        position += 3
                    else:
                        break
                x = y = None
                previous = None
                while position < len(statement) and statement[position] not in ("NEW", "+", ";"):
                    word = statement[position]
                    if word == "(":
                        close = statement.index(")", position)
                        values = statement[position + 1:close]
                        position = close + 1
                        x = x if values[0] == "*" else int(values[0])
                        y = y if values[1] == "*" else int(values[1])
                        extension = int(values[2]) if len(values) > 2 else (0 if supply else wire_width // 2)
                        if previous is not None and wire_layer == layer:
                            (x_a, y_a, ext_a), half = previous, wire_width / 2
                            if x_a == x:
                                shapes.append((supply, net, x - half, min(y_a, y) - (ext_a if y_a < y else extension),
                                               x + half, max(y_a, y) + (extension if y_a < y else ext_a)))
                            else:
                                shapes.append((supply, net, min(x_a, x) - (ext_a if x_a < x else extension), y - half,
                                               max(x_a, x) + (extension if x_a < x else ext_a), y + half))
                        previous = (x, y, extension)
                    elif word == "RECT":
                        low_x, low_y, high_x, high_y = (int(value) for value in statement[position + 2:position + 6])
                        position += 7
                        if wire_layer == layer:
                            shapes.append((supply, net, x + low_x, y + low_y, x + high_x, y + high_y))
                    elif word == "VIRTUAL":
                        x, y = int(statement[position + 2]), int(statement[position + 3])
                        previous = (x, y, 0 if supply else wire_width // 2)
                        position += 5
                    elif word == "MASK":
                        position += 2
                    else:
                        position += 1
                        orientation = "N"
                        if position < len(statement) and statement[position] in ORIENTATIONS:
                            orientation = statement[position]
                            position += 1
                        columns, rows, step_x, step_y = 1, 1, 0, 0
                        if position < len(statement) and statement[position] == "DO":
                            columns, rows = int(statement[position + 1]), int(statement[position + 3])
                            step_x, step_y = int(statement[position + 5]), int(statement[position + 6])
                            position += 7
                        if x is None:
                            raise ValueError(f"{heading} {net}: via {word} before any point")
                        if word not in vias:
                            raise ValueError(f"{heading} {net}: {word!r} is neither a via of the LEF or the DEF "
                                             f"nor a word of DEF wiring")
                        for rect in vias[word]:
                            corners = [ORIENTATIONS[orientation](*corner) for corner in
                                       ((rect[0], rect[1]), (rect[2], rect[3]))]
                            for column in range(columns):
                                for row in range(rows):
                                    origin_x, origin_y = x + column * step_x, y + row * step_y
                                    shapes.append((supply, net,
                                                   origin_x + min(corner[0] for corner in corners),
                                                   origin_y + min(corner[1] for corner in corners),
                                                   origin_x + max(corner[0] for corner in corners),
                                                   origin_y + max(corner[1] for corner in corners)))
                        previous = (x, y, 0 if supply else wire_width // 2)
    return shapes, wires


def reserved_tracks(text, design, layer, period):
    """Tracks of the reserved layer and the metal on or beside each of them.

    A reserved track is every period-th track of the layer from the first, as the floorplan keeps them. A track is
    kept where the floorplan's obstructions cover it from die edge to die edge, and open where it is kept and no
    metal lies within the layer's spacing of a wire on it."""
    dbu = design["dbu"]
    xs = set()
    for start, count, step in re.findall(rf"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER {layer} ;", text, re.M):
        xs.update(int(start) + index * int(step) for index in range(int(count)))
    if not xs:
        raise ValueError(f"no vertical {layer} tracks in the routed top")
    tracks = sorted(xs)
    reserved = tracks[::period]
    width, spacing_table = layer_rules(layer, dbu)
    half = width / 2
    shapes, wires = layer_shapes(text, layer, dbu, width)

    def spacing(shape):
        narrow = max(width, min(shape[4] - shape[2], shape[5] - shape[3]))
        return max(value for low, value in spacing_table if low <= narrow)

    def within(positions, low, high):
        """The tracks whose wire reaches into the open span from low to high."""
        return positions[bisect.bisect_right(positions, low - half):bisect.bisect_left(positions, high + half)]

    # tracks whose centre line signal metal covers, as the check always counted them
    signal_tracks = set()
    found = {x: set() for x in reserved}
    for shape in shapes:
        supply, _net, x0, _y0, x1, _y1 = shape
        kind = "supply" if supply else "signal"
        if not supply:
            signal_tracks.update(tracks[bisect.bisect_left(tracks, x0):bisect.bisect_right(tracks, x1)])
        near = spacing(shape)
        for x in within(reserved, x0 - near, x1 + near):
            found[x].add(f"{kind}_{'on' if x + half > x0 and x - half < x1 else 'beside'}")

    die_x0, die_y0, die_x1, die_y1 = design["die"]
    blocked = {}
    for kind, x0, y0, x1, y1 in design["blockages"]:
        if kind == layer:
            for x in reserved[bisect.bisect_left(reserved, x0 + half):bisect.bisect_right(reserved, x1 - half)]:
                blocked.setdefault(x, []).append((y0, y1))

    def kept(x):
        reach = die_y0
        for low, high in sorted(blocked.get(x, [])):
            if low > reach:
                break
            reach = max(reach, high)
        return reach >= die_y1

    counts = {"signal_on": 0, "signal_beside": 0, "supply_on": 0, "supply_beside": 0, "kept": 0,
              "kept_supply": 0, "kept_signal": 0, "open": 0}
    examples = []
    for x in reserved:
        kinds = found[x]
        for name in kinds:
            counts[name] += 1
        supply = bool(kinds & {"supply_on", "supply_beside"})
        signal = bool(kinds & {"signal_on", "signal_beside"})
        is_kept = kept(x)
        counts["kept"] += is_kept
        if is_kept and (supply or signal):
            counts["kept_supply"] += supply
            counts["kept_signal"] += signal
            if len(examples) < 3:
                examples.append(f"{x / dbu:.3f} um")
        counts["open"] += is_kept and not supply and not signal
    reserved_signal = sum(1 for x in reserved if x in signal_tracks)
    return {"count": len(tracks), "used": len(signal_tracks), "reserved": len(reserved),
            "reserved_signal": reserved_signal, "wires": wires, "examples": examples, **counts}


def loop_cycles(path):
    if not path.exists():
        raise FileNotFoundError(f"no log of the bench's loop run at {path}; run the sign-off bench first "
                                f"or name the log with LOOP_LOG")
    found = re.findall(r"^FIGURE loop_cycles (\d+)\s*$", path.read_text(), re.M)
    if len(found) != 1:
        raise ValueError(f"{path} has {len(found)} FIGURE loop_cycles lines, not one")
    return int(found[0])


def inventory(level):
    """The level's spares as the floorplan placed them: instance to (cluster, master, x, y, orientation)."""
    path = BUILD / level / "floorplan" / "spares.csv"
    if not path.exists():
        raise FileNotFoundError(f"no spare inventory at {path}")
    spares = {}
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        columns = {"cluster", "instance", "master", "x_um", "y_um", "orient"}
        if not columns <= set(reader.fieldnames or []):
            raise ValueError(f"{path} lacks the columns {', '.join(sorted(columns - set(reader.fieldnames or [])))}")
        for row in reader:
            try:
                entry = (int(row["cluster"]), row["master"], float(row["x_um"]), float(row["y_um"]),
                         ORIENT_NAMES.get(row["orient"], row["orient"]))
            except (TypeError, ValueError):
                raise ValueError(f"{path} line {reader.line_num} cannot be read") from None
            if row["instance"] in spares:
                raise ValueError(f"{path} lists {row['instance']} twice")
            spares[row["instance"]] = entry
    if not spares:
        raise ValueError(f"{path} lists no spare cell")
    return spares


def spare_clusters(spares):
    """The clusters of an inventory, and what is wrong with those that are not complete."""
    roles = {}
    problems = []
    for name, (cluster, master, *_place) in spares.items():
        match = SPARE.fullmatch(name)
        if not match or int(match.group(1)) != cluster:
            problems.append(f"{name} listed in cluster {cluster}")
            continue
        role = match.group(2)
        if role not in SPARE_ROLES:
            problems.append(f"{name} has no role of a cluster")
        elif SPARE_ROLES[role] != master:
            problems.append(f"{name} is {master}")
        roles.setdefault(cluster, set()).add(role)
    for cluster, found in sorted(roles.items()):
        missing = [role for role in SPARE_ROLES if role not in found]
        if missing:
            problems.append(f"cluster {cluster} lacks {' '.join(missing)}")
    return roles, problems


def layout_spares(design):
    return {name: value for name, value in design["components"].items() if SPARE.fullmatch(name)}


def spare_reach(design, sizes):
    """The register farthest from its nearest spare cluster, from the register's centre to the cluster's
    outline: (distance, register), the count of registers and of clusters."""
    dbu = design["dbu"]

    def box(name):
        master, x, y, orient = design["components"][name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / dbu, y / dbu, x / dbu + width, y / dbu + height

    clusters = {}
    for name in layout_spares(design):
        cluster = int(SPARE.fullmatch(name).group(1))
        x0, y0, x1, y1 = box(name)
        low_x, low_y, high_x, high_y = clusters.get(cluster, (x0, y0, x1, y1))
        clusters[cluster] = (min(low_x, x0), min(low_y, y0), max(high_x, x1), max(high_y, y1))
    if not clusters:
        raise ValueError("the layout holds no spare cell")
    worst = (-1.0, "")
    registers = 0
    for name, (master, *_rest) in design["components"].items():
        if not master.startswith(REGISTERS) or SPARE.fullmatch(name):
            continue
        registers += 1
        x0, y0, x1, y1 = box(name)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        nearest = min(math.hypot(max(0.0, low_x - x, x - high_x), max(0.0, low_y - y, y - high_y))
                      for low_x, low_y, high_x, high_y in clusters.values())
        worst = max(worst, (nearest, name))
    if not registers:
        raise ValueError("the layout holds no register")
    return (worst[0], worst[1].replace("\\", "")), registers, len(clusters)


def spares_changed(design, spares):
    """Spares of the inventory that the layout lost, moved or resized, and spares that it added."""
    dbu = design["dbu"]
    placed = layout_spares(design)
    removed = sorted(set(spares) - set(placed))
    added = sorted(set(placed) - set(spares))
    moved = []
    resized = []
    for name in sorted(set(spares) & set(placed)):
        _cluster, master, x, y, orient = spares[name]
        found_master, found_x, found_y, found_orient = placed[name]
        if found_master != master:
            resized.append(name)
        if abs(found_x / dbu - x) > 0.0005 or abs(found_y / dbu - y) > 0.0005 or found_orient != orient:
            moved.append(name)
    return removed, added, moved, resized


def used_spares(path):
    if not path.exists():
        raise FileNotFoundError(f"no list of used spares at {path}")
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        if "instance" not in (reader.fieldnames or []):
            raise ValueError(f"{path} has no column instance")
        return {row["instance"].strip() for row in reader if (row["instance"] or "").strip()}


def untied_inputs(design, pins, used):
    """Inputs of the unused spares, and those of them whose net is not driven by a tie cell of their own cluster."""
    net_of = {}
    for net, terms in design["nets"].items():
        for term in terms:
            net_of[term] = net

    def drives(component, pin):
        if component == "PIN":
            return True
        master = design["components"].get(component, ("",))[0]
        return pins.get(master, {}).get(pin) == "OUTPUT"

    inputs = 0
    untied = []
    for name, (master, *_rest) in sorted(layout_spares(design).items()):
        if name in used:
            continue
        cluster = SPARE.fullmatch(name).group(1)
        ties = {f"spare_{cluster}_tiehi", f"spare_{cluster}_tielo"}
        for pin, direction in sorted(pins.get(master, {}).items()):
            if direction != "INPUT":
                continue
            inputs += 1
            net = net_of.get((name, pin))
            if net is None:
                untied.append(f"{name}/{pin} open")
                continue
            drivers = [component for component, pin_name in design["nets"][net] if drives(component, pin_name)]
            if len(drivers) != 1 or drivers[0] not in ties:
                untied.append(f"{name}/{pin} on {net} from {' '.join(drivers) or 'nothing'}")
    return inputs, untied


def timer_command(given):
    if given:
        return given
    if os.environ.get("CHECK_TIMER"):
        return os.environ["CHECK_TIMER"]
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "tools/tools.mk", "-f", "tools/checks.mk",
                             "--eval", "check-timer: ; @echo $(CHECK_TIMER)", "check-timer"],
                            cwd=ROOT, capture_output=True, text=True, timeout=120)
    if result.returncode != 0 or not result.stdout.strip():
        raise ValueError(f"no timer, since CHECK_TIMER is not set and tools/checks.mk gave none: "
                         f"{result.stderr.strip()}")
    return result.stdout.strip()


SESSION = """\
source $::env(ROOT)/flow/common/kit.tcl
foreach lib [concat [kit_libs SS] $::env(EXTRA_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_sdc $::env(SDC)

foreach clock [all_clocks] {
  puts "clock [get_name $clock] [get_property $clock period]"
}
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    puts "pair [get_name $launch] [get_name $capture]"
    report_checks -path_delay max -from [get_clocks [get_name $launch]] -to [get_clocks [get_name $capture]] \\
      -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded
  }
}
puts "session end"
"""


def level_constraints(level, func_sdc):
    constraints = {"func": func_sdc.get(level, grades.constraints(level, "func")),
                   "shift": grades.constraints(level, "shift")}
    for path in constraints.values():
        if not path.exists():
            raise FileNotFoundError(f"no constraints at {path}")
    return constraints


def time_clock_pairs(timer, level, mode, sdc):
    """Runs the timer on the level's netlist with the constraints, and returns its log."""
    netlist = next((path for path in (BUILD / level / stage / f"{level}.v" for stage in ("final", "place"))
                    if path.exists()), None)
    if netlist is None:
        raise FileNotFoundError(f"no netlist of {level}: neither {level}/final nor {level}/place has one")
    libraries = []
    if level == "svr_top":
        libraries = [floorplan.PLATFORM / "lib" / "NLDM" / f"{grades.sram_master()}.lib",
                     BUILD / "svr_lane" / "views" / "svr_lane_ss.lib"]
    for path in libraries:
        if not path.exists():
            raise FileNotFoundError(f"no library at {path}")
    script = OUT / "uncertainty.tcl"
    script.write_text(SESSION)
    log = OUT / f"uncertainty.{level}.{mode}.log"
    environment = {**os.environ, "ROOT": str(ROOT), "LEVEL": level, "NETLIST": str(netlist), "SDC": str(sdc),
                   "EXTRA_LIBS": " ".join(str(path) for path in libraries)}
    with open(log, "w") as stream:
        try:
            result = subprocess.run(shlex.split(timer) + [str(script)], cwd=ROOT, env=environment, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=TIMER_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise TimeoutError(f"the timer ran past {TIMER_TIMEOUT} s, see {log}") from None
    if result.returncode != 0:
        raise RuntimeError(f"the timer stopped with {result.returncode}, see {log}")
    return log


def pair_uncertainty(report):
    """The least setup uncertainty on the timed paths of one clock pair: None without a path, and "exceptions"
    where every path is bounded by a path delay exception, which takes no uncertainty."""
    report = re.sub(r"^\[(INFO|WARNING) [A-Z]+-\d+\].*\n?", "", report, flags=re.M).strip()
    if report == "No paths found.":
        return None
    head, *paths = report.split("Startpoint:")
    if head.strip() or not paths:
        raise ValueError(f"unparsed line {(head.strip() or report).splitlines()[0]!r}")
    values = []
    for path in paths:
        if not re.search(r"^\s*-?[\d.]+\s+slack \((MET|VIOLATED)\)\s*$", path, re.M):
            raise ValueError(f"unparsed path from {path.split()[0]}, without slack")
        if re.search(r"^Path Group: path delay\s*$", path, re.M) or re.search(r"\smax_delay\s*$", path, re.M):
            continue
        lines = re.findall(r"^\s*(-?\d+(?:\.\d+)?)\s+-?\d+(?:\.\d+)?\s+(?:inter-clock |clock )?uncertainty\s*$",
                           path, re.M)
        values.append(-sum(float(value) for value in lines))
    return min(values) if values else "exceptions"


def read_clock_pairs(log):
    """The clock periods and the least uncertainty of each clock pair from a timer's log."""
    text = log.read_text()
    end = re.search(r"^session end\s*$", text, re.M)
    if not end:
        raise ValueError(f"{log} ends before the last clock pair")
    periods = {name: float(value) for name, value in re.findall(r"^clock (\S+) (\S+)\s*$", text, re.M)}
    parts = re.split(r"^pair (\S+) (\S+)\s*$", text[:end.start()], flags=re.M)
    pairs = {}
    for launch, capture, report in zip(parts[1::3], parts[2::3], parts[3::3]):
        try:
            pairs[launch, capture] = pair_uncertainty(report)
        except ValueError as error:
            raise ValueError(f"{launch} to {capture} in {log}: {error}") from None
    if not periods or len(pairs) != len(periods) ** 2:
        raise ValueError(f"{log} has {len(periods)} clocks and {len(pairs)} clock pairs")
    return periods, pairs


def path_class(launch, capture):
    """The class of the paths from one clock to another and the clock whose period sets their uncertainty, or None
    for a crossing between unrelated clocks, which the constraints bound by exceptions."""
    if launch in RATIOS and capture in RATIOS:
        if RATIOS[launch] == RATIOS[capture]:
            return f"within {RATIOS[capture]}", RATIOS[capture]
        return "across ratios", "clk_sample"
    if launch == capture:
        return f"within {capture}", capture
    return None


def guarded(target, level, stage, measure):
    try:
        measure()
    except Exception as error:
        not_measured(target, level, stage, str(error))


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--loop-log", type=Path, default=LOOP_LOG)
    parser.add_argument("--used-spares", type=Path, action="append", default=[])
    parser.add_argument("--func-sdc", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--timer")
    arguments = parser.parse_args()
    func_sdc = {}
    for value in arguments.func_sdc:
        level, _, path = value.partition("=")
        if level not in ("svr_lane", "svr_top") or not path:
            parser.error(f"--func-sdc {value}: give svr_lane=FILE or svr_top=FILE")
        func_sdc[level] = Path(path).resolve()
    OUT.mkdir(parents=True, exist_ok=True)
    lefs = lef_files()
    sizes = floorplan.lef_sizes(lefs)
    pins = lef_pins(lefs)
    designs = {}
    texts = {}
    for level in ("svr_lane", "svr_top"):
        found = layouts(level)
        for stage in ("place", "final"):
            if stage not in found:
                missing = os.path.relpath(BUILD / level / stage / f"{level}.def", ROOT)
                not_measured("layout", level, stage, f"{missing} is missing")
        for stage, path in found.items():
            copy, text = unrouted_copy(path) if stage == "final" else (path, None)
            designs[level, stage] = floorplan.read_def(copy)
            texts[level, stage] = text

    for (level, stage), design in designs.items():
        target = UTILIZATION[level]
        name = "utilization" if level == "svr_lane" else "free utilization"

        def measure_utilization():
            value = utilization(design, sizes)
            record(name, level, stage, f"{value:.2f} %", f"{target:.0f} +- {UTILIZATION_TOLERANCE:.0f}",
                   abs(value - target) <= UTILIZATION_TOLERANCE)

        def measure_slvt():
            share, slvt, total = slvt_share(design)
            record("SLVT share", level, stage, f"{share:.1f} % ({slvt} of {total})", f"<= {MAX_SLVT_PCT:.0f} %",
                   share <= MAX_SLVT_PCT)

        guarded(name, level, stage, measure_utilization)
        guarded("SLVT share", level, stage, measure_slvt)

    for level in ("svr_lane", "svr_top"):
        stage = "final" if (level, "final") in designs else "place"
        if (level, stage) not in designs:
            continue
        design = designs[level, stage]

        def measure_chains():
            lengths, problems = chain_lengths(design, level)
            if len(lengths) != 8:
                raise ValueError(f"{len(lengths)} of 8 chains traced: {problems}")
            longest = max(lengths.values())
            record("scan chain length", level, stage, f"{min(lengths.values())} to {longest} flops in 8 chains",
                   f"<= {MAX_CHAIN}", longest <= MAX_CHAIN and not problems)
            if problems:
                print(problems)

        guarded("scan chain length", level, stage, measure_chains)

    inventories = {}
    for level in ("svr_lane", "svr_top"):
        def measure_inventory():
            spares = inventory(level)
            inventories[level] = spares
            clusters, problems = spare_clusters(spares)
            measured = f"{len(clusters)} clusters, {len(spares)} cells"
            if problems:
                more = f" and {len(problems) - 3} more" if len(problems) > 3 else ""
                measured += f": {'; '.join(problems[:3])}{more}"
            record("spare clusters", level, "floorplan", measured, f"complete, {len(SPARE_ROLES)} cells each",
                   not problems)

        guarded("spare clusters", level, "floorplan", measure_inventory)

    for (level, stage), design in designs.items():
        def measure_reach():
            (distance, register), registers, clusters = spare_reach(design, sizes)
            limit = SPARE_REACH[level]
            record("spare reach", level, stage, f"{distance:.2f} um from {register} ({registers} registers, "
                   f"{clusters} clusters)", f"<= {limit:.0f} um", distance <= limit)

        def measure_in_place():
            if level not in inventories:
                raise ValueError("the inventory could not be read")
            spares = inventories[level]
            removed, added, moved, resized = spares_changed(design, spares)
            changed = removed + added + moved + resized
            measured = f"{len(spares) - len(set(removed + moved + resized))} of {len(spares)} as in the inventory"
            if changed:
                measured += f", {len(moved)} moved, {len(resized)} resized, {len(removed)} removed, " \
                            f"{len(added)} not listed, such as {changed[0]}"
            record("spares in place", level, stage, measured, "all as listed", not changed)

        def measure_ties():
            used = set()
            if arguments.used_spares and level == "svr_top":
                used = set().union(*(used_spares(path) for path in arguments.used_spares))
                unknown = sorted(used - set(inventories.get(level, {})))
                if unknown:
                    raise ValueError(f"the inventory lacks {len(unknown)} of the used spares, such as {unknown[0]}")
            inputs, untied = untied_inputs(design, pins, used)
            if not inputs:
                raise ValueError("the layout holds no spare input")
            measured = f"{inputs - len(untied)} of {inputs} inputs on their cluster's tie cells"
            if used:
                measured += f", {len(used)} in use left out"
            if untied:
                measured += f", such as {untied[0]}"
            record("spare inputs tied", level, stage, measured, "every unused spare's input", not untied)

        guarded("spare reach", level, stage, measure_reach)
        guarded("spares in place", level, stage, measure_in_place)
        guarded("spare inputs tied", level, stage, measure_ties)

    stage = "final" if ("svr_top", "final") in designs else "place"
    if ("svr_top", stage) in designs:
        def measure_channels():
            for pair, width in channels(designs["svr_top", stage], sizes):
                record("lane channel", pair, stage, f"{width:.2f} um", f"<= {MAX_CHANNEL:.0f} um",
                       0 < width <= MAX_CHANNEL)

        guarded("lane channel", "svr_top", stage, measure_channels)

    if ("svr_top", "final") in designs:
        def measure_tracks():
            layer, period = reserved_settings()
            tracks = reserved_tracks(texts["svr_top", "final"], designs["svr_top", "final"], layer, period)
            free = tracks["count"] - tracks["used"]
            record(f"{layer} tracks free", "svr_top", "final",
                   f"{free} of {tracks['count']} free, {tracks['reserved_signal']} of {tracks['reserved']} reserved "
                   f"tracks (1 in {period}) with signal wires or vias ({tracks['wires']} wires)",
                   "0 reserved with signal metal", tracks["reserved_signal"] == 0)
            record(f"{layer} supply metal", "svr_top", "final",
                   f"{tracks['supply_on']} reserved tracks under supply metal, {tracks['supply_beside']} more within "
                   f"its spacing", "counted", True)
            kept_metal = tracks["kept_supply"] + tracks["kept_signal"]
            where = f", at x = {', '.join(tracks['examples'])}" if tracks["examples"] else ""
            record(f"{layer} kept tracks clear", "svr_top", "final",
                   f"{tracks['kept']} kept from die edge to die edge, {tracks['kept_supply']} with supply and "
                   f"{tracks['kept_signal']} with signal metal{where}", "0 with metal", kept_metal == 0)
            share = tracks["open"] / tracks["reserved"]
            record(f"{layer} tracks open", "svr_top", "final",
                   f"{tracks['open']} of {tracks['reserved']} reserved tracks open over the full height "
                   f"({100 * share:.2f}%)", f">= {100 * MIN_OPEN_SHARE:.1f}%", share >= MIN_OPEN_SHARE)

        guarded("reserved tracks", "svr_top", "final", measure_tracks)
    else:
        not_measured("reserved tracks", "svr_top", "final", "the top is not routed yet")

    timer = None
    try:
        timer = timer_command(arguments.timer)
    except (OSError, ValueError, subprocess.SubprocessError) as error:
        not_measured("setup uncertainty", "both", "func", str(error))
    for level, mode in PATH_CLASSES if timer else ():
        def measure_uncertainty():
            sdc = level_constraints(level, func_sdc)[mode]
            periods, pairs = read_clock_pairs(time_clock_pairs(timer, level, mode, sdc))
            classes = {}
            outside = []
            for (launch, capture), value in sorted(pairs.items()):
                found = path_class(launch, capture)
                if value is None:
                    continue
                if found is None:
                    outside.append(f"{launch} to {capture} ({value if value == 'exceptions' else f'{value:.2f} ps'})")
                elif value != "exceptions":
                    classes.setdefault(found, []).append((value, launch, capture))
            names = list(PATH_CLASSES[level, mode])
            names += sorted({name for name, _clock in classes} - set(names))
            for name in names:
                clock = "clk_sample" if name == "across ratios" else name.split()[1]
                if clock not in periods:
                    not_measured("setup uncertainty", level, mode, f"{name}: {sdc.name} creates no {clock}")
                    continue
                found = classes.get((name, clock))
                if not found:
                    not_measured("setup uncertainty", level, mode, f"{name}: no clock check between its clocks")
                    continue
                limit = UNCERTAINTY_SHARE * periods[clock]
                value, launch, capture = min(found)
                least = f", least of {len(found)} clock pairs" if len(found) > 1 else ""
                record("setup uncertainty", level, mode, f"{name} {value:.2f} ps, {launch} to {capture}{least}",
                       f">= {limit:.1f} ps", value >= limit - 0.005)
            if outside:
                notes.append(f"setup uncertainty, {level} {mode}: outside the rule, {', '.join(outside)}")

        guarded("setup uncertainty", level, mode, measure_uncertainty)

    def measure_loop():
        cycles = loop_cycles(arguments.loop_log)
        record("rotation loop", "svr_top", "bench", f"{cycles} sample cycles", f"<= {MAX_LOOP_CYCLES}",
               cycles <= MAX_LOOP_CYCLES)

    guarded("rotation loop", "svr_top", "bench", measure_loop)

    widths = [max(len(str(row[column])) for row in rows) for column in range(5)]
    header = ("target", "level", "stage", "measured", "limit")
    widths = [max(width, len(name)) for width, name in zip(widths, header)]
    print("  ".join(name.ljust(width) for name, width in zip(header, widths)) + "  result")
    for row in rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)) + "  " + row[5])
    for note in notes:
        print(f"  {note}")
    failed = sum(1 for row in rows if row[5] == "FAIL")
    print(f"targets {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"cannot run: {error!r}")
        print("targets FAIL")
        sys.exit(1)
