#!/usr/bin/env python3
"""Usage: lane_netlist.py delay NET CELL COUNT | tie INSTANCE PIN

Deliberate test bugs in a built lane netlist, for a copy of the build only. delay puts COUNT cells of CELL in series
between the lane's input NET and its loads, in the netlist that the flat timing reads. tie connects PIN of INSTANCE
to 0, in the netlist that the scan shift reads.
"""

import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import flat_timing  # noqa: E402
import scan_shift  # noqa: E402


def lane_module(text, path):
    start = text.find("module svr_lane ")
    end = text.find("\nendmodule", start)
    if start < 0 or end < 0:
        sys.exit(f"{path} has no module svr_lane")
    return start, end


def delay(net, cell, count):
    path = flat_timing.level_source("svr_lane")["netlist"]
    text = path.read_text()
    start, end = lane_module(text, path)
    body = text[start:end]
    connection = re.compile(r"\.(\w+)\(" + re.escape(net) + r"\)")
    loads = len(connection.findall(body))
    if loads == 0:
        sys.exit(f"{path}: nothing is connected to {net}")

    last = f"fault_delay_{count}"
    body = connection.sub(lambda match: f".{match.group(1)}({last})", body)
    lines = ["", " // deliberate test bug"]
    lines += [f" wire fault_delay_{stage};" for stage in range(1, count + 1)]
    source = net
    for stage in range(1, count + 1):
        lines.append(f" {cell} fault_delay_cell_{stage} (.A({source}), .Y(fault_delay_{stage}));")
        source = f"fault_delay_{stage}"
    path.write_text(text[:start] + body + "\n".join(lines) + text[end:])
    print(f"{path}: {count} {cell} between {net} and its {loads} loads")


def tie(instance, pin):
    path = scan_shift.sources()["svr_lane"][1]
    text = path.read_text()
    start, end = lane_module(text, path)
    statement = re.compile(r"\s\\?" + re.escape(instance) + r"\s+\(").search(text, start, end)
    if statement is None:
        sys.exit(f"{path}: no instance {instance}")
    at = statement.start()
    close = text.find(");", at)
    tied, count = re.subn(r"\." + pin + r"\([^)]*\)", f".{pin}(1'b0)", text[at:close])
    if count != 1:
        sys.exit(f"{path}: {instance} has no pin {pin}")
    path.write_text(text[:at] + tied + text[close:])
    print(f"{path}: {instance} {pin} tied to 0")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "delay":
        delay(sys.argv[2], sys.argv[3], int(sys.argv[4]))
    elif len(sys.argv) == 4 and sys.argv[1] == "tie":
        tie(sys.argv[2], sys.argv[3])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
