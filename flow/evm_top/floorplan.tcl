# evm_top floorplan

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
# From the north: the four slices in one row, the spine channel, then the band of one
# blacklist bank's height with its rows below. Gaps are rounded to the row and site grids.
set slices [macros_of evm_slice]
set banks [macros_of fakeram7_2048x39]
set slice_master [[lindex $slices 0] getMaster]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set bank_master [[lindex $banks 0] getMaster]
set bank_length [microns [$bank_master getHeight]]
set bank_depth [microns [$bank_master getWidth]]

set die_width [expr {2 * $edge_margin + 4 * $slice_width + 3 * $channel}]
set bank_y [expr {$row_margin + $band_rows}]
set bank_top [expr {$bank_y + $bank_depth}]
set slice_y [snap [expr {$bank_top + 12.0 - $row_margin}] 0.27 down]
set slice_y [expr {$slice_y + $row_margin}]
set die_height [expr {$slice_y + $slice_height + $row_margin}]
set core_top [expr {$die_height - $row_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_margin $die_width $core_top]
source [kit_file openRoad make_tracks.tcl]

# slices
foreach inst $slices index {0 1 2 3} {
  set x [expr {$edge_margin + $index * ($slice_width + $channel)}]
  place_macro_at $inst $x $slice_y R0
}

# blacklist banks
# Both lie east-west against the spine with their pins, which are on one long edge, facing
# it. The read data pins fill one end of that edge, and the compare behind them is the
# critical path, so both banks turn that end to the centre: bank 0 mirrored (MYR90) and
# bank 1 turned (R270). Address and clock pins are at the outer ends.
set bank_x [list $bank_margin [expr {$die_width - $bank_margin - $bank_length}]]
foreach inst $banks x $bank_x orientation {MYR90 R270} {
  place_macro_at $inst $x $bank_y $orientation
}

# M4 along the banks' pin edges
# The banks' run-time LEF leaves a 96 nm strip along the pin edge free of obstruction, so
# that vias from M5 can reach the pins. M4 is blocked there again but for a window of
# 0.4 um around each pin, so no wire runs along the inside of a bank.
set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
set window [dbu 0.2]
foreach inst $banks {
  set box [$inst getBBox]
  set top [$box yMax]
  set centres {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {[$pin yMax] != $top} {
      error "[$iterm getName] is not on the pin edge of [$inst getName]"
    }
    lappend centres [expr {([$pin xMin] + [$pin xMax]) / 2}]
  }
  set left [$box xMin]
  foreach centre [lsort -integer $centres] {
    odb::dbObstruction_create $block $m4 $left [expr {$top - [dbu 0.096]}] [expr {$centre - $window}] $top
    set left [expr {$centre + $window}]
  }
  odb::dbObstruction_create $block $m4 $left [expr {$top - [dbu 0.096]}] [$box xMax] $top
}

# clock gates
# The five group gates sit together at the centre of the band, so that the root of clk
# from the south edge reaches them over equal distances and the slices' branches start
# from one point.
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_test_ctrl.u_cg_*.u_cell} [$inst getName]]} {
    lappend gates $inst
  }
}
set centre_x [expr {$die_width / 2}]
set gate_row [lindex [[ord::get_db_block] getRows] 10]
set site_width [[$gate_row getSite] getWidth]
set x [expr {[dbu $centre_x] - [llength $gates] * [dbu 0.6]}]
foreach gate [lsort -command compare_names $gates] {
  set x [expr {($x / $site_width) * $site_width}]
  $gate setOrient [$gate_row getOrient]
  $gate setLocation $x [[$gate_row getBBox] yMin]
  $gate setPlacementStatus FIRM
  set x [expr {$x + [[$gate getMaster] getWidth] + [dbu 0.6]}]
}

# channels beside the slices
# A cell in a channel beside a slice can reach the rest of the top only down that channel,
# since the slices leave no horizontal track below M7. The placer does not see that, so
# these channels are closed to global placement by soft blockages. Their rows keep their
# taps and fill.
set block [ord::get_db_block]
set edges [list 0]
foreach inst $slices {
  set box [$inst getBBox]
  lappend edges [$box xMin] [$box xMax]
}
lappend edges [dbu $die_width]
foreach {left right} $edges {
  set blockage [odb::dbBlockage_create $block $left [dbu $slice_y] $right [dbu $die_height]]
  $blockage setSoft
}

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_keepout -halo_width_y $macro_keepout
set short_taps [add_short_row_taps $tap_distance]

# power grid
# Rails on M1 and M2 with M5 and M6 straps, as in the slice, then M7 straps over the whole
# die, which also join the slices' M6 pins, M8 across, and M9 under the bump columns.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}[pdn_strap_args $strap_m5]
add_pdn_stripe -grid core -layer M6 {*}[pdn_strap_args $strap_m6]
add_pdn_stripe -grid core -layer M7 {*}[pdn_strap_args $strap_m7]
add_pdn_stripe -grid core -layer M8 {*}[pdn_strap_args $strap_m8]

# M9 straps under the bumps' footprints, from the file that sign-off reads for its sources
set handle [open $bump_file]
set bump_text [read $handle]
close $handle
if {![regexp {for a die of ([\d.]+) x ([\d.]+) um} $bump_text -> bump_width bump_height]
    || abs($bump_width - $die_width) > 0.001 || abs($bump_height - $die_height) > 0.001} {
  error "$bump_file is for another outline: rerun tclsh flow/evm_top/bumps.tcl [format %.3f $die_width] [format %.3f $die_height] > $bump_file"
}
set bump_columns [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  regexp "sources.$net = \\\[(.*?)\n\\\]" $bump_text -> points
  foreach {- x} [regexp -all -inline {\["M9", ([\d.]+),} $points] {
    if {$x ni [dict get $bump_columns $net]} {
      dict lappend bump_columns $net $x
    }
  }
}
dict for {net columns} $bump_columns {
  foreach x $columns {
    add_pdn_stripe -grid core -layer M9 -nets $net -width $strap_m9_width \
      -offset $x -pitch $die_width -number_of_straps 1
  }
}

# Cut pitches above M6 keep pdngen's via arrays within the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The south halo is one row short of the keep-out, so that the straps still reach the rail
# on top of the last row under a slice. With the full halo that rail (VSS) was fed only
# along M1 and M2 from the channels, and dropped 45 mV at peak under slice 1.
set south_halo [expr {$macro_keepout - 0.27}]
define_pdn_grid -name slices -macro -cells evm_slice -voltage_domains CORE \
  -halo [list $macro_keepout $south_halo $macro_keepout $macro_keepout]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# The banks' M4 supply bars run north-south once the bank is turned, so the M6 straps
# across them make the connection.
define_pdn_grid -name banks -macro -cells fakeram7_2048x39 -voltage_domains CORE \
  -halo [lrepeat 4 $macro_keepout]
add_pdn_connect -grid banks -layers {M4 M6}
pdngen

# every bump column has its strap, centred under it
foreach net {VDD VSS} {
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend centres [format %.3f [microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
      }
    }
  }
  foreach x [dict get $bump_columns $net] {
    if {[format %.3f $x] ni $centres} {
      error "no M9 strap of $net under the bumps at x $x (M9 centres: [lsort -unique -real $centres])"
    }
  }
}

# pins
# Select port down the channel between slice 1 and slice 2 on the north edge, feedback,
# clock and reset at the south centre, register port and scan on the west edge below the
# slices.
set channel_low [expr {$edge_margin + 2 * $slice_width + $channel + $macro_keepout}]
set channel_high [expr {$edge_margin + 2 * $slice_width + 2 * $channel - $macro_keepout}]
place_edge_pins [ordered_ports {sel_valid sel_dest* sel_ready sel_resp_valid sel_resp_slot* sel_resp_value*}] \
  top $pin_layer_vertical [list $channel_low $channel_high]

place_edge_pins [ordered_ports {fb_valid fb_kind* fb_slot* fb_dest*}] \
  bottom $pin_layer_vertical [list [expr {$centre_x - 40}] [expr {$centre_x - 4}]]
place_edge_pins [ordered_ports {clk rst_n}] \
  bottom $pin_layer_vertical [list [expr {$centre_x - 2}] [expr {$centre_x + 2}]]
place_edge_pins [ordered_ports {fb_ready}] \
  bottom $pin_layer_vertical [list [expr {$centre_x + 4}] [expr {$centre_x + 8}]]

place_edge_pins [ordered_ports {reg_clk reg_rst_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*
                                 test_mode scan_en scan_in* scan_out*}] \
  left $pin_layer_horizontal [list 1.0 [expr {$slice_y - 1.0}]]

set report "outline [format %.3f $die_width] x [format %.3f $die_height] um\n"
append report "slices at y [format %.3f $slice_y], spine [format %.3f [expr {$slice_y - $bank_top}]] um\n"
append report "banks at y [format %.3f $bank_y], band centre [format %.3f [expr {[lindex $bank_x 1] - [lindex $bank_x 0] - $bank_length}]] um\n"
append report "scan flops $swapped\n"
append report "short-row taps $short_taps"
write_report $report_dir/2_floorplan.rpt $report
puts $report

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
save_stage 2_floorplan
