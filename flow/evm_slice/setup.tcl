# evm_slice settings

set flow_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_root lib kit.tcl]

set design evm_slice
set build_dir build/evm_slice
set report_dir $build_dir/reports

# sources and constants
set rtl_list flow/evm_slice/sources.f
set blackboxes {}
set synth_macro_liberty [list [kit_macro_liberty fakeram_256x64]]
set package_file rtl/evm_pkg.sv

# libraries and corners
set synth_vts {R L}
set cell_vts {R L SL}
set corners {ss ff}
set macro_names {fakeram_256x64}
set macro_lefs [list [kit_macro_lef fakeram_256x64]]
set macro_liberty [dict create \
  ss [list [kit_macro_liberty fakeram_256x64]] \
  ff [list [kit_macro_liberty fakeram_256x64]] \
  tt [list [kit_macro_liberty fakeram_256x64]]]

# clock
set clock_port clk
set clock_period 909

# constraints
set flow_sdc constraints/evm_slice.flow.sdc
set model_sdc constraints/evm_slice.model.sdc
# input edge limit in the timing views, as in the constraints (plan, timing budgets)
set view_input_edge 60

# routing layers
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer M5

# floorplan
set target_utilization 0.53
# The height makes the top 4:1 with its channels at 12 um (plan, sizes and margins).
set die_height 68.58
set row_margin 0.27
set macro_keepout 2.16

# power grid
set rail_pitch 0.54
# The M5 offset keeps every strap pair at least a micron from the four SRAMs' pin edges,
# where a strap over the M4 pins leaves them no access. No offset clears the edges of
# SRAMs 1 and 2 when they abut, so they stand sram_centre_gap apart, and with the pin
# edges then at 16.72, 33.37, 68.15 and 84.8 um the offset 2.052 clears all four.
set sram_centre_gap 1.344
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 2.052}
# M3 pairs midway between the M5 pairs halve the run of the M2 rails to a strap, which
# took the drop at the gaps' clock buffers from 0.52% to under the slice's 0.5%. They stop
# at the SRAMs' halos, so they never come near the pins.
set strap_m3 {width 0.09 spacing 0.054 pitch 5.4 offset 4.761}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# taps
set tap_distance 25

# placement
# The density follows from the floorplan (flow/lib/global_place.tcl). A fixed 0.62 packed
# the logic into the south-west and left the south-east rows empty.
set place_density_margin 0.15
set place_repair_setup 1

# scan
set scan_chains_name SLICE_SCAN_CHAINS
set scan_exclude {}
set scan_band 5.4
set scan_inner {}

# routing
set route_threads 8
set route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2}
set hold_margin 10
# Fill comes in every threshold flavour, since a gap takes the implant of its neighbours.
set fill_cells {}
foreach vt {R L SL} {
  foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells [kit_cell_name $base $vt]
  }
}
