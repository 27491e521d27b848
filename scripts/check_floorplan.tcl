# Floorplan and scan targets of one level: openroad -exit scripts/check_floorplan.tcl
# BLOCK names the level and DB the database (default: its placed one). REPORT_DIR moves the
# reports, and SLICE_CHAINS names the slice's traced chains for the top.

source [file join flow $::env(BLOCK) setup.tcl]
source [file join $flow_root lib flow.tcl]
source [file join $flow_root lib scan.tcl]
source [file join $flow_root lib pins.tcl]
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/3_place.odb"}]
if {[info exists ::env(REPORT_DIR)]} {
  set report_dir $::env(REPORT_DIR)
}
file mkdir $report_dir
if {![file exists $database]} {
  puts "ERROR missing $database"
  exit 2
}
read_db $database

# A database is taken as placed, with chains to trace, once its scan flops are placed. The
# floorplan's utilization is judged only before that, since repair and the tree add cells.
set placed 0
foreach inst [scan_flops] {
  if {[$inst isPlaced]} {
    set placed 1
    break
  }
}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
set notes {}

proc fail {message} {
  lappend ::failures $message
}

proc note {message} {
  lappend ::notes $message
}

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc near {a b {tolerance 0.002}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# limits of the specification
proc limits_value {section key} {
  set handle [open signoff/$::design.limits.toml]
  set text [read $handle]
  close $handle
  set in_section 0
  foreach line [split $text \n] {
    if {[regexp {^\s*\[(.*)\]\s*$} $line -> name]} {
      set in_section [expr {$name eq $section}]
    } elseif {$in_section && [regexp "^\\s*$key\\s*=\\s*\"?(\[^\"\]*)\"?" $line -> value]} {
      return [string trim $value]
    }
  }
  error "$section.$key not in signoff/$::design.limits.toml"
}

# routing layers
set top_layer [limits_value routing top_layer]
foreach {setting value} [list signal_layers $signal_layers clock_layers $clock_layers] {
  set highest [lindex [split $value -] end]
  if {$highest ne $top_layer} {
    fail "flow setting $setting ends on $highest, the limit is $top_layer"
  }
}
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] is on [[$box getTechLayer] getName], above $top_layer"
      }
    }
  }
}

# pin sides
proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    return {}
  }
  set box [[lindex $pins 0] getBBox]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  set die [[ord::get_db_block] getDieArea]
  set side inside
  if {[$box yMin] == [$die yMin]} {
    set side bottom
  } elseif {[$box yMax] == [$die yMax]} {
    set side top
  } elseif {[$box xMin] == [$die xMin]} {
    set side left
  } elseif {[$box xMax] == [$die xMax]} {
    set side right
  }
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  return [list $side $layer $x $y]
}

# Each rule: port patterns, side, layer, and the span along the side in um.
proc check_pins {rules} {
  set pool [signal_ports]
  foreach rule $rules {
    lassign $rule patterns side layer low high
    foreach name [ordered_ports $patterns $pool] {
      set pool [lsearch -all -inline -not -exact $pool $name]
      set place [pin_place $name]
      if {![llength $place]} {
        fail "pin $name is not placed"
        continue
      }
      lassign $place actual_side actual_layer x y
      set along [expr {$side in {top bottom} ? $x : $y}]
      if {$actual_side ne $side || $actual_layer ne $layer || $along < $low || $along > $high} {
        fail "pin $name on $actual_side $actual_layer at [format %.2f $along], wanted $side $layer in \[$low, $high\]"
      }
    }
  }
  if {[llength $pool]} {
    fail "ports without a pin rule: $pool"
  }
}

# macros, keep-outs and level rules
# where a macro's signal pins are, as the side of the macro they sit on
proc macro_pin_side {inst} {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set shape [$iterm getBBox]
    set centre_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set centre_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    set distances [list \
      left [expr {$centre_x - [$box xMin]}] right [expr {[$box xMax] - $centre_x}] \
      bottom [expr {$centre_y - [$box yMin]}] top [expr {[$box yMax] - $centre_y}]]
    set best left
    dict for {side distance} $distances {
      if {$distance < [dict get $distances $best]} {
        set best $side
      }
    }
    dict incr sides $best
  }
  return [dict keys $sides]
}

proc check_keepout {distance} {
  set keepout [dbu $distance]
  set macros [macro_instances]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
      set halo [$macro getBBox]
      if {[$box xMax] > [$halo xMin] - $keepout && [$box xMin] < [$halo xMax] + $keepout
          && [$box yMax] > [$halo yMin] - $keepout && [$box yMin] < [$halo yMax] + $keepout} {
        incr count
        if {$count <= 10} {
          fail "[$inst getName] lies within the [format %.2f $distance] um keep-out of [$macro getName]"
        }
        break
      }
    }
  }
  if {$count > 10} {
    fail "[expr {$count - 10}] more cells in macro keep-outs"
  }
}

# The free span between two boxes along one axis, or -1 where they do not face each other.
proc facing_gap {a b axis} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  if {$axis eq "x"} {
    if {$ay2 <= $by1 || $by2 <= $ay1} {
      return -1
    }
    return [expr {$bx1 >= $ax2 ? $bx1 - $ax2 : ($ax1 >= $bx2 ? $ax1 - $bx2 : -1)}]
  }
  if {$ax2 <= $bx1 || $bx2 <= $ax1} {
    return -1
  }
  return [expr {$by1 >= $ay2 ? $by1 - $ay2 : ($ay1 >= $by2 ? $ay1 - $by2 : -1)}]
}

# Every gap from a macro to its nearest neighbour or the die edge, in each direction.
proc macro_gaps {} {
  set die [box_um [[ord::get_db_block] getDieArea]]
  lassign $die dx1 dy1 dx2 dy2
  set gaps {}
  set macros [macro_instances]
  foreach inst $macros {
    set box [box_um [$inst getBBox]]
    lassign $box x1 y1 x2 y2
    set nearest [dict create left [list [expr {$x1 - $dx1}] "die edge"] right [list [expr {$dx2 - $x2}] "die edge"] \
      bottom [list [expr {$y1 - $dy1}] "die edge"] top [list [expr {$dy2 - $y2}] "die edge"]]
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [box_um [$other getBBox]]
      lassign $other_box ox1 oy1 ox2 oy2
      foreach {side axis} {left x right x bottom y top y} {
        set gap [facing_gap $box $other_box $axis]
        if {$gap < 0} continue
        set beyond [dict get {left {$ox2 <= $x1} right {$ox1 >= $x2} bottom {$oy2 <= $y1} top {$oy1 >= $y2}} $side]
        if {![expr $beyond]} continue
        if {$gap < [lindex [dict get $nearest $side] 0]} {
          dict set nearest $side [list $gap [$other getName]]
        }
      }
    }
    dict for {side item} $nearest {
      lappend gaps [list [$inst getName] $side {*}$item]
    }
  }
  return $gaps
}

# level rules
if {$design eq "evm_slice"} {
  set die_um [box_um $die]
  set width [lindex $die_um 2]
  set srams [macros_of fakeram_256x64]
  if {[llength $srams] != 4} {
    fail "[llength $srams] SRAMs, wanted 4"
  }
  # one row along the north edge in facing pairs, west to east
  set core_top [microns [$core yMax]]
  set row [lsort -real -index 0 [lmap inst $srams {list [lindex [box_um [$inst getBBox]] 0] $inst}]]
  foreach item $row wanted {MY R0 MY R0} facing {right left right left} {
    set inst [lindex $item 1]
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    if {$y2 > $core_top + 0.001 || $core_top - $y2 > 0.048} {
      fail "[$inst getName] is not flush with the core's north edge (top at [format %.3f $y2] um)"
    }
    if {[$inst getOrient] ne $wanted} {
      fail "[$inst getName] is [$inst getOrient], wanted $wanted"
    }
    if {[macro_pin_side $inst] ne $facing} {
      fail "[$inst getName] has its pins on the [macro_pin_side $inst] side, wanted $facing"
    }
  }
  if {![near [lindex [box_um [[lindex $row 0 1] getBBox]] 0] 0]} {
    fail "the westmost SRAM is not flush with the west edge"
  }
  if {![near [lindex [box_um [[lindex $row end 1] getBBox]] 2] $width]} {
    fail "the eastmost SRAM is not flush with the east edge"
  }

  # every signal pin on the south edge
  check_pins [list [list * bottom $pin_layer 0 $width]]

  # utilization of the floorplan: synthesized cells and macros over the core
  if {!$placed} {
    lassign [instance_areas] cell_area macro_area
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set utilization [expr {($cell_area + $macro_area) / $core_area}]
    note [format "utilization at the floorplan %.2f %%" [expr {100 * $utilization}]]
    if {abs($utilization - 0.53) > 0.005 || $target_utilization != 0.53} {
      fail [format "utilization %.2f %% (setting %.2f), the target is 53 %%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
    }
  }
} else {
  set die_um [box_um $die]
  lassign $die_um dx1 dy1 dx2 dy2

  # a 4:1 strip, within 5%
  set aspect [expr {($dx2 - $dx1) / ($dy2 - $dy1)}]
  note [format "outline %.3f x %.3f um, aspect %.2f" [expr {$dx2 - $dx1}] [expr {$dy2 - $dy1}] $aspect]
  if {$aspect < 3.8 || $aspect > 4.2} {
    fail [format "aspect %.2f:1, wanted 3.8 to 4.2" $aspect]
  }

  set slices [macros_of evm_slice]
  set banks [macros_of fakeram7_2048x39]
  if {[llength $slices] != 4 || [llength $banks] != 2} {
    fail "[llength $slices] slices and [llength $banks] banks, wanted 4 and 2"
  }

  # slices in one row along the north edge
  set slice_boxes {}
  foreach inst $slices {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    lappend slice_boxes [list $x1 $y1 $x2 $y2]
    if {[$inst getOrient] ne "R0"} {
      fail "[$inst getName] is [$inst getOrient], wanted R0"
    }
    if {$dy2 - $y2 > 12.0} {
      fail "[$inst getName] is [format %.2f [expr {$dy2 - $y2}]] um from the north edge"
    }
  }
  set slice_bottom [lindex [lindex $slice_boxes 0] 1]
  foreach box $slice_boxes {
    if {![near [lindex $box 1] $slice_bottom]} {
      fail "slices are not in one row"
    }
  }

  # banks at the band's ends, against the spine, pins facing it
  set order [lsort -real -index 0 [lmap inst $banks {list [lindex [box_um [$inst getBBox]] 0] $inst}]]
  foreach item $order end {west east} {
    set inst [lindex $item 1]
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    if {[macro_pin_side $inst] ne "top"} {
      fail "[$inst getName] has its pins on the [macro_pin_side $inst] side, wanted the spine (top)"
    }
    if {$x2 - $x1 < $y2 - $y1} {
      fail "[$inst getName] stands north-south"
    }
    set spine [expr {$slice_bottom - $y2}]
    if {$spine > 12.0 || $spine < 0} {
      fail "[$inst getName] is [format %.2f $spine] um below the slices"
    }
    set end_gap [expr {$end eq "west" ? $x1 - $dx1 : $dx2 - $x2}]
    if {$end_gap > 12.0} {
      fail "[$inst getName] is [format %.2f $end_gap] um from the $end edge"
    }
  }
  set bank_west [lindex [lindex $order 0] 1]
  set bank_east [lindex [lindex $order 1] 1]

  # channels
  # Every gap from a macro to its neighbour or the die edge is at most 12 um, except the
  # centre of the band between the banks, which is the top's own logic region.
  foreach gap [macro_gaps] {
    lassign $gap name side size other
    set centre [expr {($name eq [$bank_west getName] && $other eq [$bank_east getName])
                      || ($name eq [$bank_east getName] && $other eq [$bank_west getName])}]
    if {$centre} {
      if {$name eq [$bank_west getName]} {
        note [format "band centre between the banks %.2f um" $size]
      }
      continue
    }
    if {$size > 12.0 + 1e-6} {
      fail [format "%s: %.2f um to %s on its %s side, more than 12 um" $name $size $other $side]
    }
  }

  # pins
  set slice_x [lsort -real [lmap box $slice_boxes {lindex $box 0}]]
  set slice_ends [lsort -real [lmap box $slice_boxes {lindex $box 2}]]
  set select_low [lindex $slice_ends 1]
  set select_high [lindex $slice_x 2]
  set centre [expr {($dx1 + $dx2) / 2}]
  check_pins [list \
    [list {sel_*} top $pin_layer_vertical $select_low $select_high] \
    [list {fb_*} bottom $pin_layer_vertical [expr {$centre - 60}] [expr {$centre + 60}]] \
    [list {clk rst_n} bottom $pin_layer_vertical [expr {$centre - 10}] [expr {$centre + 10}]] \
    [list {reg_* scan_* test_mode} left $pin_layer_horizontal $dy1 $slice_bottom]]

  # flow settings
  foreach setting {channel edge_margin bank_margin band_rows} {
    if {[set $setting] > 12.0} {
      fail "flow setting $setting is [set $setting] um, more than 12 um"
    }
  }
}

# keep-outs around every macro
check_keepout [expr {$macro_keepout - 0.001}]

# scan chains, traced through the netlist and its repair buffers
proc next_on_chain {net visited} {
  upvar $visited seen
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|HB)} $master] && ![info exists seen([$inst getName])]} {
      set seen([$inst getName]) 1
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend found {*}[next_on_chain [$term getNet] seen]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

if {$placed} {
  set chains [chain_count_from_package $package_file $scan_chains_name]
  set on_chain {}
  set lengths {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    array unset seen
    set steps [next_on_chain $net seen]
    set flops {}
    set ended ""
    while {[llength $steps]} {
      set step_flops [lsearch -all -inline -index 0 $steps flop]
      set step_ports [lsearch -all -inline -index 0 $steps port]
      if {[llength $step_flops] + [llength $step_ports] > 1} {
        fail "chain from scan_in\[$index\] forks at [llength $flops] flops"
        break
      }
      if {[llength $step_ports]} {
        set ended [[lindex [lindex $step_ports 0] 1] getName]
        break
      }
      set flop [lindex [lindex $step_flops 0] 1]
      if {[dict exists $on_chain [$flop getName]]} {
        fail "[$flop getName] is on two chains"
        break
      }
      dict set on_chain [$flop getName] $index
      lappend flops $flop
      array unset seen
      set steps [next_on_chain [[$flop findITerm QN] getNet] seen]
    }
    if {$ended eq "" || ![llength $flops]} {
      continue
    }
    set last [lindex $flops end]
    if {![string match $scan_flop_pattern [[$last getMaster] getName]]} {
      fail "chain from scan_in\[$index\] ends on [$last getName], which is no scan flop"
    }
    lappend lengths [list $index [llength $flops] [regsub -all {\\} $ended ""]]
  }

  # every scan flop on a chain, chains as the package says, at most 1000 flops, within 10%
  set unchained 0
  foreach flop [scan_flops] {
    if {![dict exists $on_chain [$flop getName]]} {
      incr unchained
    }
  }
  if {$unchained} {
    fail "$unchained scan flops are on no chain"
  }
  if {[llength $lengths] != $chains} {
    fail "[llength $lengths] chains stitched, $scan_chains_name is $chains"
  }
  set counts [lmap item $lengths {lindex $item 1}]
  set report [join [lmap item $lengths {format "chain %2d %5d flops to %s" {*}$item}] \n]
  write_report $report_dir/check_chains.rpt $report
  note $report
  if {[llength $counts]} {
    set longest [tcl::mathfunc::max {*}$counts]
    set shortest [tcl::mathfunc::min {*}$counts]
    if {$longest > 1000} {
      fail "a chain has $longest flops, more than 1000"
    }
    # Chains of both levels are held to one balance: the top reads the slice's traced lengths.
    set all_counts $counts
    if {$design eq "evm_top"} {
      set slice_report [expr {[info exists ::env(SLICE_CHAINS)] ? $::env(SLICE_CHAINS) \
        : "build/evm_slice/reports/check_chains.rpt"}]
      if {![file exists $slice_report]} {
        fail "no traced slice chains in $slice_report: check the slice first"
      } else {
        set handle [open $slice_report]
        foreach line [split [read $handle] \n] {
          if {[regexp {^chain\s+\d+\s+(\d+) flops} $line -> count]} {
            lappend all_counts $count $count $count $count
          }
        }
        close $handle
        set slice_chains [chain_count_from_package $package_file SLICE_SCAN_CHAINS]
        set total [expr {$chains + 4 * $slice_chains}]
        if {$total > 24} {
          fail "$total chains in all, more than 24"
        }
      }
    }
    set longest [tcl::mathfunc::max {*}$all_counts]
    set shortest [tcl::mathfunc::min {*}$all_counts]
    if {$longest > 1.1 * $shortest} {
      fail "chains of $shortest to $longest flops are not within 10% of each other"
    }
  }
}

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set text [join [concat [list "$design [file tail $database]: $verdict"] $notes [lmap item $failures {string cat "fail: " $item}]] \n]
write_report $report_dir/check_floorplan_[file rootname [file tail $database]].rpt $text
puts $text
if {[llength $failures]} {
  exit 1
}
