# Every second standard cell swapped to SLVT, and hold buffers for a tenth of the cell area
# DB=... OUT=... openroad -exit tests/cases/cell_overuse.tcl

read_db $::env(DB)
set block [ord::get_db_block]
set db [ord::get_db]
set area 0
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {[incr index] % 2} continue
  set twin [$db findMaster [regsub {_(R|L)$} [$master getName] _SL]]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}

set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set count [expr {int(0.1 * $area / ([$buffer getWidth] * [$buffer getHeight]))}]
for {set n 0} {$n < $count} {incr n} {
  odb::dbInst_create $block $buffer hold[expr {900000 + $n}]
}
puts "$count hold buffers added"
write_db $::env(OUT)
