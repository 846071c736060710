# placement and repairs price the power of the lane's workload, played from the bench's VCD that make writes
set_power_test -input_vcd $::env(WORKLOAD_VCD) -scope svr_lane_tb/dut
