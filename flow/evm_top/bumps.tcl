# Package bumps of evm_top as sign-off power sources: tclsh flow/evm_top/bumps.tcl WIDTH HEIGHT
# Bumps stand at a 50 um pitch in columns that alternate VDD and VSS, centred on the die.
# The column count is even, so both nets have as many columns and every slice has one of
# each over it.
# Each 16 um pad feeds the two M9 straps under it, and its sources are the straps' centre
# lines at the pad's lower edge, centre and upper edge.

lassign $argv width height
set pitch 50.0
set pad 16.0
set strap_offset 4.0

set columns [expr {int(($width - $pad) / $pitch) + 1}]
set columns [expr {$columns - $columns % 2}]
set rows [expr {int(($height - $pad) / $pitch) + 1}]
set x0 [expr {($width - ($columns - 1) * $pitch) / 2}]
set y0 [expr {($height - ($rows - 1) * $pitch) / 2}]

set points [dict create VDD {} VSS {}]
for {set column 0} {$column < $columns} {incr column} {
  set net [expr {$column % 2 ? "VSS" : "VDD"}]
  set x [expr {$x0 + $column * $pitch}]
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$y0 + $row * $pitch}]
    foreach side {-1 1} {
      foreach dy [list [expr {-$pad / 2 + 1}] 0 [expr {$pad / 2 - 1}]] {
        dict lappend points $net [format {["M9", %.3f, %.3f]} [expr {$x + $side * $strap_offset}] [expr {$y + $dy}]]
      }
    }
  }
}

puts "# evm_top package bumps, written by flow/evm_top/bumps.tcl for a die of $width x $height um"
puts "# $columns columns of $rows bumps, pitch $pitch um, pads of $pad um, first column VDD at x [format %.3f $x0]"
puts "\[power\]"
foreach net {VDD VSS} {
  puts "sources.$net = \["
  puts "  [join [dict get $points $net] ",\n  "],"
  puts "\]"
}
