# evm_slice, for its timing views at the top
# No driving cell is set: write_timing_model would add the clock port's driver to every arc.

create_clock -name clk -period 909 [get_ports clk]

# input edges, as in the mode constraints
set_input_transition -max 60 [all_inputs -no_clocks]
set_input_transition -min 5 [all_inputs -no_clocks]
