"""Mutants of the derivative RF128's read path and of its 128-deep write side: each mutation is applied alone to a
copy of the derivative's framer, and the locked bench runs and the read-path cases run on it. Every mutant must be
caught, which means that some run fails or does not end."""

import argparse
import json
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# name, change, text of the derivative's framer, text that replaces it. Loads of copy_active or copy_address at
# every edge are left out: at a half-rate edge they take the reader's value from before that edge, the value that
# they already hold, so they change no register in any cycle.
MUTANTS = [
    ("copy_active_load_inverted", "copy_active loads at half-rate edges",
     "end else if (!half_edge) begin\n        copy_active <= read_active;",
     "end else if (half_edge) begin\n        copy_active <= read_active;"),
    ("copy_address_load_inverted", "copy_address loads at half-rate edges",
     "if (!half_edge) begin\n        copy_address <= read_address;",
     "if (half_edge) begin\n        copy_address <= read_address;"),
    ("copy_active_reset_lost", "copy_active has no reset",
     "if (!rst_n) begin\n        copy_active <= 1'b0;\n      end else if (!half_edge) begin",
     "if (!half_edge) begin"),
    ("copy_active_reset_one", "copy_active resets to 1",
     "copy_active <= 1'b0;", "copy_active <= 1'b1;"),
    ("second_read_stuck_0", "second_read stuck at 0",
     "second_read <= half_edge;", "second_read <= 1'b0;"),
    ("second_read_stuck_1", "second_read stuck at 1",
     "second_read <= half_edge;", "second_read <= 1'b1;"),
    ("second_read_inverted", "second_read takes the inverted half_edge",
     "second_read <= half_edge;", "second_read <= !half_edge;"),
    ("read_cycle_no_half_edge", "read_cycle without its half_edge term",
     "assign read_cycle = test_mode ? read_active : copy_active && (half_edge || second_read);",
     "assign read_cycle = test_mode ? read_active : copy_active && second_read;"),
    ("read_cycle_no_second_read", "read_cycle without its second_read term",
     "assign read_cycle = test_mode ? read_active : copy_active && (half_edge || second_read);",
     "assign read_cycle = test_mode ? read_active : copy_active && half_edge;"),
    ("read_cycle_no_copy_active", "read_cycle without copy_active",
     "assign read_cycle = test_mode ? read_active : copy_active && (half_edge || second_read);",
     "assign read_cycle = test_mode ? read_active : half_edge || second_read;"),
    ("read_cycle_every_cycle", "read_cycle is copy_active alone",
     "assign read_cycle = test_mode ? read_active : copy_active && (half_edge || second_read);",
     "assign read_cycle = test_mode ? read_active : copy_active;"),
    ("read_cycle_and", "read_cycle needs both half_edge and second_read",
     "assign read_cycle = test_mode ? read_active : copy_active && (half_edge || second_read);",
     "assign read_cycle = test_mode ? read_active : copy_active && (half_edge && second_read);"),
    ("row_bit_inverted", "low bit of the SRAM read address inverted",
     "assign sram_read_address = test_mode ? {read_address, 1'b0} : {copy_address, second_read};",
     "assign sram_read_address = test_mode ? {read_address, 1'b0} : {copy_address, !second_read};"),
    ("row_bit_stuck_0", "low bit of the SRAM read address stuck at 0",
     "assign sram_read_address = test_mode ? {read_address, 1'b0} : {copy_address, second_read};",
     "assign sram_read_address = test_mode ? {read_address, 1'b0} : {copy_address, 1'b0};"),
    ("row_from_reader", "SRAM read address from the reader, not the copy",
     "assign sram_read_address = test_mode ? {read_address, 1'b0} : {copy_address, second_read};",
     "assign sram_read_address = test_mode ? {read_address, 1'b0} : {read_address, second_read};"),
    ("staging_no_copy_active", "staging enable without copy_active",
     "assign staging_enable = copy_active && second_read;",
     "assign staging_enable = second_read;"),
    ("staging_no_second_read", "staging enable without second_read",
     "assign staging_enable = copy_active && second_read;",
     "assign staging_enable = copy_active;"),
    ("staging_at_half_edge", "staging enable at the half-rate edge",
     "assign staging_enable = copy_active && second_read;",
     "assign staging_enable = copy_active && half_edge;"),
    ("staging_test_enable", "staging clock gate's test enable stuck at 1",
     ".enable(staging_enable),\n      .test_enable(scan_en),",
     ".enable(staging_enable),\n      .test_enable(1'b1),"),
    ("read_data_swapped", "read_data halves swapped",
     "assign read_data = {macro_data, test_mode ? macro_data : staging};",
     "assign read_data = {test_mode ? macro_data : staging, macro_data};"),
    ("sram5_first_row", "SRAM 5 reads the first row for both reads",
     ".read_address(sram_read_address),\n      .read_data(macro_data[383:320])",
     ".read_address({copy_address, 1'b0}),\n      .read_data(macro_data[383:320])"),
    ("write_address_low_bit", "write address from write_cycle[6:0]",
     "assign write_address = write_cycle[7 -: ADDRESS_BITS];",
     "assign write_address = write_cycle[6 -: ADDRESS_BITS];"),
    ("write_address_top_stuck_0", "top bit of the write address stuck at 0",
     "assign write_address = write_cycle[7 -: ADDRESS_BITS];",
     "assign write_address = {1'b0, write_cycle[6 -: ADDRESS_BITS - 1]};"),
    ("write_group_shifted", "write group of the cycle itself, not of the next",
     "(write_cycle[GROUP_BITS-1:0] + GROUP_BITS'(1) == GROUP_BITS'(group))",
     "(write_cycle[GROUP_BITS-1:0] == GROUP_BITS'(group))"),
    ("write_group_no_active", "write group without write_active",
     "write_group[group] <= write_active && (", "write_group[group] <= ("),
    ("write_group_reset_lost", "write_group has no reset",
     "if (!rst_n) begin\n      write_group <= 4'd0;\n    end else begin\n      for (int group",
     "begin\n      for (int group"),
    ("write_start_lost", "first write of group 0 without write_start",
     "write_enable[sram] = write_group[sram / 4] || ((sram < 4) && write_start);",
     "write_enable[sram] = write_group[sram / 4];"),
    ("write_group_index", "SRAM i written with group i mod 2",
     "write_enable[sram] = write_group[sram / 4] || ((sram < 4) && write_start);",
     "write_enable[sram] = write_group[sram % GROUPS] || ((sram < 4) && write_start);"),
]


def verdict(log, code):
    lines = log.read_text(errors="replace").splitlines() if log.exists() else []
    if code is None:
        return "time-out"
    if code == 0 and "BENCH PASS" in lines and "BENCH FAIL" not in lines:
        return "pass"
    return "fail"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="the derivative's design description, for its RTL and the locked bench")
    parser.add_argument("cases", help="folder of the patched bench with the read-path cases")
    parser.add_argument("--simulator", required=True, help="simulator command, to which files, top and plusargs are added")
    parser.add_argument("--library", action="append", default=[], help="a model or cell file that every run reads")
    parser.add_argument("--runs", default="", help="tests of the locked bench, comma-separated; all when empty")
    parser.add_argument("--case", action="append", default=[], help="a test of the patched bench")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--only", default="", help="mutants by name, comma-separated")
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    framer = next((Path(name) for name in design["files"] if Path(name).name == "svr_framer.sv"), None)
    if framer is None:
        sys.exit("rf128_mutants: the design has no svr_framer.sv")
    original = framer.read_text()
    bench = design["bench"]
    cases_bench = [str(Path(arguments.cases) / Path(name).name) for name in bench["files"]]
    for name in cases_bench:
        if not Path(name).is_file():
            sys.exit(f"rf128_mutants: {name} is missing")

    wanted = [name for name in arguments.runs.split(",") if name]
    runs = []
    for plusargs in bench["plusargs"]:
        test = plusargs.split()[0].removeprefix("+test=")
        if not wanted or test in wanted:
            runs.append((test, bench["files"], plusargs.split()))
    missing = set(wanted) - {test for test, _, _ in runs}
    if missing:
        sys.exit(f"rf128_mutants: no run of {', '.join(sorted(missing))} in {arguments.design}")
    runs += [(case, cases_bench, [f"+test={case}"]) for case in arguments.case]

    chosen = [name for name in arguments.only.split(",") if name]
    mutants = [mutant for mutant in MUTANTS if not chosen or mutant[0] in chosen]
    if chosen and len(mutants) != len(chosen):
        sys.exit("rf128_mutants: unknown mutant in --only")

    # mutated copies, each from one text that must occur exactly once
    out = Path(arguments.out)
    copies = {"none": framer}
    for name, _, old, new in mutants:
        if original.count(old) != 1:
            sys.exit(f"rf128_mutants: {name}: the text to change occurs {original.count(old)} times in {framer}")
        copy = out / name / "svr_framer.sv"
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(original.replace(old, new))
        copies[name] = copy
    (out / "none").mkdir(parents=True, exist_ok=True)

    def simulate(job):
        mutant, (test, bench_files, plusargs) = job
        files = [str(copies[mutant]) if Path(name) == framer else name for name in design["files"]]
        command = shlex.split(arguments.simulator) + files + arguments.library + bench_files
        command += ["--top", bench["top"]] + plusargs
        log = out / mutant / f"{test}.log"
        start = time.monotonic()
        with log.open("w") as stream:
            try:
                code = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                      timeout=arguments.timeout).returncode
            except subprocess.TimeoutExpired:
                code = None
        return mutant, test, verdict(log, code), time.monotonic() - start

    # the unchanged design first: every run must pass on it
    start = time.monotonic()
    with ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(simulate, [("none", run) for run in runs]))
    broken = [f"{test} ({result})" for _, test, result, _ in results if result != "pass"]
    if broken:
        sys.exit(f"rf128_mutants: runs that fail without a mutant: {', '.join(broken)}; logs in {out}/none")

    with ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(simulate, [(name, run) for name, _, _, _ in mutants for run in runs]))
    caught_by = {name: [] for name, _, _, _ in mutants}
    for mutant, test, result, _ in results:
        if result != "pass":
            caught_by[mutant].append(test if result == "fail" else f"{test} (time-out)")

    lines = [f"{'mutant':28} {'verdict':9} change, and the runs that fail"]
    survivors = 0
    for name, change, _, _ in mutants:
        runs_failed = caught_by[name]
        survivors += not runs_failed
        lines.append(f"{name:28} {'caught' if runs_failed else 'SURVIVED':9} {change}: "
                     f"{', '.join(runs_failed) if runs_failed else 'no run fails'}")
    lines.append(f"{len(mutants) - survivors} of {len(mutants)} mutants caught by {len(runs)} runs "
                 f"({', '.join(test for test, _, _ in runs)}), {time.monotonic() - start:.0f} s")
    (out / "mutants.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if survivors else 0)


if __name__ == "__main__":
    main()
