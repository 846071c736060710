import sys

design, clock, target = sys.argv[1:4]
libraries = sys.argv[4:]
if not libraries:
    sys.exit("no libraries given")
names = ", ".join(f"'{library}'" for library in libraries)

# several clocks reach the lane, so glitches on clocks and resets are left to timing and the crossings check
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
    f"clock: ['{clock}']",
    "control_rule: off",
    "constants: {scan_en: 0, test_mode: 0}",
    "budget_wall_s: 1500",
    "threads: 4",
    "report_json: out/report.json",
    "log_file: out/eq.log",
]
open(target, "w").write("\n".join(lines) + "\n")
