# Final database, DEF, netlist, parasitics and timing: openroad flow/lib/final.tcl, with BLOCK set

source [file join flow $::env(BLOCK) setup.tcl]
source [file join $flow_root lib flow.tcl]
start_session
read_db $build_dir/5_eco.odb

# rows filled after routing, as the kit's stock flow does
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the router's patches.
save_stage 6_final
write_def $build_dir/6_final.def

# netlist without taps, end caps and fill, which have no signal pin
set physical {}
foreach master [concat {*}[lmap lib [[ord::get_db] getLibs] {$lib getMasters}]] {
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {$signals == 0 && ![$master isBlock]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $build_dir/6_final.v

# parasitics
# The kit has one set of extraction rules, so every corner takes the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [kit_file rcx_patterns.rules]
write_spef $build_dir/6_final.spef

# timing at both corners on the extracted parasitics
read_timing_views $corners
set_cell_restrictions
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_stage_timing 6_final ss
report_stage_timing 6_final_ff ff
report_clock_skew -digits 1 > $report_dir/6_final_skew.rpt
report_cell_usage -file $report_dir/6_final_cells.rpt
write_report $report_dir/6_final_vt.rpt [vt_mix]
report_design_area
