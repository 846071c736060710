include = "signoff/svr_top_rf128.limits.toml"
name = "svr_top_rf128_eco3"
design = "build/rf128/eco3/design.json"
patience = 3

[files]
synth = "build/rf128/eco3/reference/svr_top.v"
def = "build/rf128/eco3/final/svr_top.def"
gds = "build/rf128/eco3/final/svr_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/svr_top_rf128.func.sdc", "constraints/svr_top_eco3.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/svr_top_rf128.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# the 1.0 GHz grade's lane, as signed off
[[macro]]
name = "svr_lane"
lef = "build/svr_lane/views/svr_lane.lef"
gds = "build/svr_lane/final/svr_lane.gds"
lib = { slow = "build/svr_lane/views/svr_lane_ss.lib", typical = "build/svr_lane/views/svr_lane_tt.lib", fast = "build/svr_lane/views/svr_lane_ff.lib" }
report = "build/signoff/svr_lane/report.json"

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

# the derivative's outline from the 52% rule with its frozen rtl: 2:1, the lanes in a row on the south edge
[[goal]]
figure = "die_area_um2"
max = 24175.4

# the derivative's routed top is the start, and eco3 changes metal alone
[frozen]
start = "build/rf128/svr_top/final/svr_top.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]

# the new register and its gates are spare cells of the start
[[goal]]
figure = "cells_added"
max = 0.0

# every cell of the start stays, unused spares included
[[goal]]
figure = "cells_removed"
max = 0.0

# a metal change leaves every cell in its place
[[goal]]
figure = "cells_moved"
max = 0.0

# a metal change cannot swap a cell for another size
[[goal]]
figure = "cells_resized"
max = 0.0
