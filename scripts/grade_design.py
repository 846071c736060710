"""Design description of a speed grade: the rtl and bench files of a description, taken from the grade's
patched copy, with the grade's sample period and the bench's period plusarg."""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("copy")
    parser.add_argument("--period", type=float, required=True, help="sample period of the grade, ns")
    parser.add_argument("--bench-period", type=float, required=True, help="sample period that the bench runs at, ns")
    parser.add_argument("--grade", required=True, help="suffix of the grade's constraint files, such as 1g2")
    arguments = parser.parse_args()
    design = json.loads(Path(arguments.design).read_text())
    copy = Path(arguments.copy)

    def moved(name):
        path = copy / name
        if not path.exists():
            raise SystemExit(f"grade_design: {path} is missing from the patched copy")
        return str(path)

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    for clock in design["clocks"]:
        if clock["port"] == "clk_sample":
            clock["period_ns"] = arguments.period
            clock["target_ns"] = arguments.period
    design["flow"]["sdc"] = [name.replace(".func.sdc", f"_{arguments.grade}.func.sdc") for name in design["flow"]["sdc"]]
    # the bench's time precision is 1 ps, so it runs at a period with a whole number of picoseconds in each half
    design["bench"]["plusargs"] = [f"{plusarg} +period_ns={arguments.bench_period}" for plusarg in design["bench"]["plusargs"]]
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
