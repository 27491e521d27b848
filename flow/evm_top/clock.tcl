# evm_top clock structure

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root lib flow.tcl]
source [file join $flow_root lib clock.tcl]
start_session
open_stage 3_place
estimate_parasitics -placement
set block [ord::get_db_block]

# root
# clk enters at the south centre right under the five group gates and the phase ring.
# One strong buffer at the pin drives them all, and each gate then starts one branch.
set gate_top [$block findInst u_test_ctrl.u_cg_top.u_cell]
lassign [iterm_centre [$gate_top findITerm CLK]] gate_x gate_y
insert_after_port $clock_port $tree_root_buffer clock_root $gate_x [expr {$gate_y - 0.54}]

set top_net [[$gate_top findITerm GCLK] getNet]
set register_net [[[$block findInst u_test_ctrl.u_reg_clk_mux.u_cell_select] findITerm Y] getNet]

# trunks
# Each slice gate drives its slice's clk pin through a trunk of equal buffers, which runs
# north through the band centre into the spine, along the spine and up to the pin.
set bank_top 0
foreach bank [macros_of fakeram7_2048x39] {
  set bank_top [expr {max($bank_top, [microns [[$bank getBBox] yMax]])}]
}
set slice_bottom [microns [[[$block findInst u_slice0] getBBox] yMin]]
set spine_y [expr {($bank_top + $slice_bottom) / 2}]
set trunks {}
foreach index {0 1 2 3} {
  set gate [$block findInst u_test_ctrl.u_cg_slice$index.u_cell]
  set pin [[$block findInst u_slice$index] findITerm clk]
  set start [iterm_centre [$gate findITerm GCLK]]
  set end [iterm_centre $pin]
  set path [list $start [list [lindex $start 0] $spine_y] [list [lindex $end 0] $spine_y] \
    [list [lindex $end 0] [expr {[lindex $end 1] - 1.0}]]]
  set buffers [build_trunk [$gate findITerm GCLK] $path $trunk_stages $trunk_buffer trunk_slice$index]
  dict set trunks $index $buffers
}

# trees of the top's own registers and of the register port
# Only these nets get a tree. The trunks are left as built, and no latency is balanced
# across the gates here, because the tool's balancing stacked delay buffers on the root.
restrict_fast_cells 1
clock_tree_synthesis -clk_nets [list [$top_net getName] [$register_net getName]] \
  -root_buf $tree_root_buffer -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_size $sink_cluster_size \
  -sink_clustering_max_diameter $sink_cluster_diameter -dont_use_dummy_load
detailed_placement -max_displacement {1000 200}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# balance the slices against the top
# A slice's flops see their trunk's arrival at the pin plus the slice's own insertion
# delay, from its timing view. Whichever side is earlier gets delay buffers at its root.
set insertion [expr {1e-12 * [slice_insertion_ps [dict get $macro_liberty ss]]}]
set top_arrival [mean_register_arrival clk [list evm_slice fakeram7_2048x39]]
set report "slice insertion [format %.1f [expr {1e12 * $insertion}]] ps\n"
append report "top registers [format %.1f [expr {1e12 * $top_arrival}]] ps\n"
set slice_arrivals {}
foreach index {0 1 2 3} {
  set pin [[$block findInst u_slice$index] findITerm clk]
  dict set slice_arrivals $index [expr {[pin_clock_arrival $pin clk] + $insertion}]
}
# Two rounds: the second corrects the first with the measured stage delays.
set stage_delay [expr {1e-12 * $balance_stage_ps}]
foreach round {1 2} {
  set latest [tcl::mathfunc::max $top_arrival {*}[dict values $slice_arrivals]]
  set added [add_root_delay [$gate_top findITerm GCLK] [expr {$latest - $top_arrival}] $stage_delay \
    $balance_buffer balance${round}_top]
  append report "round $round, top root: $added stages\n"
  foreach index {0 1 2 3} {
    set gate [$block findInst u_test_ctrl.u_cg_slice$index.u_cell]
    set added [add_root_delay [$gate findITerm GCLK] [expr {$latest - [dict get $slice_arrivals $index]}] \
      $stage_delay $balance_buffer balance${round}_slice$index]
    append report "round $round, slice $index at [format %.1f [expr {1e12 * [dict get $slice_arrivals $index]}]] ps: $added stages\n"
  }
  detailed_placement -max_displacement {1000 200}
  estimate_parasitics -placement
  set top_arrival [mean_register_arrival clk [list evm_slice fakeram7_2048x39]]
  foreach index {0 1 2 3} {
    set pin [[$block findInst u_slice$index] findITerm clk]
    dict set slice_arrivals $index [expr {[pin_clock_arrival $pin clk] + $insertion}]
  }
}
# register port branch in test modes
# In test modes the register port's flops take the top group's clock through the test clock
# mux, after their own tree. The mux's clock input moves from a leaf of the top's tree to
# a strong buffer at the top gate's output, ahead of the balancing stages, which keeps the
# long wire to the west end off the tree's root. Delay stages on that input then bring the
# register port's flops to the mean arrival of the top's other registers. The flow SDC keeps that arc disabled, since func times the
# register port on reg_clk, so it is enabled only to measure.
set mux [$block findInst u_test_ctrl.u_reg_clk_mux.u_cell_select]
set mux_clock [$mux findITerm B1]
lassign [iterm_centre [$gate_top findITerm GCLK]] gate_x gate_y
set branch [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] register_port_root]
set branch_net [odb::dbNet_create $block register_port_root_out]
$branch_net setSigType CLOCK
[$branch findITerm A] connect [[$gate_top findITerm GCLK] getNet]
[$branch findITerm Y] connect $branch_net
[$branch findITerm VDD] connect [$block findNet VDD]
[$branch findITerm VSS] connect [$block findNet VSS]
$branch setLocation [dbu $gate_x] [dbu [expr {$gate_y + 0.54}]]
$branch setPlacementStatus PLACED
$mux_clock disconnect
$mux_clock connect $branch_net
estimate_parasitics -placement
set mux_cell [get_cells [$mux getName]]
unset_disable_timing -from B1 -to Y $mux_cell
foreach round {1 2} {
  lassign [mean_arrival_split clk [list evm_slice fakeram7_2048x39] {u_reg_port.*}] port_arrival others
  set lag [expr {$others - $port_arrival}]
  append report "round $round, register port at [format %.1f [expr {1e12 * $port_arrival}]] ps, top at [format %.1f [expr {1e12 * $others}]] ps\n"
  if {$lag < $stage_delay / 2} break
  set source [$mux_clock getNet]
  add_load_delay $mux_clock $source [expr {int(round($lag / $stage_delay))}] $balance_buffer register_port${round}
  detailed_placement -max_displacement {1000 200}
  estimate_parasitics -placement
}
lassign [mean_arrival_split clk [list evm_slice fakeram7_2048x39] {u_reg_port.*}] port_arrival others
set_disable_timing -from B1 -to Y $mux_cell
append report "register port in test modes [format %.1f [expr {1e12 * $port_arrival}]] ps\n"

append report "after balancing\n"
append report "top registers [format %.1f [expr {1e12 * $top_arrival}]] ps\n"
foreach index {0 1 2 3} {
  append report "slice $index flops [format %.1f [expr {1e12 * [dict get $slice_arrivals $index]}]] ps\n"
}
write_report $report_dir/4_cts_balance.rpt $report
puts $report

# Port budgets follow the tree, so the SDC is read again once the tree is built.
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement

# slew, with the slices' input limits from their views, then hold at the fast corner
# and setup
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $hold_margin
restrict_fast_cells 0
repair_timing -setup -setup_margin 10 -skip_last_gasp
detailed_placement -max_displacement {1000 200}
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage_timing 4_cts ss
report_stage_timing 4_cts_ff ff
report_clock_skew -digits 1 > $report_dir/4_cts_skew.rpt
save_stage 4_cts
