#!/usr/bin/env python3
"""Usage: eco3_revised_netlist.py BASE OUT

Writes to OUT the synthesized top BASE with eco3's logic added as a netlist change, the revised netlist that
eco3's equivalence proof holds to its patched RTL: a register u_clocks.block_output_enable on the clock of
u_clocks.align_previous that takes !(align_stage2 & align_previous), and, for blk_valid and blk_start, the
port's old driver moved to a net of its own and the port driven by that net ANDed with the register. Nothing
else changes. The registers of BASE hold their value at QN, as the kit's flops do.
"""
import re
import sys

FLOP = "DFFHQNx1_ASAP7_75t_R"


def instance(text, name):
    """The text of one instance, by its register name without the cell suffix."""
    found = re.findall(r"^\s*\S+\s+\\" + re.escape(name) + r"\$_[A-Z0-9_]+_\s*\((.*?)\);", text, re.M | re.S)
    if len(found) != 1:
        sys.exit(f"eco3_revised_netlist: {len(found)} registers named {name}, one expected")
    return found[0]


def pin(body, name):
    match = re.search(r"\." + name + r"\(([^()]*)\)", body)
    if not match:
        sys.exit(f"eco3_revised_netlist: no pin {name} in {body.strip()[:80]}")
    return match.group(1).strip()


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    base, out = sys.argv[1:3]
    text = open(base).read()
    if "block_output_enable" in text:
        sys.exit(f"eco3_revised_netlist: {base} already holds block_output_enable")
    stage2 = instance(text, "u_clocks.align_stage2")
    previous = instance(text, "u_clocks.align_previous")
    clock = pin(previous, "CLK")
    if pin(stage2, "CLK") != clock:
        sys.exit("eco3_revised_netlist: align_stage2 and align_previous are on different clock nets")
    stage2_n = pin(stage2, "QN")
    previous_n = pin(previous, "QN")

    cells = [
        f"  OR2x2_ASAP7_75t_R eco3_running_gate (\n    .A({stage2_n}),\n    .B({previous_n}),\n    .Y(eco3_running)\n  );",
        f"  {FLOP} \\u_clocks.block_output_enable$_DFF_P_  (\n    .QN(eco3_enable_n),\n    .CLK({clock}),\n"
        f"    .D(eco3_running)\n  );",
    ]
    wires = ["eco3_running", "eco3_enable_n"]
    for port in ("blk_valid", "blk_start"):
        drivers = re.findall(r"\.(\w+)\(" + port + r"\)", text)
        if len(drivers) != 1:
            sys.exit(f"eco3_revised_netlist: {len(drivers)} pins on {port}, one driver expected")
        framer = f"eco3_{port}_framer"
        text = text.replace(f".{drivers[0]}({port})", f".{drivers[0]}({framer})")
        wires += [framer, f"{framer}_n"]
        cells += [
            f"  INVx1_ASAP7_75t_R eco3_{port}_inverter (\n    .A({framer}),\n    .Y({framer}_n)\n  );",
            f"  NOR2xp33_ASAP7_75t_R eco3_{port}_gate (\n    .A({framer}_n),\n    .B(eco3_enable_n),\n"
            f"    .Y({port})\n  );",
        ]
    # the new wires stand before the first wire of the module, ahead of every use
    declarations = "".join(f"  wire {wire};\n" for wire in wires)
    first_wire = re.search(r"^  wire ", text, re.M)
    end = text.rstrip().rfind("endmodule")
    if first_wire is None or end < 0:
        sys.exit(f"eco3_revised_netlist: no wire declaration or no endmodule in {base}")
    text = text[:end] + "\n".join(cells) + "\n" + text[end:]
    text = text[:first_wire.start()] + declarations + text[first_wire.start():]
    open(out, "w").write(text)
    print(f"{out}: {base} with block_output_enable on {clock}, D = {stage2_n} | {previous_n}, "
          "blk_valid and blk_start gated")


if __name__ == "__main__":
    main()
