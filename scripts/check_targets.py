#!/usr/bin/env python3
"""Usage: check_targets.py [--loop-log FILE]

Holds the placed and routed levels to the specification's area, channel, threshold-voltage, scan, M7 and
loop targets. The exit code is 0 only if every target was measured and met.
"""

import argparse
import contextlib
import io
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan as floorplan  # noqa: E402

ROOT = floorplan.ROOT
BUILD = Path(os.environ.get("CHECKS_BUILD", ROOT / "build"))
OUT = BUILD / "checks" / "targets"
LOOP_LOG = BUILD / "signoff" / "svr_top" / "bench" / "run.test=loop.log"

# limits of the specification
UTILIZATION = {"svr_lane": 58.0, "svr_top": 52.0}
UTILIZATION_TOLERANCE = 2.0
MAX_CHANNEL = 12.0
MAX_SLVT_PCT = 25.0
MAX_CHAIN = 400
RESERVED_PERIOD = 3
RESERVED_LAYER = "M7"
MAX_LOOP_CYCLES = 28

PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")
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


def lef_sizes():
    lefs = list((floorplan.PLATFORM / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs.append(floorplan.PLATFORM / "lef" / "fakeregfile_64x64.lef")
    lane_lef = BUILD / "svr_lane" / "views" / "svr_lane.lef"
    if not lane_lef.exists():
        raise FileNotFoundError(lane_lef)
    lefs.append(lane_lef)
    return floorplan.lef_sizes(lefs)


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


def via_layers(text):
    """Names of the vias with a shape on the reserved layer, from the technology LEF and the DEF."""
    names = set()
    lef = (floorplan.PLATFORM / "lef" / "asap7_tech_1x_201209.lef").read_text()
    for name, body in re.findall(r"^VIA (\S+).*?$(.*?)^END \1", lef, re.S | re.M):
        if re.search(rf"LAYER {RESERVED_LAYER} ;", body):
            names.add(name)
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if section:
        for statement in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)", statement)
            if match and re.search(rf"\b{RESERVED_LAYER}\b", statement):
                names.add(match.group(1))
    return names


def reserved_tracks(text):
    """Tracks of the reserved layer with signal metal, and the best of the one-in-three classes."""
    match = re.search(rf"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER {RESERVED_LAYER} ;", text, re.M)
    if not match:
        raise ValueError(f"no vertical {RESERVED_LAYER} tracks in the routed top")
    start, count, step = (int(value) for value in match.groups())
    half_width = step // 4
    vias = via_layers(text)
    used = set()

    def cover(x_low, x_high):
        first = max(0, -(-(x_low - half_width - start) // step))
        last = min(count - 1, (x_high + half_width - start) // step)
        used.update(range(first, last + 1))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise ValueError("the routed top has no NETS section")
    wires = 0
    for statement in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)((?:\s+\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\))+)"
                                 r"(?:\s+(?:RECT\s+\(\s*(-?\d+)\s+-?\d+\s+(-?\d+)\s+-?\d+\s*\)|(?!NEW\b)([A-Za-z_]\S*)))?",
                                 section.group(1)):
        layer, points, rect_low, rect_high, via = statement.groups()
        coordinates = []
        x = y = None
        for point in re.finditer(r"\(\s*([-\d*]+)\s+([-\d*]+)", points):
            x = x if point.group(1) == "*" else int(point.group(1))
            y = y if point.group(2) == "*" else int(point.group(2))
            coordinates.append((x, y))
        if layer == RESERVED_LAYER:
            wires += 1
            xs = [point[0] for point in coordinates]
            if rect_low is not None:
                cover(xs[-1] + int(rect_low), xs[-1] + int(rect_high))
            else:
                cover(min(xs), max(xs))
        if via and via in vias:
            cover(coordinates[-1][0], coordinates[-1][0])
    classes = [sum(1 for track in range(phase, count, RESERVED_PERIOD) if track in used)
               for phase in range(RESERVED_PERIOD)]
    phase = min(range(RESERVED_PERIOD), key=lambda index: classes[index])
    return count, len(used), phase, classes[phase], wires


def loop_cycles(path):
    if not path.exists():
        raise FileNotFoundError(f"no log of the bench's loop run at {path}; run the sign-off bench first "
                                f"or name the log with LOOP_LOG")
    found = re.findall(r"^FIGURE loop_cycles (\d+)\s*$", path.read_text(), re.M)
    if len(found) != 1:
        raise ValueError(f"{path} has {len(found)} FIGURE loop_cycles lines, not one")
    return int(found[0])


def guarded(target, level, stage, measure):
    try:
        measure()
    except Exception as error:
        not_measured(target, level, stage, str(error))


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--loop-log", type=Path, default=LOOP_LOG)
    arguments = parser.parse_args()
    OUT.mkdir(parents=True, exist_ok=True)
    sizes = lef_sizes()
    designs = {}
    texts = {}
    for level in ("svr_lane", "svr_top"):
        found = layouts(level)
        if "place" not in found:
            not_measured("layout", level, "place", f"build/{level}/place/{level}.def is missing")
        if "final" not in found:
            not_measured("layout", level, "final", f"build/{level}/final/{level}.def is missing")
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

    stage = "final" if ("svr_top", "final") in designs else "place"
    if ("svr_top", stage) in designs:
        def measure_channels():
            for pair, width in channels(designs["svr_top", stage], sizes):
                record("lane channel", pair, stage, f"{width:.2f} um", f"<= {MAX_CHANNEL:.0f} um",
                       0 < width <= MAX_CHANNEL)

        guarded("lane channel", "svr_top", stage, measure_channels)

    if ("svr_top", "final") in designs:
        def measure_tracks():
            count, used, phase, hit, wires = reserved_tracks(texts["svr_top", "final"])
            free = count - used
            record(f"{RESERVED_LAYER} tracks free", "svr_top", "final",
                   f"{free} of {count} free, {hit} signal tracks in the class {phase} mod {RESERVED_PERIOD} "
                   f"({wires} wires)", f"1 in {RESERVED_PERIOD} free", hit == 0 and free * RESERVED_PERIOD >= count)

        guarded(f"{RESERVED_LAYER} tracks free", "svr_top", "final", measure_tracks)
    else:
        not_measured(f"{RESERVED_LAYER} tracks free", "svr_top", "final", "the top is not routed yet")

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
