# Session and stage helpers shared by both levels

# Thread counts are fixed, since a run repeats exactly only at the same count.
proc start_session {{threads 4}} {
  set_thread_count $threads
  file mkdir $::report_dir
}

proc read_cell_views {} {
  read_lef $::tech_lef
  foreach lef [kit_cell_lefs $::cell_vts] {
    read_lef $lef
  }
  foreach lef $::macro_lefs {
    read_lef $lef
  }
}

# With one corner the default corner is used, as the abstract views need.
proc read_timing_views {corners} {
  source [kit_file liberty_suppressions.tcl]
  # The fast RVT SIMPLE view is a later release with arcs that the slow one lacks.
  suppress_message STA 1111
  set several [expr {[llength $corners] > 1}]
  if {$several} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set files [concat [kit_cell_liberty $corner $::cell_vts] [dict get $::macro_liberty $corner]]
    foreach file $files {
      if {$several} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
}

proc set_cell_restrictions {} {
  foreach pattern $::dont_use_cells {
    set_dont_use [get_lib_cells -quiet $pattern]
  }
}

proc set_parasitic_estimates {} {
  source [kit_file setRC.tcl]
  # The kit gives M8 and M9 no resistance, which stops the drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  # Clock nets are routed on M4 and above, so they take M5's figures rather than the
  # kit's clock average, which is about 2.5 times M5's resistance.
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# SLVT is kept for setup repair, so the slew and hold passes start from RVT and LVT.
proc restrict_fast_cells {state} {
  set cells [get_lib_cells -quiet *_ASAP7_75t_SL]
  if {$state} {
    set_dont_use $cells
  } else {
    unset_dont_use $cells
    foreach pattern $::dont_use_cells {
      set_dont_use [get_lib_cells -quiet $pattern]
    }
  }
}

proc open_stage {stage} {
  read_db $::build_dir/$stage.odb
  read_timing_views $::corners
  set_cell_restrictions
  read_sdc $::flow_sdc
  set_parasitic_estimates
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# snap up or down to a pitch
proc snap {value pitch {direction up}} {
  set steps [expr {$value / $pitch}]
  if {$direction eq "up"} {
    set steps [expr {ceil($steps - 1e-9)}]
  } else {
    set steps [expr {floor($steps + 1e-9)}]
  }
  return [format %.4f [expr {$steps * $pitch}]]
}

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc macros_of {master} {
  set found {}
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

proc compare_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

# cells and macros, taps and fill left out
proc instance_areas {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE"} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# The lower-left corner of the turned macro lands at x y, and then moves down or left by
# less than a track pitch so that its pins sit on their tracks. Pins off their tracks had
# no access for the router on the mirrored SRAMs.
proc place_macro_at {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [dbu $x] [dbu $y]
  lassign [track_offsets $inst] dx dy
  $inst setLocation [expr {[dbu $x] - $dx}] [expr {[dbu $y] - $dy}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] != [dbu $x] - $dx || [$box yMin] != [dbu $y] - $dy} {
    error "[$inst getName] landed at [microns [$box xMin]] [microns [$box yMin]], not at $x $y"
  }
  return [list [microns [$box xMin]] [microns [$box yMin]]]
}

# How far the first signal pin's centre lies above or right of the nearest track of its
# layer, across the layer's direction, as place_macro snaps R0 and mirrored macros. A
# turned macro's pins line up along the layer's direction and are reached by vias from
# the layer above, so they also go onto that layer's tracks.
proc track_offsets {inst} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set layers [list $layer]
    if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
      lappend layers [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
    }
    set box [$iterm getBBox]
    set offsets {0 0}
    foreach layer $layers {
      set grid [$block findTrackGrid $layer]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        lset offsets 1 [offset_above_track $centre [$grid getGridY]]
      } else {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        lset offsets 0 [offset_above_track $centre [$grid getGridX]]
      }
    }
    return $offsets
  }
  return {0 0}
}

proc offset_above_track {coordinate tracks} {
  set below [lindex $tracks 0]
  foreach track $tracks {
    if {$track > $coordinate} break
    set below $track
  }
  return [expr {$coordinate - $below}]
}

# Stock tapcell leaves rows under about 14 um without taps. This adds one tap at each end
# of every row segment that has none within the tap distance.
proc add_short_row_taps {distance} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::tap_cell]
  set tap_width [$master getWidth]
  set reach [dbu $distance]
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      lappend taps [$inst getBBox]
    }
  }
  set added 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x1 [$box xMin]
    set x2 [$box xMax]
    set y [$box yMin]
    set covered 0
    foreach tap $taps {
      if {[$tap yMin] == $y && [$tap xMin] >= $x1 - $reach && [$tap xMax] <= $x2 + $reach
          && [$tap xMin] < $x2 && [$tap xMax] > $x1} {
        set covered 1
        break
      }
    }
    if {$covered} continue
    set site_width [[$row getSite] getWidth]
    set positions [list $x1]
    if {$x2 - $x1 > $reach} {
      lappend positions [expr {$x1 + (($x2 - $x1 - $tap_width) / $site_width) * $site_width}]
    }
    foreach x $positions {
      set name "TAP_SHORT_[incr added]"
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
    }
  }
  return $added
}

proc write_report {file text} {
  set handle [open $file w]
  puts $handle $text
  close $handle
}

# worst paths at one corner, both checks
proc report_stage_timing {stage corner} {
  set scene [sta::find_scene $corner]
  set file $::report_dir/${stage}_timing.rpt
  set handle [open $file w]
  puts $handle "corner $corner"
  foreach check {max min} {
    set wns [expr {1e12 * [sta::worst_slack_scene $scene $check]}]
    set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $check]}]
    puts $handle [format "%s wns %.1f ps tns %.1f ps" [dict get {max setup min hold} $check] $wns $tns]
  }
  close $handle
  report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 >> $file
  report_checks -scenes $corner -path_delay max -format end -group_path_count 30 -digits 1 >> $file
  report_checks -scenes $corner -path_delay min -group_path_count 3 -digits 1 >> $file
  puts [exec head -3 $file]
}

proc pdn_strap_args {strap} {
  set args {}
  dict for {key value} $strap {
    lappend args -$key $value
  }
  return $args
}

# standard cells by threshold flavour, taps and fill left out
proc vt_mix {} {
  set counts [dict create R 0 L 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
      incr total
    }
  }
  set text ""
  dict for {flavour count} $counts {
    append text [format "%-4s %7d %6.2f %%\n" ${flavour}VT $count [expr {100.0 * $count / max($total, 1)}]]
  }
  return $text
}

# OpenSTA passes no rising edge through an ICG whose enable case analysis holds at 1, so
# the registers behind an open group gate would go untimed in a mode that fixes the mode
# pins. The mode's case analysis is applied once to find those enables, undone, and each
# is disconnected for the session. restore_held_gates joins them again before saving.
proc free_held_gates {sdc} {
  set handle [open $sdc]
  set cases [regexp -all -inline -line {^\s*set_case_analysis\s.*$} [read $handle]]
  close $handle
  foreach line $cases {
    uplevel #0 $line
  }
  set held {}
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] {
    set enable [get_pins [get_full_name $gate]/ENA]
    if {[sta::pin_sim_logic_value $enable] eq "1"} {
      lappend held [list [get_full_name [get_nets -of_objects $enable]] [get_full_name $enable]]
    }
  }
  foreach line $cases {
    uplevel #0 [regsub {set_case_analysis\s+\S+} $line unset_case_analysis]
  }
  foreach item $held {
    lassign $item net pin
    disconnect_pin $net [get_pins $pin]
  }
  return $held
}

proc restore_held_gates {held} {
  foreach item $held {
    lassign $item net pin
    connect_pin $net [get_pins $pin]
  }
}
