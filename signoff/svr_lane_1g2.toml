include = "signoff/svr_lane_1g2.limits.toml"
design = "build/1g2/svr_lane.json"

[files]
synth = "build/1g2/svr_lane/synth/svr_lane.v"
def = "build/1g2/svr_lane/final/svr_lane.def"
gds = "build/1g2/svr_lane/final/svr_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/svr_lane_1g2.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/svr_lane.shift.sdc"]

# stokes input budget is the die's 0.40 ns plus 0.07 ns for the top's port buffer and its wires to the lane's south edge
[[timing.port]]
name = ["stokes_*"]
modes = ["func"]
input_ns = [0.05, 0.47]

# coefficients leave the lane 0.20 ns of the 0.833 ns broadcast, setup included
# a minimum of 0 ns has the top launch at the lane's mean clock arrival, and skew between the trees is left to flat timing
[[timing.port]]
name = ["coef_data"]
modes = ["func"]
input_ns = [0.0, 0.633]

# reset and phase pulse get 0.20 ns to one register at the pin
[[timing.port]]
name = ["rst_n", "phase_align"]
modes = ["func"]
input_ns = [0.0, 0.633]

# fields and phase get 0.25 ns from register to pin
[[timing.port]]
name = ["field_*", "quarter_phase"]
modes = ["func"]
output_ns = [0.0, 0.583]

# sums get 0.30 ns from register to pin on the quarter-rate clock
[[timing.port]]
name = ["sum_*"]
modes = ["func"]
output_ns = [0.0, 3.033]

# test ports outside shift get the top's 40% plus its route to the lane
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# every port in shift gets the top's 4.0 ns plus its route to the lane
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 lockup latch holds the scan data for half a cycle where a chain passes from one clock tree to another"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched during layout, and the rtl ties the scan outputs low"

[power]
workload = "+test=workload +period_ns=0.832"

# the top's bench, with the lanes in place behind the top's clocks, resets and register bank
[[extra_bench]]
top = "svr_top_tb"
files = ["build/1g2/src/rtl/svr_pkg.sv", "build/1g2/src/rtl/svr_clock_buffer.sv", "build/1g2/src/rtl/svr_clock_gate.sv", "build/1g2/src/rtl/svr_clock_mux.sv", "build/1g2/src/rtl/svr_sync.sv", "build/1g2/src/rtl/svr_reset_sync.sv", "build/1g2/src/tb/models/fakeregfile_64x64.sv", "build/1g2/src/rtl/svr_lane_clocks.sv", "build/1g2/src/rtl/svr_lane_rotate.sv", "build/1g2/src/rtl/svr_lane_sums.sv", "build/1g2/src/rtl/svr_lane.sv", "build/1g2/src/rtl/svr_clocks.sv", "build/1g2/src/rtl/svr_revision.sv", "build/1g2/src/rtl/svr_regbank.sv", "build/1g2/src/rtl/svr_tracker.sv", "build/1g2/src/rtl/svr_framer.sv", "build/1g2/src/rtl/svr_top.sv", "build/1g2/src/tb/svr_tb_pkg.sv", "build/1g2/src/tb/svr_ahb_master.sv", "build/1g2/src/tb/svr_top_tb.sv"]
plusargs = ["+test=workload +period_ns=0.832", "+test=loop +period_ns=0.832", "+test=valid +period_ns=0.832", "+test=resets +period_ns=0.832", "+test=divreset +period_ns=0.832", "+test=realign +period_ns=0.832", "+test=cmdreset +period_ns=0.832", "+test=ahb +period_ns=0.832", "+test=shortreset +period_ns=0.832", "+test=testmode +scan_ns=10 +period_ns=0.832", "+test=random +verilator+rand+reset+2 +verilator+seed+7 +period_ns=0.832"]

# outline of the grade, fixed at its first full pass and kept in release 1.3
[[goal]]
figure = "die_area_um2"
max = 2943.6
