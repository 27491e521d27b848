# Clock arrival spread over every register of one mode and corner across the hierarchy
# MODE=func CORNER=SS sta -no_init -exit scripts/clock_skew.tcl; scripts/clock_skew runs them all

source [file join [file dirname [info script]] flat_design.tcl]
set limit 100.0

# A generated clock belongs to the clock that reaches the cell it is defined on.
proc root_clock {clock} {
  if {![get_property $clock is_generated]} {
    return [get_full_name $clock]
  }
  set source [lindex [get_property $clock sources] 0]
  foreach pin [get_pins -of_objects [get_cells -of_objects $source]] {
    if {[get_property $pin direction] ne "input"} continue
    foreach master [get_property $pin clocks] {
      if {$master ne $clock} {
        return [root_clock $master]
      }
    }
  }
  stop "no clock reaches the source of [get_full_name $clock]"
}

# Latency is the late arrival of the rising edge at each register's clock pin, less the
# edge's own time, so the groups' shift clocks compare although they pulse in turn.
set spread [dict create]
set unclocked {}
set ring {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {[llength $clocks] != 1 || $arrival eq "" || abs($arrival) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set edge [sta::time_sta_ui [[sta::find_clock [get_full_name $clocks]] time rise]]
  set latency [expr {$arrival - $edge}]
  set root [root_clock $clocks]
  set name [get_full_name $pin]

  # The shift ring is clocked from the root ahead of the group gates and drives only their
  # enables, so it exchanges no data with the registers behind them. It is left out of the
  # spread and its latency is printed on its own.
  if {[string match u_test_ctrl.ring_q* [get_full_name [get_cells -of_objects $pin]]]} {
    lappend ring $latency
    continue
  }
  if {![dict exists $spread $root]} {
    dict set spread $root [list $latency $name $latency $name 0]
  }
  lassign [dict get $spread $root] early early_pin late late_pin count
  if {$latency < $early} {
    set early $latency
    set early_pin $name
  }
  if {$latency > $late} {
    set late $latency
    set late_pin $name
  }
  dict set spread $root [list $early $early_pin $late $late_pin [incr count]]
}

set misses 0
set pass [expr {$unannotated == 0 && $partial == 0}]
incr misses [expr {!$pass}]
puts [format "%s parasitics %s %s: %d drivers unannotated, %d partly" \
  [expr {$pass ? "PASS" : "FAIL"}] $mode $corner $unannotated $partial]

set pass [expr {[llength $unclocked] == 0}]
incr misses [expr {!$pass}]
puts [format "%s registers without one clock %s %s: %d%s" [expr {$pass ? "PASS" : "FAIL"}] \
  $mode $corner [llength $unclocked] [expr {$pass ? "" : ", first [lindex $unclocked 0]"}]]

if {[llength $ring]} {
  puts [format "shift ring %s %s: %d flops at %.1f to %.1f ps, left out of the spread" $mode $corner \
    [llength $ring] [tcl::mathfunc::min {*}$ring] [tcl::mathfunc::max {*}$ring]]
}

if {[dict size $spread] == 0} {
  stop "no clocked register in $mode at $corner"
}
dict for {root values} $spread {
  lassign $values early early_pin late late_pin count
  set skew [expr {$late - $early}]
  set pass [expr {$skew <= $limit}]
  incr misses [expr {!$pass}]
  puts [format "%s skew %s %s %s: %.1f ps over %d registers, %.1f ps at %s to %.1f ps at %s, limit %.0f ps" \
    [expr {$pass ? "PASS" : "FAIL"}] $mode $corner $root $skew $count $early $early_pin $late $late_pin $limit]
}
puts END
exit [expr {$misses ? 1 : 0}]
