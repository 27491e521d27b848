# ECO 1 on release 1.1's routed top: openroad flow/evm_top_eco1/eco1.tcl, with BLOCK=evm_top_eco1

source [file join flow $::env(BLOCK) setup.tcl]
source [file join $flow_root lib flow.tcl]
start_session $route_threads

read_db $eco_start
set block [ord::get_db_block]
set db [ord::get_db]

# The router records every change from here on, so that only touched nets are routed again.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# cell functions
# A function is the cell's name without drive and threshold, so AND2x4 and AND2x2 are
# alike. Buffers pass a net on unchanged, and the cone is matched through them.
proc function_of {master_name} {
  return [regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master_name {}]
}

proc is_buffer {master_name} {
  return [regexp {^(BUF|HB[0-9])} [function_of $master_name]]
}

proc is_leaf_master {master} {
  return [expr {[$master isBlock] || [$master isSequential]
                || [regexp {^(ICG|DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]}]
}

# Gates whose inputs may be exchanged are compared with their input nets sorted.
proc symmetric {function} {
  return [regexp {^(AND|OR|NAND|NOR|XOR|XNOR)[0-9]$} $function]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend found $iterm
    }
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# the net ahead of any buffers
proc root_of {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![is_buffer [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[lindex [input_iterms $inst] 0] getNet]
  }
}

# a net and every net that buffers copy it to
proc copies_of {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [is_buffer [[$inst getMaster] getName]]} {
        set out [output_iterm $inst]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $nets
}

proc signature {inst} {
  set function [function_of [[$inst getMaster] getName]]
  set inputs {}
  foreach iterm [input_iterms $inst] {
    set net [$iterm getNet]
    set root [expr {$net eq "NULL" ? "-" : [[root_of $net] getName]}]
    lappend inputs [list [[$iterm getMTerm] getName] $root]
  }
  if {[symmetric $function]} {
    set inputs [lsort [lmap item $inputs {lindex $item 1}]]
  } else {
    set inputs [lsort -index 0 $inputs]
  }
  return [list $function $inputs]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# patched netlist
# Yosys writes one connection a line. An escaped name loses its backslash and trailing
# space in the database, and an instance name keeps its brackets escaped there.
proc netlist_name {text} {
  return [string trim [regsub {^\\} [string trim $text] {}]]
}

proc layout_instance_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set handle [open $eco_netlist]
set cells [dict create]
set drivers [dict create]
set current {}
while {[gets $handle line] >= 0} {
  if {[regexp {^\s+([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_]+)\s*\($} $line -> master name]} {
    set current [netlist_name $name]
    dict set cells $current master $master
    dict set cells $current pins {}
  } elseif {$current ne {} && [regexp {^\s*\.(\w+)\((.*)\),?$} $line -> pin net]} {
    dict with cells $current {
      lappend pins $pin [netlist_name $net]
    }
  } elseif {[regexp {^\s*\);} $line]} {
    set current {}
  }
}
close $handle

dict for {name cell} $cells {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} continue
  foreach {pin net} [dict get $cell pins] {
    set mterm [$master findMTerm $pin]
    if {$mterm ne "NULL" && [$mterm getIoType] eq "OUTPUT"} {
      dict set drivers $net [list $name $pin]
    }
  }
}
puts "patched netlist: [dict size $cells] cells"

# cones of the changed outputs
# The fan-in cone of every output that the patch changes is copied from the patched
# netlist into the routed database. Each cone runs back to registers, macros and input
# ports, its leaves, which keep their names in the layout. Gates are listed inputs first.
set gates {}
set leaves [dict create]

proc collect {net} {
  global cells drivers db gates leaves
  if {![dict exists $drivers $net]} {
    dict set leaves $net [list port $net]
    return
  }
  lassign [dict get $drivers $net] name pin
  set master [$db findMaster [dict get $cells $name master]]
  if {[is_leaf_master $master]} {
    dict set leaves $net [list pin $name $pin]
    return
  }
  if {$name in $gates} return
  foreach {input source} [dict get $cells $name pins] {
    if {[[$master findMTerm $input] getIoType] eq "INPUT" && ![dict exists $leaves $source]} {
      collect $source
    }
  }
  lappend gates $name
}

foreach output $eco_outputs {
  collect $output
}
puts "cones of [join $eco_outputs {, }]: [llength $gates] gates, [dict size $leaves] leaves"

# leaves in the layout
set mapped [dict create]
dict for {net leaf} $leaves {
  if {[lindex $leaf 0] eq "port"} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
      error "cone leaf $net is neither a register nor an input port of the layout"
    }
    dict set mapped $net [$bterm getNet]
  } else {
    lassign $leaf kind name pin
    set inst [$block findInst [layout_instance_name $name]]
    if {$inst eq "NULL"} {
      error "register $name of the patched netlist is not in the layout"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "register $name has no net on $pin in the layout"
    }
    dict set mapped $net [$iterm getNet]
  }
}

# layout gates by function and input roots, for reuse
# A gate that drives a buffer tree is not reused, since a new load on the tree would put
# the tree's insertion delay into the new path. The core reset's tree takes about 420 ps
# at SS from its root to the dispatcher's leaves.
set existing [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [is_leaf_master $master]} continue
  set out [output_iterm $inst]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
  if {[llength [copies_of [$out getNet]]] > 1} continue
  set key [signature $inst]
  if {![dict exists $existing $key]} {
    dict set existing $key $inst
  }
}

# Each output's cone replaces the gate that drives the output's buffers today.
set replaced [dict create]
foreach output $eco_outputs {
  set port_net [[$block findBTerm $output] getNet]
  set net [root_of $port_net]
  dict set replaced $output [list $net [[driver_of $net] getInst]]
}

# A new gate that replaces one takes the drive nearest to the old gate's, from the cells
# that the flow may use, so that the long nets to the port buffers keep their drivers.
proc drive_of {master_name} {
  regexp {x([0-9]*)(p[0-9]+)?f?_ASAP7} $master_name -> whole fraction
  set value [expr {$whole eq "" ? 0 : $whole}]
  if {$fraction ne ""} {
    set value [expr {$value + double("0.[string range $fraction 1 end]")}]
  }
  return $value
}

proc master_like {synthesized replaced_name} {
  global db dont_use_cells
  regexp {_ASAP7_75t_[A-Z]+$} $synthesized flavour
  set function [function_of $synthesized]
  set wanted [drive_of $replaced_name]
  set best $synthesized
  set best_gap {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[function_of $name] ne $function || ![string match *$flavour $name]} continue
      set barred 0
      foreach pattern $dont_use_cells {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {$barred} continue
      set gap [expr {abs([drive_of $name] - $wanted)}]
      if {$best_gap eq {} || $gap < $best_gap} {
        set best $name
        set best_gap $gap
      }
    }
  }
  return $best
}

# gates of the cone
# A gate is reused when the layout has its function on the same input roots. A new gate
# goes where the gate that it replaces stands, or else among the cells that drive its
# inputs, and each input takes the copy of its net whose driver is nearest.
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}
set added {}
set reused {}
set report {}
set index 0
foreach name $gates {
  set master_name [dict get $cells $name master]
  set output_net {}
  set inputs {}
  foreach {pin net} [dict get $cells $name pins] {
    if {[[[$db findMaster $master_name] findMTerm $pin] getIoType] eq "OUTPUT"} {
      set output_net $net
    } else {
      lappend inputs $pin $net
    }
  }

  if {[is_buffer $master_name]} {
    dict set mapped $output_net [dict get $mapped [lindex $inputs 1]]
    continue
  }

  set function [function_of $master_name]
  set roots {}
  foreach {pin net} $inputs {
    lappend roots [list $pin [[root_of [dict get $mapped $net]] getName]]
  }
  if {[symmetric $function]} {
    set key [list $function [lsort [lmap item $roots {lindex $item 1}]]]
  } else {
    set key [list $function [lsort -index 0 $roots]]
  }
  if {[dict exists $existing $key]} {
    set inst [dict get $existing $key]
    dict set mapped $output_net [[output_iterm $inst] getNet]
    lappend reused $inst
    lappend report "reused  [format %-16s $name] as [$inst getName] ([[$inst getMaster] getName])"
    continue
  }

  set target {}
  if {[dict exists $replaced $output_net]} {
    lassign [dict get $replaced $output_net] target_net target
    set master_name [master_like $master_name [[$target getMaster] getName]]
    set centre [centre_of $target]
    set location [$target getLocation]
    set orient [$target getOrient]
    set inst_name ${eco_prefix}_$output_net
  } else {
    set points {}
    foreach {pin net} $inputs {
      set driver [driver_of [root_of [dict get $mapped $net]]]
      if {$driver ne "NULL"} {
        lappend points [centre_of [$driver getInst]]
      }
    }
    set centre [list [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points])}] \
                     [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points])}]]
    set location $centre
    set orient R0
    set inst_name ${eco_prefix}_[incr index]
  }

  set inst [odb::dbInst_create $block [$db findMaster $master_name] $inst_name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED

  foreach {pin net} $inputs {
    set best [dict get $mapped $net]
    set best_distance {}
    foreach copy [copies_of [root_of [dict get $mapped $net]]] {
      set driver [driver_of $copy]
      if {$driver eq "NULL"} continue
      set gap [distance $centre [centre_of [$driver getInst]]]
      if {$best_distance eq {} || $gap < $best_distance} {
        set best $copy
        set best_distance $gap
      }
    }
    [$inst findITerm $pin] connect $best
  }
  if {$target ne {}} {
    [output_iterm $target] disconnect
    set net $target_net
  } else {
    set net [odb::dbNet_create $block ${inst_name}_out]
  }
  [output_iterm $inst] connect $net
  dict set mapped $output_net $net
  lappend added $inst
  lappend report "added   [format %-16s $name] as $inst_name ($master_name)"
}

# dead gates
# A gate whose output has no load any more is removed, and so on back through its inputs.
set touched [dict create]
set removed {}
set candidates [lmap item [dict values $replaced] {lindex $item 1}]
while {[llength $candidates] > 0} {
  set inst [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  if {$inst in $removed || $inst in $added || [is_leaf_master [$inst getMaster]]} continue
  set out [output_iterm $inst]
  if {$out ne "NULL" && [$out getNet] ne "NULL" && [llength [[$out getNet] getITerms]] > 1} continue
  if {$out ne "NULL" && [$out getNet] ne "NULL" && [llength [[$out getNet] getBTerms]] > 0} continue
  foreach iterm [input_iterms $inst] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    dict set touched [$net getName] $net
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      lappend candidates [$driver getInst]
    }
  }
  lappend removed [$inst getName]
  lappend report "removed [$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
}

# repair of the new nets
# Every net of the start is held, so repair sizes the new gates and buffers only the nets
# that they drive, on estimates from their placement.
read_timing_views $corners
set_cell_restrictions
set_parasitic_estimates
set ::clock_tree_built 1
set held [free_held_gates constraints/$design.func.sdc]
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
read_sdc constraints/$design.func.sdc
estimate_parasitics -placement
set new_nets {}
foreach inst $added {
  lappend new_nets [[output_iterm $inst] getNet]
}
set_dont_touch [get_nets *]
foreach net $new_nets {
  unset_dont_touch [get_nets [$net getName]]
}
repair_design -slew_margin $eco_slew_margin -cap_margin 10
unset_dont_touch [get_nets *]
restore_held_gates $held

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend added $inst
  }
}

# placement
# Every cell of the start is locked where it stands. Fill is taken out, so that the new
# cells find free sites wherever repair put them, and the rows are filled again after
# routing. Fill is named by row and site, so every gap that no new cell takes gets back
# the same fill cells.
foreach inst $added {
  lappend report "new     [$inst getName] ([[$inst getMaster] getName]) at [lmap value [$inst getLocation] {microns $value}]"
}
remove_fillers
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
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

foreach inst $added {
  set box [$inst getBBox]
  lappend report "placed  [$inst getName] ([[$inst getMaster] getName]) at [microns [$box xMin]] [microns [$box yMin]]"
}

# routing
# Every net on a pin of a new gate, and every net that a removed gate let go of, loses
# its wires and is routed again.
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
lappend report "[llength $added] cells added, [llength $reused] reused, [llength $removed] removed"
lappend report "[dict size $touched] nets routed again: [lsort [dict keys $touched]]"
write_report $report_dir/eco1.rpt [join $report \n]
puts [join $report \n]

global_route -end_incremental -guide_file $build_dir/route.guide
detailed_route -output_drc $report_dir/eco1_drc.rpt \
  -droute_end_iter 64 -or_seed 1 -save_guide_updates -verbose 1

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
