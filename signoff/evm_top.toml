# Malchow-EVM top level: implementation settings
include = "signoff/evm_top.limits.toml"
design = "designs/evm_top.json"
patience = 6

[files]
synth = "build/evm_top/1_synth.v"
odb = "build/evm_top/6_final.odb"
gds = "build/evm_top/6_final.gds"

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "evm_slice"
lef = "build/evm_slice/evm_slice.lef"
gds = "build/evm_slice/6_final.gds"
lib = { slow = "build/evm_slice/evm_slice_ss.lib", typical = "build/evm_slice/evm_slice_tt.lib", fast = "build/evm_slice/evm_slice_ff.lib" }

# modes
[[mode]]
name = "func"
sdc = ["constraints/evm_top.func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/evm_top.capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/evm_top.shift.sdc"]

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched by placement after global placement"

# the sustained workload with retirements is the peak in func
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# Ports outside the modes of their own budgets are timed at 40% of the period,
# as the scan port is, since the tester drives them all alike.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["capture", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["sel_*", "fb_*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
