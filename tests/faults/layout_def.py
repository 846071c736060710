#!/usr/bin/env python3
"""Usage: layout_def.py pin LEVEL PIN X_UM | wire LAYER

Deliberate test bugs in a built layout, for a copy of the build only. pin moves a pin of the placed LEVEL along its
edge to X_UM. wire adds a signal wire on LAYER across the whole width of the routed top.
"""

import re
import sys
from pathlib import Path

BUILD = Path(__file__).resolve().parent.parent.parent / "build"


def move_pin(level, pin, x_um):
    path = BUILD / level / "place" / f"{level}.def"
    text = path.read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    statement = re.compile(r"(^\s*- " + re.escape(pin) + r" \+ NET [^;]*?\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \))",
                           re.S | re.M)
    text, found = statement.subn(lambda match: f"{match.group(1)}{round(x_um * dbu)}{match.group(3)}", text, count=1)
    if found != 1:
        sys.exit(f"{path} has no placed pin {pin}")
    path.write_text(text)
    print(f"{path}: {pin} moved to x = {x_um} um")


def add_wire(layer):
    path = BUILD / "svr_top" / "final" / "svr_top.def"
    text = path.read_text()
    x_low, y_low, x_high, y_high = (int(value) for value in
                                    re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    nets = text.find("\nNETS ")
    routed = re.compile(r"\+ ROUTED ").search(text, nets)
    if nets < 0 or routed is None:
        sys.exit(f"{path} has no routed net")
    y = (y_low + y_high) // 2
    wire = f"+ ROUTED {layer} ( {x_low} {y} ) ( {x_high} {y} )\n      NEW "
    text = text[:routed.start()] + wire + text[routed.end():]
    path.write_text(text)
    print(f"{path}: a {layer} wire from x = {x_low} to {x_high} at y = {y}")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "pin":
        move_pin(sys.argv[2], sys.argv[3], float(sys.argv[4]))
    elif len(sys.argv) == 3 and sys.argv[1] == "wire":
        add_wire(sys.argv[2])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
