# One scan flop with its scan enable left open
# DB=... OUT=... openroad -exit tests/cases/scan_enable_open.tcl

read_db $::env(DB)
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list [$inst getName] $inst]
  }
}
set opened [lindex [lsort -index 0 $flops] 100 1]
[$opened findITerm SE] disconnect
puts "SE of [$opened getName] open"
write_db $::env(OUT)
