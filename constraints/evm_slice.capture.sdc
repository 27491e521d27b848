# evm_slice, capture mode (launch on capture)

# core clock, from the slice's group gate at the top
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test mode holds the SRAMs and bypasses reset synchronizers
set_case_analysis 1 [get_ports test_mode]

# capture cycle with scan enable low
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# The top holds every edge at a slice input to 60 ps at SS (plan, input edges at the slice
# boundary): a BUFx2 gives that into 7 fF of the top's wire, about 35 um, besides the
# slice's own load. For hold the BUFx2 sits at the pin.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load -max 7 [all_inputs -no_clocks]
set_load -min 0 [all_inputs -no_clocks]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram view has only a typical table, so it takes twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Every port has half the period here and the spine hop at the top has the other half.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.5 * 909}]

# event port
set_input_delay {*}$outside -min 0 [get_ports {ev_*}]
set_input_delay {*}$outside -max $budget [get_ports {ev_*}]
set_output_delay {*}$outside -min 0 [get_ports credit_return]
set_output_delay {*}$outside -max $budget [get_ports credit_return]

# response and retirement notice
set_output_delay {*}$outside -min 0 [get_ports {resp_* ret_*}]
set_output_delay {*}$outside -max $budget [get_ports {resp_* ret_*}]

# configuration and self-test
set_input_delay {*}$outside -min 0 [get_ports {cfg_* bist_start}]
set_input_delay {*}$outside -max $budget [get_ports {cfg_* bist_start}]
set_output_delay {*}$outside -min 0 [get_ports {bist_busy bist_pass*}]
set_output_delay {*}$outside -max $budget [get_ports {bist_busy bist_pass*}]

# reset, synchronous here and registered once
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside -max $budget [get_ports rst_n]

# scan
set_input_delay {*}$outside -min 0 [get_ports {scan_in*}]
set_input_delay {*}$outside -max $budget [get_ports {scan_in*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out*}]
