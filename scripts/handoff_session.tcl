# Timing session of one level at one corner, for resolve_sdc.tcl and handoff_readback.tcl

source [file join [file dirname [file normalize [info script]]] .. flow lib kit.tcl]

proc stop {message} {
  puts "ERROR $message"
  exit 2
}

proc need_files {args} {
  foreach file $args {
    if {![file exists $file]} {
      stop "missing $file"
    }
  }
}

# kit cells and SRAMs at the corner, plus the views of any macros of our own
# The fast RVT view is a later release with arcs that the slow one lacks (1111), and some
# kit cells have timing groups on output pins (1212).
proc read_corner_liberty {corner macro_views} {
  suppress_msg 1111 1212
  set files [kit_cell_liberty $corner {R L SL}]
  lappend files [kit_macro_liberty fakeram_256x64] [kit_macro_liberty fakeram7_2048x39]
  need_files {*}$files {*}$macro_views
  foreach file [concat $files $macro_views] {
    read_liberty $file
  }
}

# Gates held open by the mode's case analysis are cut loose for the session, as in the
# flow (free_held_gates, which returns the enables that it freed).
source [file join [file dirname [file normalize [info script]]] .. flow lib flow.tcl]

# analysis as sign-off sets it after the SDC
proc finish_constraints {} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

# worst setup and hold slack in ps, with the endpoint of each
proc worst_slacks {} {
  set found {}
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      stop "no constrained $check path"
    }
    set worst [lindex $paths 0]
    dict set found $check [list [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
  }
  return $found
}
