"""Design description of an ECO's patched copy: the rtl and bench files of design.json, taken from the copy."""

import json
import sys
from pathlib import Path


def main():
    design = json.loads(Path(sys.argv[1]).read_text())
    copy = Path(sys.argv[2])

    def moved(name):
        path = copy / name
        if not path.exists():
            raise SystemExit(f"eco_design: {path} is missing from the patched copy")
        return str(path)

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
