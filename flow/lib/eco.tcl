# Repair on the routed database in one mode: openroad flow/lib/eco.tcl, with BLOCK, MODE,
# FROM and TO set. The routed wires' parasitics (FROM.spef) and the mode's SDC are read,
# and hold (and in func also slew and setup) is repaired. Only new, moved and resized
# cells are placed again, their nets lose their wires, and the router patches them.

source [file join flow $::env(BLOCK) setup.tcl]
source [file join $flow_root lib flow.tcl]
start_session $route_threads
set mode $::env(MODE)
set stage $::env(TO)

read_db $build_dir/$::env(FROM).odb
read_timing_views $corners
set_cell_restrictions
set_parasitic_estimates

# The clock session trims latencies by the level's own script, in capture, where every
# register is on the core clock.
set sdc_mode [dict get {clock capture shift shift capture capture func func setup func setup_capture capture
  setup_last func} $mode]
set ::clock_tree_built 1
set held [free_held_gates constraints/$design.$sdc_mode.sdc]
read_sdc constraints/$design.$sdc_mode.sdc
set_propagated_clock [all_clocks]
read_sdc constraints/$design.$sdc_mode.sdc
# parasitics of the routed wires, extracted in a session of their own
foreach corner $corners {
  read_spef -corner $corner $build_dir/$::env(FROM).spef
}
report_stage_timing ${stage}_before ss
report_stage_timing ${stage}_before_ff ff

# cells as they stand
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# repair
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# margins that a level may raise in its setup
set setup_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 5}]
set slew_margin [expr {[info exists eco_slew_margin] ? $eco_slew_margin : 10}]
set setup_modes [expr {[info exists eco_capture_setup] && $eco_capture_setup ? {func capture} : {func}}]
set setup_options [expr {[info exists eco_setup_options] ? $eco_setup_options : {}}]

if {$mode eq "clock"} {
  source [file join flow $design clock_eco.tcl]
} elseif {$mode eq "setup_last"} {
  # The last setup session swaps pins no more and keeps the wires of cells that only change
  # threshold. A pin swap moves a net onto other pins but is judged on its old wires, and
  # in one run the router then took back 21 ps that the session had counted. The kit's
  # threshold variants share one layout but for the implant, so a swap there changes
  # nothing for the router, and its slack here is the routed slack.
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_pin_swap \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning
} elseif {$mode in {setup setup_capture}} {
  # Setup alone, on the wires that the func session patched: cells are only resized,
  # swapped to a faster threshold or given swapped pins, so no new net is judged on an
  # estimate. The func session's slew repair judged its new nets on estimates, and some
  # came out of the router over the slices' 60 ps limit, so slew is repaired again first
  # on the routed wires. Capture gets a session of its own, because the func session's
  # repeaters also sit on the reset tree that the test mode's bypass drives.
  if {$mode eq "setup"} {
    restrict_fast_cells 1
    repair_design -slew_margin $slew_margin -cap_margin 10
    restrict_fast_cells 0
  }
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning
} else {
  # Extra hold margin on the scan inputs of a level's slices, by a smaller minimum input
  # delay in this session only.
  if {$mode eq "shift" && [info exists scan_in_hold_extra]} {
    foreach slice [macros_of evm_slice] {
      set name [$slice getName]
      set ports {}
      foreach port [get_ports scan_in*] {
        set path [find_timing_paths -from $port -path_delay min]
        if {[string match $name/scan_in* [get_full_name [get_property $path endpoint]]]} {
          lappend ports $port
        }
      }
      set group [string map {u_slice shift_slice} $name]
      set_input_delay {*}[at_mean_arrival $group] -min [expr {-$scan_in_hold_extra}] $ports
      puts "$name: [llength $ports] scan inputs with [format %.0f $scan_in_hold_extra] ps more hold margin"
    }
  }

  restrict_fast_cells 1
  if {$mode eq "func"} {
    repair_design -slew_margin $slew_margin -cap_margin 10
    detailed_placement -max_displacement {1000 200}
  }
  repair_timing -hold -hold_margin $hold_margin
  restrict_fast_cells 0
  if {$mode in $setup_modes} {
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp {*}$setup_options
  }
}

# Unchanged cells are locked, so that legalizing moves only the new and resized ones.
set changed {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] ne $now && $mode eq "setup_last"} {
    set was [dict get $before $name]
    set same_place [expr {[lrange $was 1 end] eq [lrange $now 1 end]}]
    set same_cell [expr {[regsub {_ASAP7_75t_(R|L|SL)$} [lindex $was 0] {}]
                         eq [regsub {_ASAP7_75t_(R|L|SL)$} [lindex $now 0] {}]}]
    if {$same_place && $same_cell} {
      incr swapped
      dict set before $name $now
    }
  }
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
if {$mode eq "setup_last"} {
  puts "mode $mode: $swapped cells swapped threshold in place"
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
restore_held_gates $held
global_connect

# The nets of every changed cell are routed again.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set report "mode $mode: [llength $changed] cells new, moved or resized, [dict size $nets] nets routed again"
write_report $report_dir/${stage}.rpt $report
puts $report
global_route -end_incremental -guide_file $build_dir/route.guide

if {[llength $changed] > 0} {
  detailed_route -output_drc $report_dir/${stage}_drc.rpt \
    -droute_end_iter 64 -or_seed 1 -save_guide_updates -verbose 1
}
save_stage $stage
