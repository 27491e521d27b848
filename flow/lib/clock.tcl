# Clock trunks and latency balancing by hand
# Arrivals come from the clock_arrival procedures that the SDC sources, in seconds.

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A buffer between the driver and everything that it drove. The new net takes the
# driver's name with a suffix.
proc insert_after_driver {driver master name x y} {
  set block [ord::get_db_block]
  set net [$driver getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set feed [odb::dbNet_create $block ${name}_in]
  $feed setSigType CLOCK
  $driver disconnect
  $driver connect $feed
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  set width [[$buffer getMaster] getWidth]
  $buffer setLocation [expr {[dbu $x] - $width / 2}] [dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A buffer between an input port and all its loads, which move to a new net
proc insert_after_port {port master name x y} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set loads [odb::dbNet_create $block ${name}_out]
  $loads setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $loads
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $loads
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  set width [[$buffer getMaster] getWidth]
  $buffer setLocation [expr {[dbu $x] - $width / 2}] [dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# point at arc length s along a path of straight segments
proc point_on_path {path s} {
  foreach start [lrange $path 0 end-1] end [lrange $path 1 end] {
    lassign $start x1 y1
    lassign $end x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$s <= $length || $end eq [lindex $path end]} {
      set fraction [expr {$length > 0 ? min(1.0, $s / $length) : 0.0}]
      return [list [expr {$x1 + $fraction * ($x2 - $x1)}] [expr {$y1 + $fraction * ($y2 - $y1)}]]
    }
    set s [expr {$s - $length}]
  }
}

# Stages evenly spaced along the path, the last at its end. They are inserted from the
# far end, each right after the driver, so the chain ends up in path order.
proc build_trunk {driver path stages master prefix} {
  set total 0.0
  foreach start [lrange $path 0 end-1] end [lrange $path 1 end] {
    set total [expr {$total + abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
  }
  set buffers {}
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    lassign [point_on_path $path [expr {$total * $stage / $stages}]] x y
    lappend buffers [insert_after_driver $driver $master ${prefix}_$stage $x $y]
  }
  return $buffers
}

# the slice's clock insertion delay in ps, as its timing view gives it
proc slice_insertion_ps {libraries} {
  foreach file $libraries {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![string match *evm_slice* [file tail $file]]} continue
    if {![regexp {time_unit\s*:\s*"1(\w+)"} $text -> unit]} {
      error "$file has no time unit"
    }
    if {![regexp {timing_type\s*:\s*max_clock_tree_path;[^\}]*?values\("([\d.eE+-]+)"\)} $text -> value]} {
      error "$file has no clock insertion delay"
    }
    return [expr {$value * [dict get {ns 1000.0 ps 1.0} $unit]}]
  }
  error "no slice view among $libraries"
}

proc pin_clock_arrival {iterm clock} {
  set pin [get_pins [$iterm getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [dict get $times $clock ss]
}

proc mean_register_arrival {clock skip} {
  set latencies [::clock_arrival::latencies $skip]
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get $latencies $clock] {
    set sum [expr {$sum + [dict get $corners ss]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# delay buffers right after a gate, next to it
proc add_root_delay {driver delay stage_delay master prefix} {
  set stages [expr {int(round($delay / $stage_delay))}]
  lassign [iterm_centre $driver] x y
  for {set stage 1} {$stage <= $stages} {incr stage} {
    insert_after_driver $driver $master ${prefix}_$stage $x $y
  }
  return $stages
}

# mean arrival of a clock at the registers whose instances match a pattern, and at the rest
proc mean_arrival_split {clock skip pattern} {
  set latencies [::clock_arrival::latencies $skip]
  set sum {0.0 0.0}
  set count {0 0}
  dict for {pin corners} [dict get $latencies $clock] {
    set index [expr {[string match $pattern [sta::get_full_name [$pin instance]]] ? 0 : 1}]
    lset sum $index [expr {[lindex $sum $index] + [dict get $corners ss]}]
    lset count $index [expr {[lindex $count $index] + 1}]
  }
  if {[lindex $count 0] == 0 || [lindex $count 1] == 0} {
    error "no registers of $clock on one side of $pattern"
  }
  return [list [expr {[lindex $sum 0] / [lindex $count 0]}] [expr {[lindex $sum 1] / [lindex $count 1]}]]
}

# delay buffers between a net and one of its loads, next to the load
proc add_load_delay {load net stages master prefix} {
  set block [ord::get_db_block]
  lassign [iterm_centre $load] x y
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$stage]
    set next [odb::dbNet_create $block ${prefix}_${stage}_out]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    $buffer setLocation [expr {[dbu $x] - [[$buffer getMaster] getWidth] / 2}] [dbu $y]
    $buffer setPlacementStatus PLACED
    set net $next
  }
  $load disconnect
  $load connect $net
  return $stages
}
