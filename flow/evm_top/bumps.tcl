# Package bumps of evm_top as sign-off power sources: tclsh flow/evm_top/bumps.tcl WIDTH HEIGHT
# Bumps stand at a 50 um pitch in columns that alternate VDD and VSS, centred on the die.
# Nine columns fit the 4:1 top, and each slice has one VDD and one VSS column over it, with
# the fifth VDD column in the channel between slices 1 and 2. With eight, the end slices
# were 95 um from their far net's nearest column.
# Each 16 um pad covers three 2 um M9 straps (the layer's widest) at a 6 um pitch, and its
# sources are points on every strap across the pad.

lassign $argv width height
set pitch 50.0
set pad 16.0
set strap_offsets {-6.0 0.0 6.0}
set point_offsets {-7.0 -3.5 0.0 3.5 7.0}

set columns [expr {int(($width - $pad) / $pitch) + 1}]
set rows [expr {int(($height - $pad) / $pitch) + 1}]
set x0 [expr {($width - ($columns - 1) * $pitch) / 2}]
set y0 [expr {($height - ($rows - 1) * $pitch) / 2}]

set points [dict create VDD {} VSS {}]
for {set column 0} {$column < $columns} {incr column} {
  set net [expr {$column % 2 ? "VSS" : "VDD"}]
  set x [expr {$x0 + $column * $pitch}]
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$y0 + $row * $pitch}]
    foreach dx $strap_offsets {
      foreach dy $point_offsets {
        dict lappend points $net [format {["M9", %.3f, %.3f]} [expr {$x + $dx}] [expr {$y + $dy}]]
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
