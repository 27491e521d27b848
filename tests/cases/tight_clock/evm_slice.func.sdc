# evm_slice at 300 ps, which no register path meets
create_clock -name clk -period 300 [get_ports clk]

# functional operation
set_case_analysis 0 [get_ports test_mode]

# no shifting
set_case_analysis 0 [get_ports scan_en]
