# One scan input moved to the output of a flop further along
# DB=... OUT=... openroad -exit tests/cases/scan_si_moved.tcl

read_db $::env(DB)
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list [$inst getName] $inst]
  }
}
set flops [lsort -index 0 $flops]
set moved [lindex $flops 100 1]
set source [lindex $flops 150 1]
set pin [$moved findITerm SI]
$pin disconnect
$pin connect [[$source findITerm QN] getNet]
puts "SI of [$moved getName] now on QN of [$source getName]"
write_db $::env(OUT)
