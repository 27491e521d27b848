# Standalone SDC of one level, mode and corner, for the hand-off
# LEVEL=evm_top MODE=func CORNER=ss OUT=evm_top.func.ss.sdc openroad -exit -no_init scripts/resolve_sdc.tcl
# BUILD (default build) is the build root, LEVEL_DIR the level's own build folder (default
# BUILD/LEVEL), SDC the constraints read, and WORK a folder for the timer's own write-out
# of them.

source [file join [file dirname [file normalize [info script]]] handoff_session.tcl]

foreach name {LEVEL MODE CORNER OUT} {
  if {![info exists ::env($name)]} {
    stop "set $name"
  }
}
set level $::env(LEVEL)
set mode $::env(MODE)
set corner [string tolower $::env(CORNER)]
set out $::env(OUT)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set level_dir [expr {[info exists ::env(LEVEL_DIR)] ? $::env(LEVEL_DIR) : [file join $build $level]}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.$mode.sdc"}]
set work [expr {[info exists ::env(WORK)] ? $::env(WORK) : [file dirname $out]}]

# design at the corner
set database [file join $level_dir 6_final.odb]
set spef [file join $level_dir 6_final.spef]
set macro_views {}
if {$level eq "evm_top"} {
  set macro_views [list [file join $build evm_slice evm_slice_$corner.lib]]
}
need_files $sdc $database $spef
read_corner_liberty $corner $macro_views
read_db $database
read_spef $spef
free_held_gates $sdc

# The original is read as sign-off reads it, and every SDC command that it calls is recorded
# with its words evaluated.
namespace eval resolve {
  variable sdc [file normalize $::sdc]
  variable records {}
  variable propagated 0
  variable commands {
    create_clock create_generated_clock group_path set_clock_groups set_clock_latency
    set_clock_uncertainty set_clock_transition set_propagated_clock set_clock_sense set_sense
    set_case_analysis set_logic_zero set_logic_one set_logic_dc set_driving_cell set_drive
    set_input_transition set_load set_fanout_load set_max_transition set_max_capacitance
    set_max_fanout set_timing_derate set_input_delay set_output_delay set_max_delay
    set_min_delay set_false_path set_multicycle_path set_disable_timing set_data_check
    set_clock_gating_check set_max_time_borrow set_min_pulse_width set_operating_conditions
    set_wire_load_model set_wire_load_mode set_ideal_network set_ideal_latency
    set_ideal_transition set_units set_max_area set_port_fanout_number set_resistance
  }
  variable queries {get_ports get_pins get_clocks get_cells get_nets get_lib_cells all_inputs
    all_outputs all_clocks all_registers}
  variable plain_tcl {set source foreach regexp close lappend incr if for while}

  # the line of the SDC file that the call came from, innermost first
  proc site {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
      set frame [info frame $level]
      if {[dict exists $frame file] && [file normalize [dict get $frame file]] eq $::resolve::sdc} {
        return [dict get $frame line]
      }
    }
    return ""
  }

  # Tcl words of a command as written
  proc words {text} {
    set text [regsub -all {\\\n\s*} $text " "]
    set found {}
    set word ""
    foreach piece [split [string trim $text] " \t\n"] {
      if {$word eq "" && $piece eq ""} continue
      set word [expr {$word eq "" ? $piece : "$word $piece"}]
      if {[info complete $word]} {
        lappend found $word
        set word ""
      }
    }
    if {$word ne ""} {
      error "cannot split: $text"
    }
    return $found
  }

  # a value as SDC text, timer objects by name
  proc text {value} {
    set kinds [lsort -unique [lmap item $value {
      expr {[regexp {^_[0-9a-f]+_p_(\w+)$} $item -> kind] ? $kind : ""}
    }]]
    if {[llength $value] == 0 || [lsearch -exact -not $kinds ""] < 0} {
      return [list $value]
    }
    if {[llength $kinds] != 1} {
      error "mixed objects and values: $value"
    }
    set query [dict get {Port get_ports Pin get_pins Clock get_clocks Instance get_cells Net get_nets
      LibertyCell get_lib_cells} $kinds]
    set names [lmap item $value { expr {$kinds eq "Clock" ? [get_name $item] : [get_full_name $item]} }]
    return "\[$query \{[join $names]\}\]"
  }

  # A word without substitution is kept as written, and so is a query of literal names.
  proc resolve {word} {
    variable queries
    if {[string match {{\*}*} $word]} {
      return [join [lmap item [uplevel #0 [list subst [string range $word 3 end]]] { text $item }]]
    }
    if {![regexp {[$\[]} $word]} {
      return $word
    }
    if {[regexp {^\[(\w+)( [^][$]*)?\]$} $word -> query] && $query in $queries} {
      return $word
    }
    return [text [uplevel #0 [list subst $word]]]
  }

  proc record {line text} {
    variable records
    lappend records [list $line $text]
  }

  proc called {command frame} {
    if {![dict exists $frame file] || [file normalize [dict get $frame file]] ne $::resolve::sdc} {
      return
    }
    set words [words [dict get $frame cmd]]
    set resolved [list $command]
    foreach word [lrange $words 1 end] {
      lappend resolved [resolve $word]
    }
    record [dict get $frame line] [join $resolved]
  }
}

# record every SDC command called from the file
foreach command $resolve::commands {
  if {[info commands ::$command] eq ""} continue
  set real [namespace origin ::$command]
  if {$real eq "::$command"} {
    set real ::resolved_$command
    rename ::$command $real
  } else {
    rename ::$command {}
  }
  proc ::$command {args} [format {
    ::resolve::called %s [info frame -1]
    uplevel 1 [list %s {*}$args]
  } $command $real]
}

# The timer reads the file and line for its messages from the frames, and stumbles over
# the wrappers' frames.
proc ::sta::sdc_filename {} { return $::resolve::sdc }
proc ::sta::sdc_file_line {} { return [::resolve::site] }

# The helper propagates the clocks once the tree is built, and picks a reference register.
rename ::sta::set_propagated_clock ::sta::resolved_propagated_clock
proc ::sta::set_propagated_clock {clock} {
  set line [::resolve::site]
  if {$line ne ""} {
    if {!$::resolve::propagated} {
      ::resolve::record $line "# The clock tree is built, so the clocks are propagated."
      set ::resolve::propagated 1
    }
    ::resolve::record $line "set_propagated_clock \[get_clocks [list [get_name $clock]]\]"
  }
  ::sta::resolved_propagated_clock $clock
}

rename ::source ::resolved_source
proc ::source {args} {
  set result [uplevel 1 [list ::resolved_source {*}$args]]
  if {[info commands ::at_mean_arrival] ne "" && [info commands ::resolved_mean_arrival] eq ""} {
    rename ::at_mean_arrival ::resolved_mean_arrival
    proc ::at_mean_arrival {clock} {
      set words [::resolved_mean_arrival $clock]
      set name [dict get $words -clock]
      if {[dict exists $words -reference_pin]} {
        set mean [format %.1f [mean_clock_arrival $name]]
        ::resolve::record [::resolve::site] "# Budgets on $name count from the clock pin of the register\
          nearest its mean arrival, $mean ps at [string toupper $::corner]."
      } else {
        ::resolve::record [::resolve::site] "# $name reaches no register of this level, so its budgets\
          count from the clock edge."
      }
      return $words
    }
  }
  return $result
}

# the original, read as sign-off reads it
set ::clock_tree_built 1
if {[catch {source $sdc} message]} {
  stop "$sdc: $message"
}
rename ::source {}
rename ::resolved_source ::source
finish_constraints
read_spef $spef

set slacks [worst_slacks]
puts [format "ORIGINAL %s %s %s setup %.6f hold %.6f" $level $mode $corner \
  [lindex [dict get $slacks setup] 0] [lindex [dict get $slacks hold] 0]]
file mkdir $work
write_sdc -no_timestamp -digits 6 [file join $work $level.$mode.$corner.original.sdc]

# top-level commands and comments of the original, with their lines
set handle [open $sdc]
set lines [split [read -nonewline $handle] \n]
close $handle
set items {}
set pending ""
set first 0
for {set number 1} {$number <= [llength $lines]} {incr number} {
  set line [lindex $lines $number-1]
  if {$pending eq ""} {
    set first $number
    if {[string trim $line] eq ""} {
      lappend items [list blank $number $number ""]
      continue
    }
    if {[string index [string trim $line] 0] eq "#"} {
      lappend items [list comment $number $number [string trim $line]]
      continue
    }
  }
  append pending $line \n
  if {[info complete $pending]} {
    lappend items [list command $first $number $pending]
    set pending ""
  }
}
if {$pending ne ""} {
  stop "$sdc: unfinished command from line $first"
}

# the resolved file, each recorded command under the comments that stood above it
set output [list "# Written by scripts/resolve_sdc.tcl from $sdc, on $database at [string toupper $corner]." \
  "# The SS, TT and FF files of a mode differ only in their reference pins. Times are in ps and loads in fF." ""]
foreach item $items {
  lassign $item kind first last text
  if {$kind eq "blank"} {
    lappend output ""
    continue
  }
  if {$kind eq "comment"} {
    lappend output $text
    continue
  }
  set used 0
  foreach record $resolve::records {
    lassign $record line command
    if {$line < $first || $line > $last} continue
    incr used
    if {$line > $first && ![string match "#*" $command] && ![string match "set_propagated_clock *" $command]} {
      set above {}
      for {set number [expr {$line - 1}]} {$number > $first} {incr number -1} {
        set inner [string trim [lindex $lines $number-1]]
        if {[string index $inner 0] ne "#"} break
        set above [linsert $above 0 $inner]
      }
      lappend output {*}$above
    }
    lappend output $command
  }
  set name [lindex [resolve::words $text] 0]
  if {!$used && $name ni $resolve::plain_tcl} {
    stop "$sdc:$first: $name is neither an SDC command nor plain Tcl, so it cannot be resolved"
  }
}

# Every line left must be a comment or an SDC command of literal words and queries.
set result [regsub -all {\n{3,}} [join $output \n] "\n\n"]
foreach line [split $result \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set name [lindex [resolve::words $line] 0]
  if {$name ni $resolve::commands} {
    stop "unresolved line in the output: $line"
  }
  set bare [regsub -all {\[(get_\w+|all_\w+)( \{[^{}]*\}| [^][${}]*)?\]} $line ""]
  if {[regexp {[$\[\]]} $bare]} {
    stop "unresolved line in the output: $line"
  }
}
set handle [open $out w]
puts $handle [string trimright $result \n]
close $handle
puts "WROTE $out"
