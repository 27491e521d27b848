# Global route, repair on routed estimates, detailed route: openroad flow/lib/route.tcl, with BLOCK set

source [file join flow $::env(BLOCK) setup.tcl]
source [file join $flow_root lib flow.tcl]
start_session $route_threads
open_stage 4_modes
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $flow_sdc

# global route
# M2 and M3 carry most of the cell pin access, so they keep more of their tracks back.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -guide_file $build_dir/route.guide -congestion_iterations 100 \
  -congestion_report_file $report_dir/5_congestion.rpt -verbose

# repair on global-route parasitics
# Slew and hold first with RVT and LVT, then setup with SLVT allowed.
estimate_parasitics -global_routing
global_route -start_incremental
restrict_fast_cells 1
repair_design -slew_margin 15 -cap_margin 10
# Repeaters on long nets can land over a slice, 30 um or more from a row, beyond what the
# legalizing inside hold repair will move them (DPL-0036), so they are legalized first.
detailed_placement -max_displacement {1000 200}
repair_timing -hold -hold_margin $hold_margin
restrict_fast_cells 0
repair_timing -setup -setup_margin 5 -skip_last_gasp
detailed_placement -max_displacement {1000 200}
global_route -end_incremental -guide_file $build_dir/route.guide \
  -congestion_report_file $report_dir/5_congestion_incremental.rpt
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_stage_timing 5_1_grt ss
report_stage_timing 5_1_grt_ff ff

# antennas
# The kit's technology file has no antenna rules, so this reports nothing to repair.
check_antennas -report_file $report_dir/5_antenna.rpt

# detailed route
detailed_route -output_drc $report_dir/5_route_drc.rpt \
  -droute_end_iter 64 -or_seed 1 -save_guide_updates -verbose 1

save_stage 5_route
