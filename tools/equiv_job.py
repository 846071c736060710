import sys

arguments = sys.argv[1:]
options = {"--hints": None, "--budget": "1500"}
while arguments and arguments[0] in options:
    if len(arguments) < 2:
        sys.exit(f"{arguments[0]} needs a value")
    options[arguments[0]] = arguments[1]
    arguments = arguments[2:]

design, clocks, target = arguments[0:3]
libraries = arguments[3:]
if not libraries:
    sys.exit("no libraries given")
names = ", ".join(f"'{library}'" for library in libraries)
clock_names = ", ".join(f"'{clock}'" for clock in clocks.split(","))

# several clocks reach the lane and the top, so glitches on clocks and resets are left to timing and
# the crossings check
lines = [
    "input_paths:",
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/net.v', 'in/ref.v.boxes']",
    f"verilog_design1_top: '{design}'",
    f"verilog_design2_top: '{design}'",
    f"liberty_files: [{names}]",
    "mode: replace",
    "golden_x: free",
    "coarse_cells: true",
    f"clock: [{clock_names}]",
    "control_rule: off",
    "constants: {scan_en: 0, test_mode: 0}",
    f"budget_wall_s: {options['--budget']}",
]
if options["--hints"]:
    lines.append(f"hints: ['{options['--hints']}']")
lines += [
    "threads: 4",
    "report_json: out/report.json",
    "log_file: out/eq.log",
]
open(target, "w").write("\n".join(lines) + "\n")
