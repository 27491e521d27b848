# Pins along one edge, in a given order, on tracks clear of the supply straps

proc bit_index {name} {
  if {[regexp {\\?\[(\d+)\\?\]$} $name -> index]} {
    return $index
  }
  return -1
}

proc compare_bits {a b} {
  set base_a [regsub {\\?\[\d+\\?\]$} $a ""]
  set base_b [regsub {\\?\[\d+\\?\]$} $b ""]
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  return [expr {[bit_index $a] - [bit_index $b]}]
}

proc signal_ports {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Port names for a list of glob patterns, buses in bit order. Every pattern must match.
proc ordered_ports {patterns {pool {}}} {
  if {![llength $pool]} {
    set pool [signal_ports]
  }
  set ordered {}
  foreach pattern $patterns {
    set matched [lsearch -all -inline -glob $pool $pattern]
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    foreach name $matched {
      set pool [lsearch -all -inline -not -exact $pool $name]
    }
    lappend ordered {*}[lsort -command compare_bits $matched]
  }
  return $ordered
}

# supply shapes on a layer, as intervals along the edge
proc strap_intervals {layer_name horizontal_edge} {
  set intervals {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
        if {$horizontal_edge} {
          lappend intervals [list [$box xMin] [$box xMax]]
        } else {
          lappend intervals [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  return $intervals
}

proc edge_tracks {layer_name horizontal_edge span} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set positions [expr {$horizontal_edge ? [$grid getGridX] : [$grid getGridY]}]
  set clearance [expr {[$layer getPitch] + [$layer getWidth]}]
  set blocked [strap_intervals $layer_name $horizontal_edge]
  lassign $span low high
  set low [dbu $low]
  set high [dbu $high]
  set free {}
  foreach position $positions {
    if {$position < $low || $position > $high} continue
    set clear 1
    foreach interval $blocked {
      lassign $interval from to
      if {$position > $from - $clearance && $position < $to + $clearance} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $position
    }
  }
  return $free
}

# Spreads the pins evenly over the free tracks of a span (in um along the edge).
proc place_edge_pins {names edge layer_name span} {
  set horizontal_edge [expr {$edge in {bottom top}}]
  set tracks [edge_tracks $layer_name $horizontal_edge $span]
  set count [llength $names]
  if {$count > [llength $tracks]} {
    error "$count pins for [llength $tracks] free $layer_name tracks on the $edge edge"
  }
  set die [[ord::get_db_block] getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [microns [$layer getWidth]]
  set length [expr {max(0.192, 4 * $width)}]
  set fixed [dict get {bottom yMin top yMax left xMin right xMax} $edge]
  set edge_position [microns [$die $fixed]]
  set step [expr {$count > 1 ? double([llength $tracks] - 1) / ($count - 1) : 0}]
  set offset [expr {$count > 1 ? 0 : [llength $tracks] / 2}]
  foreach name $names index [lsearch -all $names *] {
    set along [microns [lindex $tracks [expr {round($offset + $index * $step)}]]]
    if {$horizontal_edge} {
      set location [list $along $edge_position]
      set size [list $width $length]
    } else {
      set location [list $edge_position $along]
      set size [list $length $width]
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary
  }
}
