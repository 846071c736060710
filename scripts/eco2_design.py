"""Design description of eco2's patched copy: the description of the copy that eco2 patches, with its files
moved to eco2's copy and eco2's runs added to the bench."""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="description of the copy that the patches apply to")
    parser.add_argument("source", help="that copy, as its description names it")
    parser.add_argument("copy", help="the patched copy")
    parser.add_argument("--run", action="append", default=[], help="plusargs of a new run, once for each")
    parser.add_argument("--bench-only", action="store_true", help="keep the rtl of the source and move only the bench")
    parser.add_argument("--new-runs-only", action="store_true", help="the new runs replace the bench's runs")
    arguments = parser.parse_args()
    design = json.loads(Path(arguments.design).read_text())
    source = Path(arguments.source)
    copy = Path(arguments.copy)

    def moved(name):
        path = Path(name)
        if source not in path.parents:
            raise SystemExit(f"eco2_design: {name} does not lie in {source}")
        path = copy / path.relative_to(source)
        if not path.exists():
            raise SystemExit(f"eco2_design: {path} is missing from the patched copy")
        return str(path)

    if not arguments.bench_only:
        design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    runs = [] if arguments.new_runs_only else design["bench"]["plusargs"]
    design["bench"]["plusargs"] = runs + arguments.run
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
