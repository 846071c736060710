include = "signoff/svr_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/svr_top/synth/svr_top.v"
def = "build/svr_top/final/svr_top.def"
gds = "build/svr_top/final/svr_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/svr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/svr_top.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "svr_lane"
lef = "build/svr_lane/views/svr_lane.lef"
gds = "build/svr_lane/final/svr_lane.gds"
lib = { slow = "build/svr_lane/views/svr_lane_ss.lib", typical = "build/svr_lane/views/svr_lane_tt.lib", fast = "build/svr_lane/views/svr_lane_ff.lib" }

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 lockup latch holds the scan data for half a cycle where a chain passes from one clock tree to another"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize*", "ahb_htrans[0]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every transfer is taken as 32-bit at the word address haddr[11:2] when htrans[1] is high, and no register field lies above bit 14"

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp", "ahb_hrdata[15]", "ahb_hrdata[16]", "ahb_hrdata[19]", "ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "the slave has no wait states and always answers OKAY, and these read-data bits are 0 in the ID and in every register"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched during layout, and the rtl ties the scan outputs low"

[[crossing]]
scheme = "reset"
from = ["rst_sample_n"]
modes = ["func"]
reason = "the datapath reset pin is asynchronous and enters through svr_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regbank.request"]
reason = "the configuration request is a level, held until the acknowledge returns, and enters the sample domain through u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regbank.acknowledge", "u_clocks.phase_mismatch", "u_clocks.sample_rst_n"]
reason = "the acknowledge and the PHASE_MISMATCH and DP_RESET status bits are levels that enter the fabric domain through u_acknowledge_sync, u_mismatch_sync and u_datapath_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regbank.hold_*"]
reason = "the holding register is frozen while the request is high, and the sample side loads it only after u_request_sync has seen the request"

[power]
workload = "test=workload"

# the copies of the build hold no layout databases, so the flat checks run with FLAT_INPUTS empty to keep make from
# rebuilding both levels, and with -B to rerun the sessions. Without the sign-off exports in the copy, the sessions
# take the routed layouts of both levels with their own extraction.
[[fault]]
name = "slow_coefficient_input"
build = "python3 tests/faults/lane_netlist.py delay 'coef_data[0]' HB4xp67_ASAP7_75t_R 8"
command = "make -B flat-timing FLAT_INPUTS="
says = "u_lane0 coefficients setup func SS"
needs = ["build/svr_lane/final/svr_lane.def", "build/svr_lane/final/svr_lane.v", "build/svr_top/final/svr_top.def", "build/svr_top/final/svr_top.v"]

# a copy has the check's own extraction only after the flat timing has run, so the build runs it before the damage
[[fault]]
name = "lane_net_without_parasitics"
build = "make -B flat-timing FLAT_INPUTS= && python3 tests/faults/drop_parasitic_net.py svr_lane _09927_"
command = "make -B flat-timing FLAT_INPUTS="
says = "u_lane0/_18222_/Y has no parasitics on timed net u_lane0/_09927_"
needs = ["build/svr_lane/final/svr_lane.def", "build/svr_lane/final/svr_lane.v", "build/svr_top/final/svr_top.def", "build/svr_top/final/svr_top.v"]

[[fault]]
name = "late_lane_clock"
build = "python3 tests/faults/lane_netlist.py delay clk_sample BUFx4_ASAP7_75t_R 16"
command = "make -B clock-targets FLAT_INPUTS="
says = "clk_sample insertion delay"
needs = ["build/svr_lane/final/svr_lane.def", "build/svr_lane/final/svr_lane.v", "build/svr_top/final/svr_top.def", "build/svr_top/final/svr_top.v"]

# 3598 is the count of M7 tracks across the top's die; a copy holds no sign-off bench log, so the loop
# figure comes from the committed excerpt of the loop run of svr_top-signoff-8
[[fault]]
name = "wire_on_reserved_layer"
build = "python3 tests/faults/layout_def.py wire M7"
command = "make targets LOOP_LOG=runs/excerpts/bench-loop.txt"
says = "0 of 3619 free"
needs = [
  "build/svr_lane/place/svr_lane.def", "build/svr_lane/final/svr_lane.def",
  "build/svr_top/place/svr_top.def", "build/svr_top/final/svr_top.def",
]

# the table row of a chain in which all 64 compared bits differ
[[fault]]
name = "unclocked_scan_flop"
build = "python3 tests/faults/lane_netlist.py tie 'coef[0]$_SDFF_PP0_' CLK"
command = "make scan-shift"
says = "64         64  FAIL"
needs = ["build/svr_lane/final/svr_lane.v", "build/svr_top/final/svr_top.v"]

# the script runs on its own, because make check depends on the placement goals
[[fault]]
name = "lane_clock_pin_off_centre"
build = "python3 tests/faults/layout_def.py pin svr_lane clk_sample 10"
command = "python3 scripts/check_floorplan.py svr_lane"
says = "clk_sample at 10.00 um along the north edge"
needs = ["build/svr_lane/place/svr_lane.def"]

# a cluster of the routed lane goes missing with its tie net
[[fault]]
name = "spare_cluster_removed"
build = "python3 tests/faults/spare_cells.py drop svr_lane 5"
command = "make targets LOOP_LOG=runs/excerpts/bench-loop.txt"
says = "13 removed"
needs = [
  "build/svr_lane/place/svr_lane.def", "build/svr_lane/final/svr_lane.def", "build/svr_lane/final/svr_lane.v",
  "build/svr_top/place/svr_top.def", "build/svr_top/final/svr_top.def", "build/svr_top/final/svr_top.v",
]

# the top's quarter-rate paths get the cross-ratio uncertainty, 30 ps, where the rule asks for 120 ps
[[fault]]
name = "quarter_uncertainty_cross_ratio"
build = "python3 tests/faults/constraints.py uncertainty constraints/svr_top.func.sdc clk_quarter 30 constraints/svr_top.func.sdc"
command = "make targets LOOP_LOG=runs/excerpts/bench-loop.txt"
says = "within clk_quarter 30.00 ps"
needs = [
  "build/svr_lane/place/svr_lane.def", "build/svr_lane/final/svr_lane.def", "build/svr_lane/final/svr_lane.v",
  "build/svr_top/place/svr_top.def", "build/svr_top/final/svr_top.def", "build/svr_top/final/svr_top.v",
]

# a spare flop given a clock but left off the chains
[[fault]]
name = "clocked_spare_off_chain"
build = "python3 tests/faults/spare_cells.py clock svr_top 20"
command = "make scan-shift"
says = "1 scan flops on no chain, such as spare_20_flop"
needs = ["build/svr_lane/final/svr_lane.v", "build/svr_top/final/svr_top.v", "build/svr_top/final/svr_top.def"]

[[fault]]
name = "unreset_rotation"
patch = "tests/faults/unreset_rotation.patch"
command = "make fourstate"
says = "u_tracker rotation unknown"

[[fault]]
name = "lane_slow_view_at_ff"
patch = "tests/faults/handoff_lane_slow_view.patch"
command = "make liberty-check"
says = "FF stokes inputs setup"
needs = ["build/svr_top/final/svr_top.odb", "build/svr_top/final/svr_top.spef", "build/svr_top/final/svr_top.v",
         "build/svr_top/final/svr_top.gds", "build/svr_lane/final/svr_lane.v", "build/svr_lane/final/svr_lane.spef"]

[[fault]]
name = "lane_divider_unforced"
patch = "tests/faults/lane_divider_unforced.patch"
command = "make dividers"
says = "dividers rtl FAIL"
needs = ["build/svr_lane/final/svr_lane.v", "build/svr_top/final/svr_top.v"]

# outline of release 1.3 at 52% with the spares in: 2:1, the lanes in a row on the south edge
[[goal]]
figure = "die_area_um2"
max = 26827.0
