# evm_top, for its timing views
# No driving cell is set: write_timing_model would add the clock port's driver to every arc.

create_clock -name clk -period 909 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
