# CI gate on the global placement: openroad flow/lib/ci_check.tcl, with BLOCK set
# Fails on a constraint that matches nothing, an unconstrained endpoint, an illegal
# macro or a supply pin off the grid.

source [file join flow $::env(BLOCK) setup.tcl]
source [file join $flow_root lib flow.tcl]
start_session
set failures {}

read_db $build_dir/3_1_global.odb
read_timing_views $corners
set_cell_restrictions

# queries in the SDC that match nothing
# The SDC runs at global level, so the global query commands are wrapped while it is read.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query {}
  proc ::$query {args} [string map [list QUERY $query] {
    set result [::sta::QUERY {*}$args]
    if {![llength $result] && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $result
  }]
}
read_sdc $flow_sdc
foreach query $queries {
  rename ::$query {}
  namespace eval :: [list namespace import ::sta::$query]
}
foreach item $unmatched {
  lappend failures "sdc: $item matches nothing"
}

# endpoints without a check, and other holes in the constraints
set_parasitic_estimates
estimate_parasitics -placement
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
        -generated_clocks]} {
  lappend failures "sdc: check_setup found unconstrained or unclocked logic"
}

# macros
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [macro_instances]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] <= 0} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# supply pins
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 20} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_pins > 20} {
  lappend failures "[expr {$open_pins - 20}] more supply pins off the grid"
}
# Cells are not legal yet, so only the grid and the fixed instances are traced.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid: $net fails check_power_grid ($message)"
  }
}

write_report $report_dir/ci_check.rpt [join [concat [list "$design: [llength $failures] failures"] $failures] \n]
puts [exec cat $report_dir/ci_check.rpt]
if {[llength $failures]} {
  exit 1
}
