"""Design description of an ECO's patched copy: the rtl and bench files of design.json, taken from the copy."""

import json
import sys
from pathlib import Path


def main():
    arguments = sys.argv[1:]
    # --bench-only keeps the frozen rtl and takes only the bench from the copy
    bench_only = "--bench-only" in arguments
    arguments = [argument for argument in arguments if argument != "--bench-only"]
    design = json.loads(Path(arguments[0]).read_text())
    copy = Path(arguments[1])

    def moved(name):
        path = copy / name
        if not path.exists():
            raise SystemExit(f"eco_design: {path} is missing from the patched copy")
        return str(path)

    if not bench_only:
        design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
