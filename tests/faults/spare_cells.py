#!/usr/bin/env python3
"""Usage: spare_cells.py drop LEVEL CLUSTER | use LEVEL CLUSTER USED_CSV | clock LEVEL CLUSTER

Deliberate changes to the spare cells of a built layout, for a copy of the build only (CHECKS_BUILD, build unless
set). drop removes a cluster's cells and its tie nets from the routed DEF of LEVEL. use takes the cluster's flop
into use in the routed DEF and netlist, as a metal-only ECO would: its ties are cut, its clock, data and scan
enable join those of the nearest scan flop, it is stitched into that flop's chain behind it, and its name is
written to USED_CSV. clock only moves the flop's clock pin to the nearest scan flop's clock, so that it is
clocked and on no chain.
"""

import math
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
BUILD = ROOT / os.environ.get("CHECKS_BUILD", "build")


def section(text, heading):
    match = re.search(rf"^{heading} (\d+) ;\n(.*?)^END {heading}\n", text, re.S | re.M)
    if not match:
        raise SystemExit(f"no {heading} section")
    return match


def statements(body):
    """The statements of a DEF section, each from its dash to its semicolon."""
    return re.findall(r"^\s*- .*?;\s*?\n", body, re.S | re.M)


def replace_section(text, heading, kept):
    match = section(text, heading)
    return text[:match.start()] + f"{heading} {len(kept)} ;\n" + "".join(kept) + f"END {heading}\n" + \
        text[match.end():]


def name_of(statement):
    return statement.split()[1]


def drop(level, cluster):
    path = BUILD / level / "final" / f"{level}.def"
    text = path.read_text()
    prefix = f"spare_{cluster}_"
    components = statements(section(text, "COMPONENTS").group(2))
    kept = [statement for statement in components if not name_of(statement).startswith(prefix)]
    if len(components) - len(kept) != 13:
        raise SystemExit(f"{path} has {len(components) - len(kept)} cells of cluster {cluster}, not 13")
    text = replace_section(text, "COMPONENTS", kept)

    # the tie nets and any other net that only the cluster's cells were on
    nets = statements(section(text, "NETS").group(2))
    kept = []
    for statement in nets:
        terms = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", statement.split("+")[0])
        if name_of(statement).startswith(prefix) or (terms and all(term.startswith(prefix) for term in terms)):
            continue
        kept.append(re.sub(rf"\(\s*{re.escape(prefix)}\w+\s+\S+\s*\)\s*", "", statement))
    text = replace_section(text, "NETS", kept)
    path.write_text(text)
    print(f"{path}: cluster {cluster} removed, {len(components) - 13} cells and {len(kept)} nets left")


def verilog_name(name):
    plain = name.replace("\\", "")
    return plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) else f"\\{plain} "


def use(level, cluster, used_csv=None, stitch=True):
    def_path = BUILD / level / "final" / f"{level}.def"
    netlist_path = BUILD / level / "final" / f"{level}.v"
    text = def_path.read_text()
    spare = f"spare_{cluster}_flop"
    low = f"spare_{cluster}_low"
    scan_net = f"spare_{cluster}_scan"

    places = {}
    for statement in statements(section(text, "COMPONENTS").group(2)):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if match:
            places[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if spare not in places:
        raise SystemExit(f"{def_path} has no {spare}")
    nets = statements(section(text, "NETS").group(2))
    net_of = {}
    loads = {}
    for statement in nets:
        for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
            net_of[component, pin] = name_of(statement)
            loads.setdefault(name_of(statement), []).append((component, pin))

    # the nearest scan flop whose output feeds another scan flop's scan input directly
    _master, x, y = places[spare]
    candidates = []
    for name, (master, flop_x, flop_y) in places.items():
        if not master.startswith("SDFH") or name.startswith("spare_") or (name, "QN") not in net_of:
            continue
        following = [(component, pin) for component, pin in loads[net_of[name, "QN"]]
                     if pin == "SI" and places.get(component, ("",))[0].startswith("SDFH")]
        if len(following) == 1:
            candidates.append((math.hypot(flop_x - x, flop_y - y), name, following[0][0]))
    if not candidates:
        raise SystemExit(f"{def_path} has no scan flop to stitch behind")
    _distance, previous, following = min(candidates)
    joined = {"CLK": net_of[previous, "CLK"]}
    if stitch:
        joined.update(D=net_of[previous, "D"], SE=net_of[previous, "SE"], SI=net_of[previous, "QN"])

    # layout: the pins leave the tie net for the previous flop's nets, and the output drives the next scan input
    edited = []
    for statement in nets:
        name = name_of(statement)
        head, plus, rest = statement.partition("+")
        if name == low:
            head = re.sub(rf"\(\s*{spare}\s+({'|'.join(joined)})\s*\)\s*", "", head)
        if name == joined.get("SI"):
            head = re.sub(rf"\(\s*{re.escape(following)}\s+SI\s*\)\s*", "", head)
        for pin, net in joined.items():
            if name == net:
                head = head.rstrip() + f" ( {spare} {pin} ) "
        edited.append(head + plus + rest)
    if stitch:
        edited.append(f"    - {scan_net} ( {spare} QN ) ( {following} SI ) + USE SIGNAL ;\n")
    def_path.write_text(replace_section(text, "NETS", edited))

    # netlist: the same connections
    netlist = netlist_path.read_text()
    pattern = re.compile(rf"^(\s*SDFH\w+\s+{re.escape(spare)}\s*)\((.*?)\);", re.S | re.M)
    if not pattern.search(netlist):
        raise SystemExit(f"{netlist_path} has no {spare}")
    connections = {pin: verilog_name(net) for pin, net in joined.items()}
    for pin in ("D", "SE", "SI"):
        connections.setdefault(pin, low)
    if stitch:
        connections["QN"] = scan_net
    pins = ", ".join(f".{pin}({net})" for pin, net in connections.items())
    netlist = pattern.sub(lambda match: f"{match.group(1)}({pins});", netlist, count=1)
    if stitch:
        target = re.compile(rf"^(\s*SDFH\w+\s+{re.escape(verilog_name(following))}\s*\(.*?\.SI\()([^()]*)(\))",
                            re.S | re.M)
        netlist, found = target.subn(lambda match: f"{match.group(1)}{scan_net}{match.group(3)}", netlist, count=1)
        if found != 1:
            raise SystemExit(f"{netlist_path} has no scan input of {following}")
        netlist = netlist.replace(f" wire {low};", f" wire {low};\n wire {scan_net};", 1)
    netlist_path.write_text(netlist)

    if used_csv:
        Path(used_csv).parent.mkdir(parents=True, exist_ok=True)
        Path(used_csv).write_text(f"instance,master\n{spare},SDFHx1_ASAP7_75t_R\n")
    where = f"stitched between {previous} and {following}" if stitch else "on no chain"
    print(f"{def_path}, {netlist_path}: {spare} clocked by {joined['CLK']}, {where}")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "drop":
        drop(sys.argv[2], int(sys.argv[3]))
    elif len(sys.argv) == 5 and sys.argv[1] == "use":
        use(sys.argv[2], int(sys.argv[3]), sys.argv[4])
    elif len(sys.argv) == 4 and sys.argv[1] == "clock":
        use(sys.argv[2], int(sys.argv[3]), stitch=False)
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
