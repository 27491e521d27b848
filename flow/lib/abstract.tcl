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
  set library $build_dir/${design}_$view.lib
  write_timing_model -library_name ${design}_$view -cell_name $design $library

  # input slew limit
  # write_timing_model writes no max_transition, so every data input gets the edge that
  # the model SDC gives it, the limit that the level above must meet.
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    lappend data_inputs [get_full_name $port]
  }
  set handle [open $library]
  set lines [split [read $handle] \n]
  close $handle
  set output {}
  set current_pin {}
  set limited 0
  foreach line $lines {
    lappend output $line
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set current_pin $name
    } elseif {[regexp {^\s*bus\(} $line]} {
      set current_pin {}
    } elseif {$current_pin in $data_inputs && [regexp {^(\s*)direction : input;} $line -> indent]} {
      lappend output "${indent}max_transition : $view_input_edge;"
      incr limited
    }
  }
  if {$limited != [llength $data_inputs]} {
    error "max_transition set on $limited pins of [llength $data_inputs] data inputs"
  }
  set handle [open $library w]
  puts -nonewline $handle [join $output \n]
  close $handle
  puts "max_transition $view_input_edge ps on $limited input pins"
}
