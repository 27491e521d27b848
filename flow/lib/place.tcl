# Electrical repair, detailed placement and the placed timing report: openroad flow/lib/place.tcl

source [file join flow $::env(BLOCK) setup.tcl]
source [file join $flow_root lib flow.tcl]
start_session
open_stage 3_1_global
estimate_parasitics -placement

# ports and electrical rules
# Timing-driven global placement leaves its repair buffers in, which string a high-fanout
# net into a chain of dozens of buffers across the top (scan_en took 3.8 ns to slice 3).
# Where place_rebuffer is set, they are removed, and the nets are buffered again as trees.
restrict_fast_cells 1
set gain_args {}
if {[info exists place_rebuffer] && $place_rebuffer} {
  remove_buffers
  set gain_args {-buffer_gain 4.0}
}
buffer_ports
repair_design -slew_margin 10 -cap_margin 10 {*}$gain_args

# setup, SLVT allowed
if {$place_repair_setup} {
  restrict_fast_cells 0
  repair_timing -setup -setup_margin 10 -skip_last_gasp
}

# legal placement
# Buffers that repair drops over a blacklist bank can be 20 um from a free row, so they
# may move further than the default allows.
detailed_placement -max_displacement {1000 200}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 3_place ss
report_cell_usage -file $report_dir/3_place_cells.rpt
write_report $report_dir/3_place_vt.rpt [vt_mix]
report_design_area

# Cells added by repair need their supply pins joined to the grid.
global_connect
save_stage 3_place
