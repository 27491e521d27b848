# One SRAM of the west column moved 2 um into the slice
# DB=... OUT=... openroad -exit tests/cases/sram_moved.tcl

read_db $::env(DB)
set block [ord::get_db_block]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set die_left [[$block getDieArea] xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] == $die_left} {
    set moved $inst
    break
  }
}
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 2 * $microns}] $y
puts "[$moved getName] moved 2 um east"
write_db $::env(OUT)
