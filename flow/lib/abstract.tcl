# Slice views for the top: openroad flow/lib/abstract.tcl, with BLOCK set and VIEW one of
# lef, ss, ff or tt. Each Liberty view is written in a session of its own, because with
# several corners loaded every view would get the slow clock-to-output.

source [file join flow $::env(BLOCK) setup.tcl]
source [file join $flow_root lib flow.tcl]
start_session
set view $::env(VIEW)
set model_sdc constraints/$design.model.sdc

read_db $build_dir/6_final.odb

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
} else {
  read_timing_views [list $view]
  set_cell_restrictions
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]
  read_spef $build_dir/6_final.spef
  write_timing_model -library_name ${design}_$view -cell_name $design $build_dir/${design}_$view.lib
}
