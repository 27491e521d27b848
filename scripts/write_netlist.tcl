# Verilog netlist of a database, physical-only cells left out
# openroad -exit scripts/write_netlist.tcl, with DB and NETLIST set

read_db $::env(DB)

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
write_verilog -remove_cells [lsort -unique $physical] $::env(NETLIST)
