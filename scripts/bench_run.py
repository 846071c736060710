"""Arguments for the simulator that run one test of a design description's bench: the design's files, the
bench's files and top, and the test's plusargs, one to a line."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("test", help="the value of +test= that picks the run, such as workload")
    arguments = parser.parse_args()
    design = json.loads(Path(arguments.design).read_text())
    bench = design["bench"]
    runs = [run for run in bench["plusargs"] if f"+test={arguments.test}" in run.split()]
    if len(runs) != 1:
        sys.exit(f"bench_run: {len(runs)} runs of test {arguments.test} in {arguments.design}")
    for name in design["files"] + bench["files"]:
        if not Path(name).is_file():
            sys.exit(f"bench_run: {name} is missing")
        print(name)
    print("--top")
    print(bench["top"])
    for word in runs[0].split():
        print(word)


if __name__ == "__main__":
    main()
