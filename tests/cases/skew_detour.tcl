# Twelve buffers in front of one register's clock pin
# DB=... OUT=... openroad -exit tests/cases/skew_detour.tcl

read_db $::env(DB)
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list [$inst getName] $inst]
  }
}
set flop [lindex [lsort -index 0 $flops] 100 1]
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect

# buffers stacked on the flop, which is enough for placement estimates
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
lassign [$flop getLocation] x y
for {set n 1} {$n <= 12} {incr n} {
  set inst [odb::dbInst_create $block $buffer detour$n]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block detour_net$n]
  [$inst findITerm Y] connect $net
}
$clock_pin connect $net
puts "clock of [$flop getName] behind 12 buffers"
write_db $::env(OUT)
