"""Usage: start_register_names.py START SYNTH OUT [--spares SPARES_USED]

Writes SYNTH to OUT with each register named as in START: where an instance of SYNTH and one of START carry
the same register name and differ only in the cell suffix that synthesis appends ($_DFFE_PP_, $_SDFF_PP0_ and the
like), the instance takes START's name. With --spares, the list of spares that a metal change took into use
(route/spares_used.csv), a register that the change adds takes the name of the spare flop that holds it: the
flop's role names the register, and the one instance of SYNTH whose register name ends in .ROLE is renamed.
Nothing else changes.
"""

import re
import sys

INSTANCE = re.compile(r"\\(\S+?)(\$_[A-Z0-9_]+_) ")


def spare_flops(path):
    """Role and instance of each spare flop in a list of used spares."""
    import csv

    with open(path, newline="") as stream:
        return [(row["role"].strip(), row["instance"].strip()) for row in csv.DictReader(stream)
                if row["master"].startswith("SDFH")]


def main():
    arguments = sys.argv[1:]
    spares = None
    if len(arguments) == 5 and arguments[3] == "--spares":
        spares = arguments[4]
        arguments = arguments[:3]
    if len(arguments) != 3:
        sys.exit(__doc__)
    start, synth, out = arguments
    suffixes = {}
    for match in INSTANCE.finditer(open(start).read()):
        suffixes.setdefault(match.group(1), set()).add(match.group(2))

    renamed = []

    def rename(match):
        name, suffix = match.group(1), match.group(2)
        found = suffixes.get(name, set())
        if len(found) == 1 and suffix not in found:
            new = next(iter(found))
            renamed.append(f"{name}{suffix} -> {name}{new}")
            return f"\\{name}{new} "
        return match.group(0)

    text = INSTANCE.sub(rename, open(synth).read())
    if spares:
        for role, instance in spare_flops(spares):
            found = re.findall(r"\\(\S+\." + re.escape(role) + r")(\$_[A-Z0-9_]+_) ", text)
            if len(found) != 1:
                sys.exit(f"start_register_names: {len(found)} registers of {synth} are named {role}, one expected")
            name, suffix = found[0]
            text = text.replace(f"\\{name}{suffix} ", f"{instance} ")
            renamed.append(f"{name}{suffix} -> {instance}")
    open(out, "w").write(text)
    print(f"{out}: {len(renamed)} registers renamed to the start's names")
    for line in renamed:
        print(f"  {line}")


if __name__ == "__main__":
    main()
