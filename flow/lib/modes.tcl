# Repair after the tree in one mode: openroad flow/lib/modes.tcl, with BLOCK, MODE, FROM
# and TO set. MODE is shift or capture for hold alone, or flow for the flow's own SDC, in
# which setup is repaired again after the test modes' hold buffers.

source [file join flow $::env(BLOCK) setup.tcl]
source [file join $flow_root lib flow.tcl]
start_session
set mode $::env(MODE)
set stage $::env(TO)

read_db $build_dir/$::env(FROM).odb
read_timing_views $corners
set_cell_restrictions
set_parasitic_estimates

# Port budgets follow the propagated clocks, so the SDC is read again once they are
# propagated.
set ::clock_tree_built 1
set sdc [expr {$mode eq "flow" ? $flow_sdc : "constraints/$design.$mode.sdc"}]
set held [free_held_gates $sdc]
read_sdc $sdc
set_propagated_clock [all_clocks]
read_sdc $sdc
estimate_parasitics -placement

# hold with RVT and LVT, then setup with SLVT allowed
restrict_fast_cells 1
repair_timing -hold -hold_margin $hold_margin
restrict_fast_cells 0
if {$mode eq "flow"} {
  repair_timing -setup -setup_margin 10 -skip_last_gasp
}
detailed_placement -max_displacement {1000 200}
check_placement -verbose
restore_held_gates $held
global_connect

estimate_parasitics -placement
report_stage_timing ${stage} ss
report_stage_timing ${stage}_ff ff
save_stage $stage
