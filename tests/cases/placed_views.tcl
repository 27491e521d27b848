# Netlist and estimated parasitics of a placed database, laid out as a sign-off run's
# BLOCK=evm_slice DB=... OUT=... openroad -exit tests/cases/placed_views.tcl

source [file join flow $::env(BLOCK) setup.tcl]
source [file join $flow_root lib flow.tcl]
read_db $::env(DB)
read_timing_views ss
read_sdc $flow_sdc
set_parasitic_estimates

# Clock nets are estimated only once their clocks are propagated.
set_propagated_clock [all_clocks]
file mkdir $::env(OUT)/parasitics $::env(OUT)/layout
estimate_parasitics -placement -spef_file $::env(OUT)/parasitics/SS.spef

# Placement estimates have one set of wire figures, so the fast corner takes the same file.
file copy -force $::env(OUT)/parasitics/SS.spef $::env(OUT)/parasitics/FF.spef

set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE"} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(OUT)/layout/final.v
