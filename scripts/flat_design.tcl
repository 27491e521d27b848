# Flat design of one level at one mode and corner, for flat_timing.tcl and clock_skew.tcl
#
# MODE and CORNER (SS or FF) are set by the caller, BLOCK defaults to evm_top, and SDC_DIR
# names the constraints (the hand-off's, in scripts/own_checks). TOP_VIEWS and
# SLICE_VIEWS are folders holding 6_final.v and 6_final.spef of each level, by default the
# build folder of the block's settings (build/evm_top, or build/evm_top_eco2 for the top
# after ECO 2) and build/evm_slice.

proc stop {message} {
  puts "ERROR $message"
  exit 2
}

# The flow's settings name the kit's views. They are read first, since they use some of
# the same variable names (corner). A block such as evm_top_eco2 is timed as its design.
set block [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "evm_top"}]
source [file join flow $block setup.tcl]
set level $design
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]

set views [dict create \
  evm_slice [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "build/evm_slice"}] \
  evm_top [expr {[info exists ::env(TOP_VIEWS)] ? $::env(TOP_VIEWS) \
    : ($level eq "evm_top" ? $build_dir : "build/evm_top")}]]
set levels [expr {$level eq "evm_top" ? {evm_slice evm_top} : {evm_slice}}]
foreach name $levels {
  foreach file {6_final.v 6_final.spef} {
    if {![file exists [file join [dict get $views $name] $file]]} {
      stop "missing [file join [dict get $views $name] $file]"
    }
  }
}
# A resolved SDC of the corner, as the hand-off holds it (scripts/resolve_sdc), comes first:
# its port delays count from the register that sign-off chose on the level alone. Read in
# the flat session, the mode's own SDC would choose among the slices' flops too, and time
# the ports from a register 50 ps earlier at the top.
set sdc [file join $sdc_dir $level.$mode.[string tolower $corner].sdc]
if {![file exists $sdc]} {
  set sdc [file join $sdc_dir $level.$mode.sdc]
}
if {![file exists $sdc]} {
  stop "missing $sdc"
}

# libraries of the corner, one corner per session
# The fast RVT view is a later release with arcs that the slow one lacks (1111), and some
# kit cells have timing groups on output pins (1212).
suppress_msg 1111 1212
set liberty [kit_cell_liberty [string tolower $corner] $cell_vts]
lappend liberty [kit_macro_liberty fakeram_256x64] [kit_macro_liberty fakeram7_2048x39]
foreach file $liberty {
  read_liberty $file
}

# With VIEWS=1 the top is timed as sign-off times it, each slice by its timing view of
# the corner, for the comparison with flat timing (boundary_slack.tcl).
set use_views [expr {[info exists ::env(VIEWS)] && $::env(VIEWS) && $level eq "evm_top"}]
if {$use_views} {
  set slice_view [file join [dict get $views evm_slice] evm_slice_[string tolower $corner].lib]
  if {![file exists $slice_view]} {
    stop "missing $slice_view"
  }
  read_liberty $slice_view
  set levels {evm_top}
}

# netlists, the slice's linked under every copy
foreach name $levels {
  read_verilog [file join [dict get $views $name] 6_final.v]
}
link_design $level

# parasitics, each slice copy from the slice's own extraction
# The kit has one set of extraction rules, so both corners read the same SPEF.
set slice_spef [file join [dict get $views evm_slice] 6_final.spef]
if {$level eq "evm_top"} {
  read_spef [file join [dict get $views evm_top] 6_final.spef]
  set copies [get_cells -quiet -filter "ref_name == evm_slice" *]
  if {[llength $copies] != 4} {
    stop "expected four evm_slice copies, found [llength $copies]"
  }
  if {!$use_views} {
    foreach copy $copies {
      read_spef -path [get_full_name $copy] $slice_spef
    }
  }
} else {
  read_spef $slice_spef
}

# Gates held open by the mode's case analysis are cut loose for this session, as the flow
# does (free_held_gates in flow/lib/flow.tcl).
source [file join $flow_root lib flow.tcl]
free_held_gates $sdc

# constraints of the mode, clocks propagated as after the tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# drivers without parasitics
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "unread parasitic annotation report: $annotation"
}
