# Malchow-EVM top level after ECO 2, on release 1.2's top
include = ["signoff/evm_top.limits.toml", "flow/evm_top/bumps.toml"]
name = "evm_top-eco2"
design = "eco/evm_top_eco1.json"
patience = 6

# ECO 2 changes no logic, so the layout is still ECO 1's patched RTL as the locked synthesis
# script maps it.
[files]
synth = "build/eco1/build/evm_top/1_synth.v"
odb = "build/evm_top_eco2/6_final.odb"
gds = "build/evm_top_eco2/6_final.gds"

# the flow's run-time copy of the kit's LEF, with the pin edge open to the router
[[macro]]
name = "fakeram7_2048x39"
lef = "build/views/fakeram7_2048x39.lef"
# bench model with the faults that the BIST runs inject
model = ["build/eco1/tb/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco1/tb/fakeram_256x64.sv"]

[[macro]]
name = "evm_slice"
lef = "build/evm_slice/evm_slice.lef"
gds = "build/evm_slice/6_final.gds"
lib = { slow = "build/evm_slice/evm_slice_ss.lib", typical = "build/evm_slice/evm_slice_tt.lib", fast = "build/evm_slice/evm_slice_ff.lib" }

# Runt pulses on both resets. The design's bench already has the twelve runs that signoff
# allows, so the round runs as a second bench of the same top.
[[extra_bench]]
top = "evm_tb"
files = ["build/eco1/tb/evm_model.sv", "build/eco1/tb/evm_fault_pkg.sv", "build/eco1/tb/evm_tb.sv"]
plusargs = ["+test=runt_reset", "+test=runt_reg_reset"]

# The runt round fails on release 1.1's port gates. Signoff runs the second bench only
# inside its coverage and mutant checks, so the fault is judged by the round's own runner.
[[fault]]
patch = "tests/cases/eco1_release_gates.patch"
command = "tests/cases/runt_round"
says = "test=runt_reset: FAIL"

# What the ECO keeps of release 1.2's top
[frozen]
start = "build/evm_top_eco1/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
reason = "a timing ECO on the reset paths that changes no logic and moves no cell: gates on the paths take the SLVT cell of their own size, and repair may only add buffers on the paths' nets"

# Targets of the ECO, set before its first run from the paths that it may touch: about a
# dozen gates from the rst_n pin to the three ports and along the core reset's tree, and
# a few buffers on their nets if the swaps fall short.
[[goal]]
figure = "cells_added"
max = 4

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 20

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 12

# no more than 1 ps below release 1.2's setup (+3.9 ps at SS) and hold (+5.3 ps)
[[goal]]
figure = "setup_slack_ns"
min = 0.0029

[[goal]]
figure = "hold_slack_ns"
min = 0.0043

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
