# Malchow-EVM slice partition: implementation settings
include = "signoff/evm_slice.limits.toml"
design = "designs/evm_slice.json"
patience = 4

[files]
synth = "build/evm_slice/1_synth.v"
odb = "build/evm_slice/6_final.odb"
gds = "build/evm_slice/6_final.gds"

[[macro]]
name = "fakeram_256x64"
# bench model with the faults that the BIST runs inject
model = ["tb/fakeram_256x64.sv"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/evm_slice.func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/evm_slice.capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/evm_slice.shift.sdc"]

# the slice has half of each spine hop on either side of its boundary
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched by placement after global placement"

# the top's bench exercises the slice where it stands, so the top's memories come along
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/fakeram7_2048x39.sv"]

# Peak power is the sustained workload with retirements in func, on slice 0 where it stands.
# The second power and drop run takes random data in shift. The slice then sees one clk
# pulse in five through its group gate while the bench's clk runs at 909 ps, so that run
# is judged in the func configuration:
#   -D power_test=shift -D power_mode=func -D power_from=shift_start_ns -D power_to=shift_end_ns
[vars]
power_test = "workload"
power_mode = "func"
power_from = "steady_start_ns"
power_to = "steady_end_ns"

[power]
workload = "test=$power_test"
mode = "$power_mode"
from_ns = "$power_from"
to_ns = "$power_to"
macro_mw.fakeram_256x64 = 3.0
