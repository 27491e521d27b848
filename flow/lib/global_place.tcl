# Global placement and scan stitching: openroad flow/lib/global_place.tcl, with BLOCK set

source [file join flow $::env(BLOCK) setup.tcl]
source [file join $flow_root lib flow.tcl]
source [file join $flow_root lib scan.tcl]
start_session
open_stage 2_floorplan

global_placement -density $place_density -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1

# scan chains by location
set chains [chain_count_from_package $package_file $scan_chains_name]
set lengths [stitch_scan_chains $chains $scan_band]
write_chain_report $report_dir/3_scan_chains.rpt $lengths
puts [exec cat $report_dir/3_scan_chains.rpt]

# Cells added by repair need their supply pins joined to the grid.
global_connect
save_stage 3_1_global
