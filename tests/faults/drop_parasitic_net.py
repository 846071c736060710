#!/usr/bin/env python3
"""Usage: drop_parasitic_net.py LEVEL NET

Deliberate test bug in the built parasitics of a level, for a copy of the build only. It removes the *D_NET section of
NET from each parasitics file of LEVEL that the flat timing reads, so that the driver of NET has no parasitics.
"""

import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import flat_timing  # noqa: E402


def spef_name(net):
    """NET as a pattern for SPEF, which may escape every character other than a letter, a digit or _."""
    return "".join(character if character.isalnum() or character == "_" else r"\\?" + re.escape(character)
                   for character in net)


def drop(path, net):
    text = path.read_text()
    mapped = re.search(r"^(\*\d+) " + spef_name(net) + r"$", text, re.M)
    name = re.escape(mapped.group(1)) if mapped else spef_name(net)
    section = re.compile(r"^\*D_NET " + name + r" .*?^\*END\n\n?", re.S | re.M)
    text, found = section.subn("", text, count=1)
    if found != 1:
        sys.exit(f"{path} has no *D_NET section for {net}")

    # replace the file rather than write into it, so that a link into another build is left alone
    damaged = path.with_name(path.name + ".fault")
    damaged.write_text(text)
    os.replace(damaged, path)
    print(f"{path}: *D_NET section of {net} removed")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    level, net = sys.argv[1:]
    source = flat_timing.level_source(level)
    paths = sorted(set(source["spef"].values()))

    # an own extraction older than the layout is made again by the check, which would undo the fault
    if source["stage"] != "signoff":
        for path in paths:
            if not (flat_timing.newer(path, source["def"]) and flat_timing.newer(path, source["netlist"])):
                sys.exit(f"{path} is missing or older than the layout of {level}: run the flat timing first")

    for path in paths:
        drop(path, net)


if __name__ == "__main__":
    main()
