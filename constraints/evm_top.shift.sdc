# evm_top, shift mode

# clocks
# clk runs the phase ring, and each group gate passes one pulse in five, in the order
# top, slice 0 to slice 3. A group's clock is the gate output, with the period of five
# core cycles and its phase's edges of clk.
create_clock -name clk -period 909 [get_ports clk]
set groups {top slice0 slice1 slice2 slice3}
foreach group $groups phase {0 1 2 3 4} {
  set first [expr {1 + 2 * $phase}]
  # group clock at the gate output, one clk pulse every five cycles
  create_generated_clock -name shift_$group -source [get_ports clk] \
    -edges [list $first [expr {$first + 1}] [expr {$first + 10}]] \
    [get_pins u_test_ctrl.u_cg_$group.u_cell/GCLK]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test mode holds the SRAMs and bypasses reset synchronizers
set_case_analysis 1 [get_ports test_mode]

# scan enable high so the chains shift
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram view has only a typical table, so the banks take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_2048x39]

# port budgets from the mean clock arrival at each group's registers
source /opt/signoff/sdc.tcl
set budget [expr {0.4 * 4545}]

# scan
# Chains are numbered as the package counts them: the top's own first, then each slice's.
set handle [open rtl/evm_pkg.sv]
set package [read $handle]
close $handle
regexp {TOP_SCAN_CHAINS\s*=\s*(\d+)} $package -> top_chains
regexp {SLICE_SCAN_CHAINS\s*=\s*(\d+)} $package -> slice_chains
set first 0
foreach group $groups {
  set count [expr {$group eq "top" ? $top_chains : $slice_chains}]
  set bits {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend bits $bit
  }
  set first [expr {$first + $count}]
  set outside [at_mean_arrival shift_$group]
  set_input_delay {*}$outside -min 0 [get_ports [lmap bit $bits {string cat scan_in\[$bit\]}]]
  set_input_delay {*}$outside -max $budget [get_ports [lmap bit $bits {string cat scan_in\[$bit\]}]]
  set_output_delay {*}$outside -min 0 [get_ports [lmap bit $bits {string cat scan_out\[$bit\]}]]
  set_output_delay {*}$outside -max $budget [get_ports [lmap bit $bits {string cat scan_out\[$bit\]}]]
}

# The tester drives the other ports on the top group's clock while shifting.
set top [at_mean_arrival shift_top]
set_input_delay {*}$top -min 0 [get_ports {sel_valid sel_dest* fb_valid fb_dest* fb_slot* fb_kind*}]
set_input_delay {*}$top -max $budget [get_ports {sel_valid sel_dest* fb_valid fb_dest* fb_slot* fb_kind*}]
set_input_delay {*}$top -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$top -max $budget [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$top -min 0 [get_ports {sel_ready sel_resp_* fb_ready reg_ack reg_rdata*}]
set_output_delay {*}$top -max $budget [get_ports {sel_ready sel_resp_* fb_ready reg_ack reg_rdata*}]

# The reset pins reach the flops directly in test modes and assert asynchronously through
# the synchronizers. Their paths are bounded to one shift period.
set_max_delay 4545 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# asynchronous reset assertion, bounded above
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
