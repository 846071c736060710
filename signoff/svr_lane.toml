include = "signoff/svr_lane.limits.toml"
design = "designs/svr_lane.json"

[files]
synth = "build/svr_lane/synth/svr_lane.v"
def = "build/svr_lane/final/svr_lane.def"
gds = "build/svr_lane/final/svr_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/svr_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/svr_lane.shift.sdc"]

# stokes input budget is the die's 0.40 ns plus 0.07 ns for the top's port buffer and its wires to the lane's south edge
[[timing.port]]
name = ["stokes_*"]
modes = ["func"]
input_ns = [0.05, 0.47]

# coefficients leave the lane 0.25 ns of the 1 ns broadcast, setup included
# a minimum of 0 ns has the top launch at the lane's mean clock arrival, and skew between the trees is left to flat timing
[[timing.port]]
name = ["coef_data"]
modes = ["func"]
input_ns = [0.0, 0.75]

# reset and phase pulse get 0.25 ns to one register at the pin
[[timing.port]]
name = ["rst_n", "phase_align"]
modes = ["func"]
input_ns = [0.0, 0.75]

# fields and phase get 0.30 ns from register to pin
[[timing.port]]
name = ["field_*", "quarter_phase"]
modes = ["func"]
output_ns = [0.0, 0.7]

# sums get 0.30 ns from register to pin on the quarter-rate clock
[[timing.port]]
name = ["sum_*"]
modes = ["func"]
output_ns = [0.0, 3.7]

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
workload = "test=workload"

# the top's bench, with the lanes in place behind the top's clocks, resets and register bank
[[extra_bench]]
top = "svr_top_tb"
files = ["rtl/svr_pkg.sv", "rtl/svr_clock_buffer.sv", "rtl/svr_clock_gate.sv", "rtl/svr_clock_mux.sv", "rtl/svr_sync.sv", "rtl/svr_reset_sync.sv", "tb/models/fakeregfile_64x64.sv", "rtl/svr_lane_clocks.sv", "rtl/svr_lane_rotate.sv", "rtl/svr_lane_sums.sv", "rtl/svr_lane.sv", "rtl/svr_clocks.sv", "rtl/svr_revision.sv", "rtl/svr_regbank.sv", "rtl/svr_tracker.sv", "rtl/svr_framer.sv", "rtl/svr_top.sv", "tb/svr_tb_pkg.sv", "tb/svr_ahb_master.sv", "tb/svr_top_tb.sv"]
plusargs = ["+test=workload", "+test=loop", "+test=valid", "+test=resets", "+test=divreset", "+test=realign", "+test=cmdreset", "+test=ahb", "+test=shortreset", "+test=testmode +scan_ns=10", "+test=random +verilator+rand+reset+2 +verilator+seed+7"]

# outline of release 1.3 at 58% with the spares in
[[goal]]
figure = "die_area_um2"
max = 2836.5
