# The top's die set to the first layout's outline, 365.04 x 131.76 um
# DB=... OUT=... openroad -exit tests/cases/old_outline.tcl

read_db $::env(DB)
set block [ord::get_db_block]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
$block setDieArea [odb::new_Rect 0 0 [expr {round(365.04 * $microns)}] [expr {round(131.76 * $microns)}]]
puts "die set to 365.04 x 131.76 um"
write_db $::env(OUT)
