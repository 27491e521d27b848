# evm_slice, for the implementation flow
# Both mode pins are left free, so that the scan paths and the functional paths are
# repaired together, hold on the short scan hops included.

# core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# ports, half the period on each side
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.5 * 909}]
set inputs [get_ports {ev_* cfg_* bist_start rst_n scan_in* test_mode scan_en}]
set outputs [get_ports {credit_return resp_* ret_* bist_busy bist_pass* scan_out*}]
set_input_delay {*}$outside -min 0 $inputs
set_input_delay {*}$outside -max $budget $inputs
set_output_delay {*}$outside -min 0 $outputs
set_output_delay {*}$outside -max $budget $outputs

# The top carries scan_out to its west edge, up to 450 um from the slice, inside the 40%
# budget that the top gives scan ports in func. The flow holds the slice's own part of
# that path, from the mean clock arrival to the pin, to 150 ps with the uncertainty, well
# inside the slice's half-period budget, which sign-off judges.
set_output_delay {*}$outside -max [expr {909 - 150}] [get_ports scan_out*]

# The mode pins are static while the clock runs and change only with the slice idle for
# many cycles, so their paths get four cycles. The hold check stays at the same edge.
set_multicycle_path -setup 4 -from [get_ports {test_mode scan_en}]
# static mode pins, hold kept at the launch edge
set_multicycle_path -hold 3 -from [get_ports {test_mode scan_en}]
