"""Design description of a derivative: the description of the copy that its patches apply to, with the files
moved to the derivative's copy, files of the copy added, macros renamed and its own constraints."""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="description of the copy that the patches apply to")
    parser.add_argument("source", help="that copy, as its description names it")
    parser.add_argument("copy", help="the derivative's patched copy")
    parser.add_argument("--sdc", required=True, help="the derivative's functional constraints")
    parser.add_argument("--macro", action="append", default=[], help="OLD=NEW, a macro that the derivative replaces")
    parser.add_argument("--add", action="append", default=[], help="a file of the copy, added before the top's own file")
    arguments = parser.parse_args()
    design = json.loads(Path(arguments.design).read_text())
    source = Path(arguments.source)
    copy = Path(arguments.copy)

    def moved(name):
        path = Path(name)
        if source not in path.parents:
            raise SystemExit(f"derivative_design: {name} does not lie in {source}")
        path = copy / path.relative_to(source)
        if not path.exists():
            raise SystemExit(f"derivative_design: {path} is missing from the derivative's copy")
        return str(path)

    files = [moved(name) for name in design["files"]]
    for name in arguments.add:
        path = copy / name
        if not path.exists():
            raise SystemExit(f"derivative_design: {path} is missing from the derivative's copy")
        files.insert(len(files) - 1, str(path))
    design["files"] = files
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    for pair in arguments.macro:
        old, new = pair.split("=")
        if old not in design["macros"]:
            raise SystemExit(f"derivative_design: {old} is not a macro of {arguments.design}")
        design["macros"] = [new if macro == old else macro for macro in design["macros"]]
    design["flow"]["sdc"] = [arguments.sdc]
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
