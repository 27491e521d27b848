# Global placement and scan stitching: openroad flow/lib/global_place.tcl, with BLOCK set

source [file join flow $::env(BLOCK) setup.tcl]
source [file join $flow_root lib flow.tcl]
source [file join $flow_root lib scan.tcl]
start_session
open_stage 2_floorplan

# target density
# A level that gives a margin takes its density from the floorplan: the padded area of
# its cells over the rows' area, plus that margin, so that the cells spread over every
# free row instead of packing to a fixed density and leaving rows empty.
set block [ord::get_db_block]
if {[info exists place_density_margin]} {
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} continue
    set cell_area [expr {$cell_area + double([$master getWidth] + 2 * $site_width) * [$master getHeight]}]
  }
  set place_density [format %.3f [expr {$cell_area / $row_area + $place_density_margin}]]
  puts "padded cells [format %.0f [expr {$cell_area / 1e6}]] um2 over rows of [format %.0f [expr {$row_area / 1e6}]] um2, density $place_density"
}

# registers placed beside the pin they drive
# Each listed macro pin's driver, a register, is put under the pin and held there
# through global placement, so that the wire from it is a few microns, and detailed
# placement makes it legal. The kit's flops have only QN, so synthesis puts an inverter
# after the register, and it moves too.
proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return {}
}

set pinned {}
if {[info exists pin_registers]} {
  foreach pin_name $pin_registers {
    lassign [split $pin_name /] inst_name term_name
    set iterm [[$block findInst $inst_name] findITerm $term_name]
    set moved [list [driver_of $iterm]]
    if {[lindex $moved 0] ne {} && [string match INV* [[[lindex $moved 0] getMaster] getName]]} {
      foreach input [[lindex $moved 0] getITerms] {
        if {[$input isInputSignal]} {
          lappend moved [driver_of $input]
        }
      }
    }
    set register [lindex $moved end]
    if {$register eq {} || ![[$register getMaster] isSequential]} {
      error "$pin_name is not driven by a register"
    }
    set pin_box [$iterm getBBox]
    set x [$pin_box xCenter]
    set y [expr {[$pin_box yMin] - [dbu $pin_register_offset]}]
    foreach inst $moved {
      set master [$inst getMaster]
      set x [expr {$x - [$master getWidth]}]
      $inst setLocation $x [expr {$y - [$master getHeight]}]
      $inst setPlacementStatus FIRM
      lappend pinned $inst
      puts "[$inst getName] placed at [microns $x] [microns [expr {$y - [$master getHeight]}]] under $pin_name"
    }
  }
}

global_placement -density $place_density -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1

foreach inst $pinned {
  $inst setPlacementStatus PLACED
}

# scan chains by location
set chains [chain_count_from_package $package_file $scan_chains_name]
set lengths [stitch_scan_chains $chains $scan_band]
write_chain_report $report_dir/3_scan_chains.rpt $lengths
puts [exec cat $report_dir/3_scan_chains.rpt]

# Cells added by repair need their supply pins joined to the grid.
global_connect
save_stage 3_1_global
