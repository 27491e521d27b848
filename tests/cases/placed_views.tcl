# Netlist and estimated parasitics of a placed database, laid out as the flow's final views
# BLOCK=evm_slice DB=... OUT=... openroad -exit tests/cases/placed_views.tcl

source [file join flow $::env(BLOCK) setup.tcl]
source [file join $flow_root lib flow.tcl]
read_db $::env(DB)
read_timing_views ss
read_sdc $flow_sdc
set_parasitic_estimates

# Clock nets are estimated only once their clocks are propagated.
set_propagated_clock [all_clocks]
file mkdir $::env(OUT)
estimate_parasitics -placement -spef_file $::env(OUT)/6_final.spef

# Cells are left out by their pins rather than their LEF class, since tie cells have a class
# of their own (CORE TIELOW) and must stay. Taps, end caps and fill have no signal pin.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {$signals == 0} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(OUT)/6_final.v
