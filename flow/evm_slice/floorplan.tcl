# evm_slice floorplan

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root lib flow.tcl]
source [file join $flow_root lib scan.tcl]
source [file join $flow_root lib pins.tcl]
start_session
suppress_message PPL 70

read_cell_views
read_timing_views $corners
read_verilog $build_dir/1_synth.v
link_design $design
set_cell_restrictions

# scan flops
set swapped [swap_scan_flops scan_en $scan_exclude]

# outline
# The core takes the synthesized cells, scan flops included, and the SRAMs at the
# target utilization. The height is set for the top's aspect, and the width follows.
# One row is left free at the south and north edges, where the rails would lie on the
# die boundary and get no vias.
lassign [instance_areas] cell_area macro_area
set sram [lindex [macro_instances] 0]
set sram_width [microns [[$sram getMaster] getWidth]]
set sram_height [microns [[$sram getMaster] getHeight]]
set core_height [expr {$die_height - 2 * $row_margin}]
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set die_width [snap [expr {$core_area / $core_height}] 0.432]
set minimum_width [snap [expr {4 * $sram_width + 20}] 0.432]
if {$die_width < $minimum_width} {
  set die_width $minimum_width
}
set core_top [expr {$die_height - $row_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_margin $die_width $core_top]
source [kit_file openRoad make_tracks.tcl]

# SRAMs
# One row along the north edge in two facing pairs. The fakeram pins are all on the
# macro's west edge, so SRAMs 0 and 2 are mirrored: SRAM 0 at the west edge faces SRAM 1
# across the west gap, SRAMs 1 and 2 stand back to back at the centre, and SRAM 2 faces
# SRAM 3 at the east edge across the east gap.
# The row's bottom is rounded down to the M4 pitch, so that place_macro_at leaves the pins
# on their tracks without pushing the row past the core.
set srams [macro_instances]
set row_bottom [snap [expr {$core_top - $sram_height}] 0.048 down]
set centre_x [expr {$die_width / 2}]
set sram_x [list 0 [expr {$centre_x - $sram_width - $sram_centre_gap / 2}] \
  [expr {$centre_x + $sram_centre_gap / 2}] [expr {$die_width - $sram_width}]]
foreach inst $srams x $sram_x orientation {MY R0 MY R0} {
  place_macro_at $inst $x $row_bottom $orientation
}

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_keepout -halo_width_y $macro_keepout
set short_taps [add_short_row_taps $tap_distance]

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 {*}[pdn_strap_args $strap_m3]
add_pdn_stripe -grid core -layer M5 {*}[pdn_strap_args $strap_m5]
add_pdn_stripe -grid core -layer M6 {*}[pdn_strap_args $strap_m6]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M3 M6}
add_pdn_connect -grid core -layers {M5 M6}

# The SRAM supplies are M4 bars across the macro, joined by the M5 straps above them.
define_pdn_grid -name sram -macro -cells $macro_names -voltage_domains CORE \
  -halo [lrepeat 4 $macro_keepout]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# no supply strap over an SRAM's pins
set clear [dbu 1.0]
foreach inst [macro_instances] {
  set pin_edges {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    lappend pin_edges [$box xMin] [$box xMax]
  }
  set left [tcl::mathfunc::min {*}$pin_edges]
  set right [tcl::mathfunc::max {*}$pin_edges]
  foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
        if {[$box xMax] > $left - $clear && [$box xMin] < $right + $clear} {
          error "$net strap at x [microns [$box xMin]] lies over the pins of [$inst getName]"
        }
      }
    }
  }
}

# pins
# Every signal pin is on the south edge, in spine order:
# test and configuration inputs, the event port, clock and reset, then the outputs.
set pin_order {
  test_mode scan_en scan_in* cfg_* bist_start
  ev_valid ev_kind* ev_row* ev_slot* ev_tag* ev_stamp* ev_fresh_valid ev_fresh_clean ev_fresh_value*
  clk rst_n
  credit_return resp_valid resp_tag* resp_slot* resp_value*
  ret_valid ret_retired ret_refill ret_invalid ret_row* ret_slot* ret_stamp* ret_value*
  bist_busy bist_pass* scan_out*
}
set pin_span [list 2.0 [expr {$die_width - 2.0}]]
place_edge_pins [ordered_ports $pin_order] bottom $pin_layer $pin_span

set report "outline $die_width x $die_height um, core $die_width x $core_height um\n"
append report "cell area [format %.1f $cell_area] um2, macro area [format %.1f $macro_area] um2\n"
append report "utilization [format %.2f [expr {100 * ($cell_area + $macro_area) / ($die_width * $core_height)}]] %\n"
append report "scan flops $swapped\n"
append report "short-row taps $short_taps"
write_report $report_dir/2_floorplan.rpt $report
puts $report

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
save_stage 2_floorplan
