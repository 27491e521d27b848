# Worst setup and hold of one level at one corner under a standalone SDC
# LEVEL=evm_top CORNER=ss SDC=... NETLIST=6_final.odb|evm_top.v SPEF=... [SLICE_LIBERTY=...]
#   openroad -exit -no_init scripts/sdc_timing.tcl, or sta -exit for a Verilog netlist
# CONSTRAINTS names a file for the timer's own write-out of what it read.

source [file join [file dirname [file normalize [info script]]] handoff_session.tcl]

foreach name {LEVEL CORNER SDC NETLIST SPEF} {
  if {![info exists ::env($name)]} {
    stop "set $name"
  }
}
set level $::env(LEVEL)
set corner [string tolower $::env(CORNER)]
set sdc $::env(SDC)
set netlist $::env(NETLIST)
set spef $::env(SPEF)
set macro_views {}
if {[info exists ::env(SLICE_LIBERTY)] && $::env(SLICE_LIBERTY) ne ""} {
  set macro_views [list $::env(SLICE_LIBERTY)]
}
need_files $sdc $netlist $spef

read_corner_liberty $corner $macro_views
if {[file extension $netlist] eq ".odb"} {
  read_db $netlist
} else {
  read_verilog $netlist
  link_design $level
}

# A standalone SDC asks the timer for no arrival, so the parasitics can follow it.
set gates [free_held_gates $sdc]
read_sdc $sdc
finish_constraints
read_spef $spef

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  stop "unread parasitic annotation report"
}

set slacks [worst_slacks]
lassign [dict get $slacks setup] setup setup_end
lassign [dict get $slacks hold] hold hold_end
puts [format "SLACK %s %s setup %.6f hold %.6f gates %d unannotated %d" $level $corner $setup $hold \
  [llength $gates] $unannotated]
puts "WORST setup $setup_end"
puts "WORST hold $hold_end"
if {[info exists ::env(CONSTRAINTS)]} {
  write_sdc -no_timestamp -digits 6 $::env(CONSTRAINTS)
}
