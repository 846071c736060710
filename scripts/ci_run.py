#!/usr/bin/env python3
"""Usage: ci_run.py --jobs N --out DIR [--make COMMAND] STEP[:STEP,...] ...

Runs each step as a make goal into DIR/STEP.log, at most N at a time. A step starts once the steps named after its
colon have ended, passed or not, and the steps start in the order given as far as that allows. A line is printed
as each step ends. The exit code is 0 only if every step passed.
"""

import argparse
import shlex
import subprocess
import sys
import time
from pathlib import Path

TAIL = 15


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--jobs", type=int, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--make", default="make --no-print-directory")
    parser.add_argument("steps", nargs="+")
    arguments = parser.parse_args()

    order = []
    waits = {}
    for word in arguments.steps:
        name, _, after = word.partition(":")
        order.append(name)
        waits[name] = [step for step in after.split(",") if step]
    unknown = sorted({step for names in waits.values() for step in names} - set(order))
    if unknown:
        parser.error(f"no step {', '.join(unknown)}")

    arguments.out.mkdir(parents=True, exist_ok=True)
    command = shlex.split(arguments.make)
    started = time.time()
    pending = list(order)
    running = {}
    results = {}
    while pending or running:
        for name in list(pending):
            if len(running) >= arguments.jobs:
                break
            if all(step in results for step in waits[name]):
                pending.remove(name)
                log = open(arguments.out / f"{name}.log", "w")
                process = subprocess.Popen(command + [name], stdin=subprocess.DEVNULL, stdout=log,
                                           stderr=subprocess.STDOUT)
                running[name] = (process, time.time(), log)
        if not running:
            for name in pending:
                results[name] = (False, 0)
                print(f"FAIL {name} (never started, it waits for {', '.join(waits[name])})", flush=True)
            break
        time.sleep(1)
        for name, (process, start, log) in list(running.items()):
            if process.poll() is None:
                continue
            log.close()
            del running[name]
            good = process.returncode == 0
            seconds = round(time.time() - start)
            results[name] = (good, seconds)
            where = "" if good else f", see {arguments.out / name}.log"
            print(f"{'PASS' if good else 'FAIL'} {name} ({seconds} s{where})", flush=True)

    failed = [name for name in order if not results[name][0]]
    for name in failed:
        lines = (arguments.out / f"{name}.log").read_text(errors="replace").splitlines()
        print(f"FAIL {name}, the end of {arguments.out / name}.log:")
        print("\n".join(lines[-TAIL:]))
    print(f"ci took {round(time.time() - started)} s, {arguments.jobs} steps at a time")
    print(f"{len(order) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
