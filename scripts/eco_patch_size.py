"""Cells of a functional patch in its synthesized netlist: the new registers, the cones that feed them,
and every cell that their outputs reach before the next register."""

import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}


def netlist(path):
    cells, drivers, loads = {}, {}, {}
    for match in INSTANCE.finditer(Path(path).read_text()):
        master, name, body = match.groups()
        if master == "module":
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads.setdefault(net, []).append(name)
    return cells, drivers, loads


def registers(cells):
    found = {}
    for name, (master, _) in cells.items():
        if master.startswith(("DFF", "SDF")) and "$_" in name:
            found[name.lstrip("\\").split("$_")[0]] = name
    return found


def main():
    start, patched = sys.argv[1], sys.argv[2]
    cells, drivers, loads = netlist(patched)
    new = sorted(set(registers(cells)) - set(registers(netlist(start)[0])))
    if not new:
        raise SystemExit("eco_patch_size: the patched netlist has no new register")
    by_register = registers(cells)
    patch = {by_register[name] for name in new}

    def is_register(name):
        return cells[name][0].startswith(("DFF", "SDF"))

    # fan-in of the new registers
    stack = [cells[name][1]["D"] for name in patch]
    while stack:
        driver = drivers.get(stack.pop())
        if driver and driver not in patch and not is_register(driver):
            patch.add(driver)
            stack.extend(net for pin, net in cells[driver][1].items() if pin not in OUTPUT_PINS)

    # fan-out of the new registers up to the next registers
    stack = [net for name in list(patch) if is_register(name) for pin, net in cells[name][1].items() if pin in OUTPUT_PINS]
    while stack:
        for load in loads.get(stack.pop(), []):
            if load not in patch and not is_register(load):
                patch.add(load)
                stack.extend(net for pin, net in cells[load][1].items() if pin in OUTPUT_PINS)

    print(f"new registers {len(new)}")
    print(f"patch cells {len(patch)}")
    for name in sorted(patch):
        print(f"  {cells[name][0]} {name}")


if __name__ == "__main__":
    main()
