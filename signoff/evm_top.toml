# Malchow-EVM top level: implementation settings
include = ["signoff/evm_top.limits.toml", "flow/evm_top/bumps.toml"]
design = "designs/evm_top.json"
patience = 6

[files]
synth = "build/evm_top/1_synth.v"
odb = "build/evm_top/6_final.odb"
gds = "build/evm_top/6_final.gds"

# the flow's run-time copy of the kit's LEF, with the pin edge open to the router
[[macro]]
name = "fakeram7_2048x39"
lef = "build/views/fakeram7_2048x39.lef"
# bench model with the faults that the BIST runs inject
model = ["tb/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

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

# Peak power is the sustained workload with retirements in func. The second power and drop
# run takes random data in shift:
#   -D power_test=shift -D power_mode=shift -D power_from=shift_start_ns -D power_to=shift_end_ns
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
macro_mw.fakeram7_2048x39 = 5.0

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

# code that no input reaches
[[coverage.exclude]]
module = "evm_generator"
text = ["default: begin"]
reason = "the sequencer state holds one of the five codes of state_t from reset on, and no transition leads to the three unused codes"

# clock-domain crossings of the register port
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.cleared_q", "u_reg_port.done_toggle_q", "u_reg_port.linked_q", "u_reg_port.request_toggle_q"]
reason = "request, completion and link toggles, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_address_q", "u_reg_port.held_wdata_q", "u_reg_port.held_write_q"]
reason = "request fields held on reg_clk from the request toggle until the completion returns"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rsp_rdata_q"]
to = ["u_reg_port.rdata_q"]
reason = "read data held in the core domain from the completion toggle until the next request"

# resets, released through their synchronizers in func
[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_port.u_core_port_reset.u_sync.stage1_q", "u_reg_port.u_core_port_reset.u_sync.stage2_q", "u_reg_port.u_port_reset.u_sync.stage1_q", "u_reg_port.u_port_reset.u_sync.stage2_q"]
modes = ["func"]
reason = "register port reset, asserted at once and released through two-stage synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted at once and released through a two-stage synchronizer and two hold stages"

# In test modes both resets reach the flops straight, so that the tester controls them.
[[crossing]]
scheme = "other"
from = ["reg_rst_n", "rst_n"]
modes = ["capture"]
reason = "reset synchronizers are bypassed in test mode and the tester holds both resets static during capture"

# With scan_en at 0 each scan_in port drives only the scan input of its chain's first flop,
# which the scan mux then ignores, so these ports are false paths in both modes. A slice's
# first flop is inside the slice, so the crossing ends at its scan_in pin.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func", "capture"]
reason = "scan data is deselected by scan_en at 0 in func and capture, and is timed on the group clocks in shift"
