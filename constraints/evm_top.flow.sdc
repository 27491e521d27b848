# evm_top, for the implementation flow
# Both mode pins are left free, so that the scan paths and the functional paths are
# repaired together, hold on the short scan hops included. Every group runs on clk.

# clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram view has only a typical table, so the banks take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_2048x39]

# port budgets as in func
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

set_input_delay {*}$core -min 0 [get_ports {sel_valid sel_dest*}]
set_input_delay {*}$core -max 360 [get_ports {sel_valid sel_dest*}]
set_output_delay {*}$core -min 0 [get_ports {sel_ready sel_resp_*}]
set_output_delay {*}$core -max 400 [get_ports {sel_ready sel_resp_*}]

set_input_delay {*}$core -min 0 [get_ports {fb_valid fb_dest* fb_slot* fb_kind*}]
set_input_delay {*}$core -max 410 [get_ports {fb_valid fb_dest* fb_slot* fb_kind*}]
set_output_delay {*}$core -min 0 [get_ports fb_ready]
set_output_delay {*}$core -max 400 [get_ports fb_ready]

set_input_delay {*}$register -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register -max 4000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -max 4000 [get_ports {reg_ack reg_rdata*}]

# scan and the mode pins, 40% of the core period
set_input_delay {*}$core -min 0 [get_ports {scan_in* test_mode scan_en}]
set_input_delay {*}$core -max 363.6 [get_ports {scan_in* test_mode scan_en}]
set_output_delay {*}$core -min 0 [get_ports {scan_out*}]
set_output_delay {*}$core -max 363.6 [get_ports {scan_out*}]

# The mode pins are static while the clocks run and change only with the block idle for
# many cycles, so their paths get four core cycles. The hold check stays at the same edge.
set_multicycle_path -setup 4 -from [get_ports {test_mode scan_en}]
# static mode pins, hold kept at the launch edge
set_multicycle_path -hold 3 -from [get_ports {test_mode scan_en}]

# The mode pins are timed against clk, which clocks all their loads in test modes. Into
# the reg_clk domain they are static and would only add a false crossing.
set_false_path -from [get_ports {test_mode scan_en}] -to [get_clocks reg_clk]

# The test clock mux would put clk on the register port's flops as well, which the flow
# would then time against reg_clk. Only the functional input is kept here: the scan hops
# among those flops are still checked on reg_clk.
set_disable_timing -from B1 -to Y [get_cells u_test_ctrl.u_reg_clk_mux.u_cell_select]

# clk and reg_clk are asynchronous. Their crossings go through two-flop synchronizers
# with the data held steady, so each path is bounded to one core cycle, which the
# synchronizers' two cycles cover, and has no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# asynchronous crossing, bounded above
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# asynchronous crossing, bounded above
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Both resets assert asynchronously and are released through synchronizers, and each
# forces its port's handshake outputs low at once. Each is bounded to one cycle of its
# own clock.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]
# asynchronous reset assertion, bounded above
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Scan inputs outside shift
# Outside shift scan_en is 0, every scan flop takes its D input, and a scan_in port drives
# only the SI pin of its chain's first flop, at the top or in a slice (scripts/check_floorplan.tcl
# traces one SI pin behind each port, in both levels). The flow times these ports in its
# shift session, where hold at the slices' scan ports needs delay that would break them on clk.
set_false_path -from [get_ports {scan_in*}]
