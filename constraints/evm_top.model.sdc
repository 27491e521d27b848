# evm_top, for its timing views
# No driving cell is set: write_timing_model would add the clock port's driver to every arc.

create_clock -name clk -period 909 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# input edges
# The top is closed with a BUFx2 at every input, whose edge at the port is at most 16 ps
# at SS as placed, and its views take 20 ps as the limit for the chip.
set_input_transition -max 20 [all_inputs -no_clocks]
set_input_transition -min 5 [all_inputs -no_clocks]
