# evm_slice clock tree, first version

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root lib flow.tcl]
start_session
open_stage 3_place
estimate_parasitics -placement

# tree
# One clock enters on the south edge and reaches the four SRAMs and every flop. The
# SRAMs stay on the register tree (no macro clustering of their own), since a macro tree
# would clock them well ahead of the flops and cost hold buffers on every SRAM input.
restrict_fast_cells 1
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R} \
  -sink_clustering_enable -macro_clustering_size 1 -dont_use_dummy_load
set_propagated_clock [all_clocks]
repair_clock_nets

# Port budgets follow the tree, so the SDC is read again once the tree is built.
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement

# hold at the fast corner, then setup
detailed_placement
repair_timing -hold -hold_margin 10
restrict_fast_cells 0
repair_timing -setup -setup_margin 10 -skip_last_gasp
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage_timing 4_cts ss
report_clock_skew -digits 1 > $report_dir/4_cts_skew.rpt
save_stage 4_cts
