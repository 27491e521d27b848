# Reset assertion through the clear pins, at one mode and corner
# MODE=func CORNER=SS sta -no_init -exit scripts/reset_arcs.tcl; scripts/reset_arcs runs the modes
#
# Sign-off leaves the arcs through clear pins untimed, so the mode's bounds on rst_n and
# reg_rst_n never reach the paths by which an asserted reset clears the synchronizers and
# then closes the ports and resets the registers behind them. Here those arcs are timed,
# against the same set_max_delay bounds and port budgets.

set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/checks"}]
source [file join [file dirname [info script]] flat_design.tcl]
set report_base [file join $check_dir reset_arcs $block]
file mkdir $report_base

set sta_preset_clear_arcs_enabled 1
set misses 0

set pass [expr {$unannotated == 0 && $partial == 0}]
incr misses [expr {!$pass}]
puts [format "%s parasitics %s %s: %d drivers unannotated, %d partly" \
  [expr {$pass ? "PASS" : "FAIL"}] $mode $corner $unannotated $partial]

# endpoints that each reset must reach in time
# The four slice reset registers each drive one slice's rst_n.
set slice_resets {}
foreach cell [get_cells -quiet *slice_rst_n*] {
  if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
    lappend slice_resets $cell
  }
}
if {[llength $slice_resets] != 4} {
  stop "expected four slice reset registers, found [llength $slice_resets]"
}
set wanted [dict create \
  rst_n [concat {sel_ready fb_ready sel_resp_valid} [lmap cell $slice_resets {string cat [get_full_name $cell] /D}]] \
  reg_rst_n {reg_ack}]

proc endpoint_of {path} {
  return [get_full_name [get_property $path endpoint]]
}

proc through_clear {path} {
  set points [get_property $path points]
  foreach point $points {
    if {[regexp {/(RESETN|SETN)$} [get_full_name [get_property $point pin]]]} {
      return 1
    }
  }
  return 0
}

foreach port {rst_n reg_rst_n} {
  set paths [find_timing_paths -from [get_ports $port] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    stop "no timed path from $port in $mode at $corner"
  }

  # worst slack at every endpoint, and how many paths run through a clear pin
  set worst [dict create]
  set cleared 0
  foreach path $paths {
    set endpoint [endpoint_of $path]
    set slack [get_property $path slack]
    if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} {
      dict set worst $endpoint $slack
    }
    incr cleared [through_clear $path]
  }
  if {$mode eq "func" && $cleared == 0} {
    stop "no path from $port runs through a clear pin in $mode: the clear arcs are not timed"
  }

  set first [lindex $paths 0]
  set slack [get_property $first slack]
  set pass [expr {$slack >= 0}]
  incr misses [expr {!$pass}]
  puts [format "%s %s %s %s: worst slack %.1f ps at %s, %d endpoints, %d through a clear pin" \
    [expr {$pass ? "PASS" : "FAIL"}] $port $mode $corner $slack [endpoint_of $first] \
    [dict size $worst] $cleared]

  # every named endpoint must be reached, and in time
  foreach endpoint [dict get $wanted $port] {
    if {![dict exists $worst $endpoint]} {
      incr misses
      puts "FAIL $port $mode $corner: no timed path to $endpoint"
      continue
    }
    set slack [dict get $worst $endpoint]
    set pass [expr {$slack >= 0}]
    incr misses [expr {!$pass}]
    set to [expr {[string match */* $endpoint] ? [get_pins $endpoint] : [get_ports $endpoint]}]
    set named_paths [find_timing_paths -from [get_ports $port] -to $to -path_delay max]
    set points [get_property [lindex $named_paths 0] points]
    set arrival [get_property [lindex $points end] arrival]
    set required [expr {$arrival + $slack}]
    puts [format "%s %s to %s %s %s: arrival %.1f ps, required %.1f ps, slack %.1f ps" \
      [expr {$pass ? "PASS" : "FAIL"}] $port $endpoint $mode $corner $arrival $required $slack]
  }

  set named [file join $report_base ${mode}_${corner}_${port}_named.rpt]
  file delete $named
  report_checks -from [get_ports $port] -path_delay max -group_path_count 10 \
    -endpoint_path_count 1 -sort_by_slack -digits 1 -fields {cap slew fanout} \
    > [file join $report_base ${mode}_${corner}_$port.rpt]
  foreach endpoint [dict get $wanted $port] {
    set to [expr {[string match */* $endpoint] ? [get_pins $endpoint] : [get_ports $endpoint]}]
    report_checks -from [get_ports $port] -to $to -path_delay max -digits 1 -fields {cap slew fanout} \
      >> $named
  }
}
puts END
exit [expr {$misses ? 1 : 0}]
