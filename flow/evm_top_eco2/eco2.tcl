# ECO 2 on release 1.2's top: openroad flow/evm_top_eco2/eco2.tcl, with BLOCK=evm_top_eco2

source [file join flow $::env(BLOCK) setup.tcl]
source [file join $flow_root lib flow.tcl]
start_session $route_threads

read_db $eco_start
set block [ord::get_db_block]
set db [ord::get_db]

read_timing_views $corners
set_cell_restrictions
set_parasitic_estimates
set ::clock_tree_built 1
set held [free_held_gates constraints/$design.func.sdc]
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
read_sdc constraints/$design.func.sdc
foreach corner $corners {
  read_spef -corner $corner $eco_start_spef
}

# The mode's bounds on rst_n reach the ports only through the clear pins of the core
# reset's synchronizer, so the clear arcs are timed in this session.
set sta_preset_clear_arcs_enabled 1

# reset paths as they stand
# Each search frees the paths of the one before, so every path is read as it is found.
set worst_slack 1e9
proc reset_paths {title} {
  global eco_outputs report worst_slack
  set worst_slack 1e9
  foreach output $eco_outputs {
    set paths [find_timing_paths -from [get_ports rst_n] -to [get_ports $output] -path_delay max]
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set points [get_property $path points]
    set arrival [get_property [lindex $points end] arrival]
    lappend report [format "%-8s rst_n to %-15s %6.1f ps, slack %6.1f ps" $title $output $arrival $slack]
    set worst_slack [expr {min($worst_slack, $slack)}]
  }
  set paths [find_timing_paths -from [get_ports rst_n] -to [all_registers -data_pins] \
    -path_delay max -sort_by_slack]
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  lappend report [format "%-8s rst_n to %s, slack %6.1f ps" $title \
    [get_full_name [get_property $path endpoint]] $slack]
  set worst_slack [expr {min($worst_slack, $slack)}]
}

set report {}
reset_paths before
report_checks -from [get_ports rst_n] -to [get_ports $eco_outputs] -path_delay max \
  -group_path_count 3 -endpoint_path_count 1 -fields {cap slew fanout} -digits 1 \
  > $report_dir/eco2_before.rpt

# cells as they stand, fill aside
proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]
}

set before [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# faster cells on the reset paths
# The gates on the worst paths from rst_n to each of the three ports and to the worst
# register are the pin's buffers up to the clear pins, the branch from the last hold stage
# to the ports, and the core reset's tree to that register. Each takes the SLVT cell of
# its own size, which shares its layout but for the implant, so nothing moves and no wire
# changes.
set path_insts [dict create]
set path_nets [dict create]

proc collect_path {paths} {
  global path_insts path_nets
  set points [get_property [lindex $paths 0] points]
  foreach point $points {
    set pin [get_property $point pin]
    if {![string match */* [get_full_name $pin]] || [get_property $pin direction] ne "output"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      dict set path_nets [get_full_name $net] 1
    }
    set inst [get_cells -quiet -of_objects $pin]
    if {[llength $inst] && ![regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [get_property $inst ref_name]]} {
      dict set path_insts [get_full_name $inst] 1
    }
  }
}

foreach output $eco_outputs {
  collect_path [find_timing_paths -from [get_ports rst_n] -to [get_ports $output] -path_delay max]
}
collect_path [find_timing_paths -from [get_ports rst_n] -to [all_registers -data_pins] \
  -path_delay max -sort_by_slack]
lappend report "path nets: [lsort [dict keys $path_nets]]"

proc fast_master {name} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $name {_ASAP7_75t_SL}]
}

# A faster cell also shortens the other paths through it, some of which are timed for
# hold (the port registers' outputs, the core reset's tree), so a swap that leaves one of
# them under the flow's hold margin is taken back.
proc hold_slack {name} {
  set paths [find_timing_paths -through [get_pins -of_objects [get_cells $name] -filter "direction == output"] \
    -path_delay min]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
}

foreach name [lsort [dict keys $path_insts]] {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set master [$inst getMaster]
  set fast [$db findMaster [fast_master [$master getName]]]
  if {$fast eq "NULL" || $fast eq $master} continue
  $inst swapMaster $fast
  set slack [hold_slack $name]
  if {$slack < $hold_margin} {
    $inst swapMaster $master
    lappend report [format "kept    %s %s: hold slack %.1f ps as SLVT" $name [$master getName] $slack]
  }
}
reset_paths swapped

# buffers, only if the swaps fall short
# Repair may then buffer the nets of those paths, with every cell and every other net
# held. The router takes up every net that changes from here on, the held clock gates'
# enables among them, so it runs only in this case.
set buffered [expr {$worst_slack < $eco_reset_margin}]
if {$buffered} {
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -start_incremental
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  foreach name [dict keys $path_nets] {
    unset_dont_touch [get_nets $name]
  }
  repair_timing -setup -setup_margin $eco_reset_margin -skip_last_gasp -skip_buffer_removal \
    -skip_pin_swap -skip_gate_cloning
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]
  reset_paths repaired
}
restore_held_gates $held

# what changed
# A cell that only changed threshold in place keeps its wires.
set changed {}
set swapped {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[dict get $before $name] ne $now} {
    if {[lrange [dict get $before $name] 1 end] eq [lrange $now 1 end]
        && [fast_master [lindex [dict get $before $name] 0]] eq [fast_master [lindex $now 0]]} {
      lappend swapped $inst
    } else {
      lappend changed $inst
    }
  }
}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    lappend report "removed $name ([lindex [dict get $before $name] 0])"
  }
}
foreach inst $swapped {
  lappend report "swapped [$inst getName] [lindex [dict get $before [$inst getName]] 0] -> [[$inst getMaster] getName]"
}

# placement and routing of new buffers
# Fill is taken out, every other cell is locked where it stands, and the nets of the new
# cells lose their wires and are routed again with every net that the router took up.
remove_fillers
if {$buffered} {
  foreach inst [$block getInsts] {
    if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  foreach inst $changed {
    set box [$inst getBBox]
    lappend report "added   [$inst getName] ([[$inst getMaster] getName]) at [microns [$box xMin]] [microns [$box yMin]]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
  }
  global_route -end_incremental -guide_file $build_dir/route.guide
  detailed_route -output_drc $report_dir/eco2_drc.rpt \
    -droute_end_iter 64 -or_seed 1 -save_guide_updates -verbose 1
}

# Every signal net must still have its wires.
set open_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}
lappend report "[llength $swapped] cells swapped to SLVT, [llength $changed] added, [llength $open_nets] nets without wires"
write_report $report_dir/eco2.rpt [join $report \n]
puts [join $report \n]
if {[llength $open_nets] > 0} {
  error "nets without wires after the ECO: [lrange $open_nets 0 19]"
}

# fill, final database, DEF and netlist
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 6_final
write_def $build_dir/6_final.def
set physical {}
foreach master [concat {*}[lmap lib [$db getLibs] {$lib getMasters}]] {
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {$signals == 0 && ![$master isBlock]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $build_dir/6_final.v
