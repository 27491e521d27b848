# evm_top, capture mode (launch on capture with a slow scan enable)

# clock
# Every group gate is open, and the register port runs on the top group's clock through
# the test clock mux, so clk is the only clock.
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test mode holds the SRAMs and bypasses reset synchronizers
set_case_analysis 1 [get_ports test_mode]

# capture cycle, scan enable low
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

# The tester drives the register port and the scan ports on clk here, with the 40% of
# the period that the scan ports have in shift.
set_input_delay {*}$core -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in*}]
set_input_delay {*}$core -max 363.6 [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in*}]
set_output_delay {*}$core -min 0 [get_ports {reg_ack reg_rdata* scan_out*}]
set_output_delay {*}$core -max 363.6 [get_ports {reg_ack reg_rdata* scan_out*}]

# The reset pins reach the flops directly in test modes and assert asynchronously through
# the synchronizers. Their paths are bounded to one core cycle.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# asynchronous reset assertion, bounded above
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Scan inputs in capture
# With scan_en held at 0 every scan flop takes its D input, so a scan_in port drives only
# the SI pin of its chain's first flop, at the top or in a slice (scripts/check_floorplan.tcl
# traces one SI pin behind each port, in both levels). The port's paths are timed in shift,
# where hold at the slices' scan ports needs delay that would break them here.
set_false_path -from [get_ports {scan_in*}]
