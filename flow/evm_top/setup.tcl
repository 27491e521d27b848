# evm_top settings

set flow_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_root lib kit.tcl]

set design evm_top
set build_dir build/evm_top
set report_dir $build_dir/reports

# sources and constants
# The slices are black boxes here, with the ports of their RTL.
set rtl_list flow/evm_top/sources.f
set blackboxes {evm_slice}
# The slice's SRAM wrapper is parsed, though not elaborated, so its macro must be known.
set synth_macro_liberty [list [kit_macro_liberty fakeram7_2048x39] [kit_macro_liberty fakeram_256x64]]
set package_file rtl/evm_pkg.sv

# libraries and corners
set slice_dir build/evm_slice
set synth_vts {R L}
set cell_vts {R L SL}
set corners {ss ff}
set macro_names {fakeram7_2048x39 evm_slice}
# The banks' LEF is the flow's run-time copy (flow/views/bank_lef.tcl).
set macro_lefs [list build/views/fakeram7_2048x39.lef $slice_dir/evm_slice.lef]
set macro_liberty [dict create]
foreach corner {ss ff tt} {
  dict set macro_liberty $corner [list [kit_macro_liberty fakeram7_2048x39] $slice_dir/evm_slice_$corner.lib]
}

# clock
set clock_port clk
set clock_period 909

# constraints
set flow_sdc constraints/evm_top.flow.sdc
# input edge limit in the top's timing views, as in its model SDC
set view_input_edge 20

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# floorplan
# Channels are multiples of 0.432 um, the common pitch of the sites and the M5 tracks, so
# that every slice lands on the same grid.
set channel 11.664
set edge_margin 6.048
set bank_margin 6.048
set band_rows 11.61
set row_margin 0.27
set macro_keepout 1.08
set bump_file flow/evm_top/bumps.toml

# power grid
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# M7 pairs every 5.4 um, twice the first layout's, give each slice about 19 taps a net
# from M7 onto its M6 pins.
set strap_m7 {width 0.544 spacing 2.156 pitch 5.4 offset 2.0}
# M8 and M9 carry nothing but the supply, so both are as wide as the deck allows (2 um,
# 1 um apart): M8 pairs every 6 um carry the current across to the bump columns, and
# three M9 straps under each bump carry it along the column. pdngen drops a
# same-net M9 strap closer than about 4 um to another, so they stand 6 um apart.
set strap_m8 {width 2.0 spacing 1.0 pitch 6.0 offset 2.0}
set strap_m9_width 2.0

# taps
set tap_distance 25

# placement
# Packing the top logic tighter shortened the compare and reorder paths (WNS -160 ps against -188 at 0.55).
set place_density 0.75
# The slices' reset registers sit under their rst_n pins, in the spine.
set pin_registers {u_slice0/rst_n u_slice1/rst_n u_slice2/rst_n u_slice3/rst_n}
set pin_register_offset 1.0
set place_repair_setup 1
set place_rebuffer 1

# scan
set scan_chains_name TOP_SCAN_CHAINS
# The phase ring is no scan logic: it is what clocks the chains.
set scan_exclude {u_test_ctrl.*}
set scan_band 5.4
# The register port's flops run on reg_clk in func, and a scan port next to them would
# make an input or output cross between the clocks.
set scan_inner {u_reg_port.*}

# routing
set route_threads 8
set route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
set hold_margin 10
# On the routed wires the scan_in paths into the slices keep 20 ps more hold margin in
# shift: with the common 10 ps, one came out 14 ps short at SS after the later sessions.
# A 30 ps margin on every shift path instead put 2,060 hold buffers on shared nets, and
# func setup lost up to 17 ps through them.
set scan_in_hold_extra 20
# The routed ECO repairs setup in capture too, since paths from the register port into
# the core are timed at speed only there, and keeps more setup and slew margin than the
# slice, since the router's patches on the top moved setup by up to 22 ps and slew by 18.
set eco_capture_setup 1
set eco_setup_margin 15
set eco_slew_margin 20
# Removing a buffer on the routed top stopped setup repair with RSZ-0074 (a net whose
# global route reached 1 of its 10 pins), so the top's ECO sizes and swaps only.
set eco_setup_options {-skip_buffer_removal}
# Fill comes in every threshold flavour, since a gap takes the implant of its neighbours.
set fill_cells {}
foreach vt {R L SL} {
  foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells [kit_cell_name $base $vt]
  }
}

# clock
set trunk_stages 4
set trunk_buffer BUFx12f_ASAP7_75t_R
set tree_root_buffer BUFx12f_ASAP7_75t_R
set tree_buffers {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
# Smaller leaf clusters keep the clock-pin slew under 60 ps at TT (77 ps with 20 sinks over 50 um).
set sink_cluster_size 12
set sink_cluster_diameter 30
set balance_buffer BUFx4f_ASAP7_75t_R
set balance_stage_ps 20
