"""Usage: start_register_names.py START SYNTH OUT

Writes SYNTH to OUT with each register named as in START: where an instance of SYNTH and one of START carry
the same register name and differ only in the cell suffix that synthesis appends ($_DFFE_PP_, $_SDFF_PP0_ and the
like), the instance takes START's name. Nothing else changes.
"""

import re
import sys

INSTANCE = re.compile(r"\\(\S+?)(\$_[A-Z0-9_]+_) ")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    start, synth, out = sys.argv[1:4]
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
    open(out, "w").write(text)
    print(f"{out}: {len(renamed)} registers renamed to the start's names")
    for line in renamed:
        print(f"  {line}")


if __name__ == "__main__":
    main()
