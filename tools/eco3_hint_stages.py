#!/usr/bin/env python3
"""Usage: eco3_hint_stages.py START_STAGES OUT

Writes to OUT the stages of the start's synthesis run (gatesyn --stages) with eco3's logic added to each,
as hints for eqcheck's proof of a revised netlist (the start's synthesized top with eco3's logic, made by
scripts/eco3_revised_netlist.py) against eco3's RTL. The start's own stages lead from the start's RTL to the
start's netlist; each rung of that ladder then differs from its ends in eco3's logic, the search drops the
ladder, and the tracker's datapath is left undecided. In every stage here the register
u_clocks.block_output_enable takes !(align_stage2 & align_previous) on their clock, as eco3's RTL does, and
blk_valid and blk_start are their old drivers ANDed with it. The register takes the name that eco3's own
synthesis gives it in a stage of the same form (q$612e965e5f where registers are named by hash,
u_clocks.block_output_enable where they are named), and the register map (ladder.txt) gets its line. eqcheck
believes nothing in hints, so a wrong stage can slow the search or leave it undecided, not pass a proof.
"""
import os
import re
import shutil
import sys

# the hashed names that the start's stages give the two sequencer registers and eco3's register
HASHED = {"stage2": "q$e6db7b2932", "previous": "q$2442860aef", "enable": "q$612e965e5f"}
NAMED = {"stage2": "\\u_clocks.align_stage2 ", "previous": "\\u_clocks.align_previous ",
         "enable": "\\u_clocks.block_output_enable "}
LADDER_LINE = "u_clocks.block_output_enable\tkept\tu_clocks.block_output_enable$_DFF_P_\tQN\tinverted\t-\n"


def register_clock(text, q_name, stage):
    """The CLK net of the single $dff whose Q is q_name."""
    pattern = r"\\\$dff\s+#\([^;]*?\)\s+\S+\s*\(\.CLK\(([^()]*(?:\[[^\]]*\])?)\),\.D\([^()]*\),\.Q\(" + \
        re.escape(q_name) + r"\)\);"
    found = re.findall(pattern, text)
    if len(found) != 1:
        sys.exit(f"eco3_hint_stages: {stage}: {len(found)} $dff cells drive {q_name.strip()}, one expected")
    return found[0].strip()


def patch(text, stage):
    if "block_output_enable" in text or HASHED["enable"] in text:
        sys.exit(f"eco3_hint_stages: {stage} already holds the enable")
    names = None
    for candidate in (HASHED, NAMED):
        if re.search(r"\.Q\(" + re.escape(candidate["stage2"]) + r"\)", text):
            names = candidate
            break
    if names is None:
        sys.exit(f"eco3_hint_stages: {stage}: no $dff drives align_stage2")
    clock = register_clock(text, names["stage2"], stage)
    if register_clock(text, names["previous"], stage) != clock:
        sys.exit(f"eco3_hint_stages: {stage}: align_stage2 and align_previous on different clocks")
    enable = names["enable"]
    for port in ("blk_valid", "blk_start"):
        drivers = re.findall(r"^  assign " + port + r" = ([^;]+);$", text, re.M)
        if len(drivers) != 1:
            sys.exit(f"eco3_hint_stages: {stage}: {len(drivers)} assignments to {port}, one expected")
        text = re.sub(r"^  assign " + port + r" = ([^;]+);$",
                      lambda match: f"  assign {port} = {match.group(1)}&{enable};", text, count=1, flags=re.M)
    cells = (
        f"  assign eco3_enable_d = ~({names['stage2']}&{names['previous']});\n"
        f"  \\$dff  #(.CLK_POLARITY(1'h1),.WIDTH(32'd1)) eco3_enable_register (.CLK({clock}),"
        f".D(eco3_enable_d),.Q({enable}));\n"
    )
    declarations = f"  wire eco3_enable_d;\n  wire {enable};\n"
    # the top is the first module of a stage and the lane's box follows it
    top = re.search(r"^module svr_top\(", text, re.M)
    end = text.find("\nendmodule", top.end()) + 1 if top else 0
    first_wire = re.compile(r"^  wire ", re.M).search(text, top.end()) if top else None
    if first_wire is None or end <= 0 or first_wire.start() > end:
        sys.exit(f"eco3_hint_stages: {stage}: no module svr_top with a wire declaration and an endmodule")
    text = text[:end] + cells + text[end:]
    return text[:first_wire.start()] + declarations + text[first_wire.start():], names is HASHED


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    start, out = sys.argv[1:3]
    ladder = open(os.path.join(start, "ladder.txt")).read()
    stages = re.findall(r"^stage\t(\S+)\t(\S+)\t(\S+)$", ladder, re.M)
    if not stages:
        sys.exit(f"eco3_hint_stages: no stages in {start}/ladder.txt")
    if os.path.exists(out):
        shutil.rmtree(out)
    os.makedirs(out)
    for name in os.listdir(start):
        if not name.endswith(".v"):
            shutil.copy(os.path.join(start, name), out)
    forms = []
    for stage, file_name, _top in stages:
        text, hashed = patch(open(os.path.join(start, file_name)).read(), stage)
        open(os.path.join(out, file_name), "w").write(text)
        forms.append(f"{stage}:{'hashed' if hashed else 'named'}")
    lines = ladder.splitlines(keepends=True)
    anchor = next((i for i, line in enumerate(lines) if line.startswith("u_clocks.align_stage2\t")), None)
    if anchor is None:
        sys.exit(f"eco3_hint_stages: no register line for u_clocks.align_stage2 in {start}/ladder.txt")
    lines.insert(anchor + 1, LADDER_LINE)
    open(os.path.join(out, "ladder.txt"), "w").write("".join(lines))
    print(f"{out}: {len(stages)} stages with eco3's enable ({' '.join(forms)})")


if __name__ == "__main__":
    main()
