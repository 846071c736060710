#!/usr/bin/env python3
"""Usage: constraints.py uncertainty SDC CLOCK PS COPY

Deliberate test bugs in a copy of the constraints. uncertainty writes SDC to COPY with the setup uncertainty
within CLOCK set to PS.
"""

import re
import sys
from pathlib import Path


def set_uncertainty(sdc, clock, value, copy):
    text = Path(sdc).read_text()
    line = re.compile(r"^(set_clock_uncertainty -setup )\S+( -from \[get_clocks " + re.escape(clock) +
                      r"\] -to \[get_clocks " + re.escape(clock) + r"\])\s*$", re.M)
    text, found = line.subn(lambda match: f"{match.group(1)}{value}{match.group(2)}", text)
    if found != 1:
        sys.exit(f"{sdc} has no setup uncertainty within {clock} alone")
    Path(copy).parent.mkdir(parents=True, exist_ok=True)
    Path(copy).write_text(text)
    print(f"{copy}: setup uncertainty within {clock} is {value} ps")


def main():
    if len(sys.argv) == 6 and sys.argv[1] == "uncertainty":
        set_uncertainty(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
