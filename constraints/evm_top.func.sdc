# evm_top, functional mode

# clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test logic held off in functional operation
set_case_analysis 0 [get_ports test_mode]

# scan enable held low outside shift
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram view has only a typical table, so the banks take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_2048x39]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# select port
set_input_delay {*}$core -min 0 [get_ports {sel_valid sel_dest*}]
set_input_delay {*}$core -max 360 [get_ports {sel_valid sel_dest*}]
set_output_delay {*}$core -min 0 [get_ports {sel_ready sel_resp_*}]
set_output_delay {*}$core -max 400 [get_ports {sel_ready sel_resp_*}]

# feedback port
set_input_delay {*}$core -min 0 [get_ports {fb_valid fb_dest* fb_slot* fb_kind*}]
set_input_delay {*}$core -max 410 [get_ports {fb_valid fb_dest* fb_slot* fb_kind*}]
set_output_delay {*}$core -min 0 [get_ports fb_ready]
set_output_delay {*}$core -max 400 [get_ports fb_ready]

# register port
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register -max 4000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -max 4000 [get_ports {reg_ack reg_rdata*}]

# Scan ports carry nothing here but still reach the scan inputs of the flops, so they keep
# the shift budget's share, 40% of this clock's period.
set_input_delay {*}$core -min 0 [get_ports {scan_in*}]
set_input_delay {*}$core -max 363.6 [get_ports {scan_in*}]
set_output_delay {*}$core -min 0 [get_ports {scan_out*}]
set_output_delay {*}$core -max 363.6 [get_ports {scan_out*}]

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

# Scan inputs in func
# With scan_en held at 0 every scan flop takes its D input, so a scan_in port drives only
# the SI pin of its chain's first flop, at the top or in a slice (scripts/check_floorplan.tcl
# traces one SI pin behind each port, in both levels). The port's paths are timed in shift,
# where hold at the slices' scan ports needs delay that would break them here.
set_false_path -from [get_ports {scan_in*}]
