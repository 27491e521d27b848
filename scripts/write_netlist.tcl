# Verilog netlist of a database, physical-only cells left out
# openroad -exit scripts/write_netlist.tcl, with DB and NETLIST set

read_db $::env(DB)

# taps, end caps and fill have no function
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE"} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(NETLIST)
