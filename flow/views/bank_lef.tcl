# Run-time copy of the blacklist bank's LEF: tclsh flow/views/bank_lef.tcl KIT_LEF OUT_LEF
#
# Turned east-west, as the floorplan lays the banks, the kit's fakeram7_2048x39 gives its
# M4 pins no access point (DRT-0073). They can then only be reached by a via from M5, and
# the via's M4 enclosure would sit right against the M4 obstruction and 24 nm from the
# supply bars, where M4's spacing table asks 72 nm from wide metal. The copy starts the
# obstruction 96 nm and every supply bar 120 nm in from the pin edge. The floorplan then
# blocks M4 in that strip again everywhere but a short window at each pin.

lassign $argv source target
set handle [open $source]
set text [read $handle]
close $handle

# supply bars
set count 0
set edited {}
foreach line [split $text \n] {
  if {[regexp {^(\s+RECT) 0\.048 ([\d.]+) 20\.282 ([\d.]+) ;$} $line -> indent y1 y2]} {
    set line "$indent 0.120 $y1 20.282 $y2 ;"
    incr count
  }
  lappend edited $line
}
set text [join $edited \n]
if {$count == 0} {
  puts stderr "$source: no supply bar where this copy expects them"
  exit 1
}

# M4 obstruction
set old "    LAYER M4 ;\n    RECT 0 0 20.330 166.600 ;"
set new "    LAYER M4 ;\n    RECT 0.096 0 20.330 166.600 ;"
set at [string first $old $text [string first "  OBS" $text]]
if {$at < 0} {
  puts stderr "$source: the M4 obstruction is not what this copy expects"
  exit 1
}
set text [string replace $text $at [expr {$at + [string length $old] - 1}] $new]

file mkdir [file dirname $target]
set handle [open $target w]
puts -nonewline $handle $text
close $handle
puts "$target: $count supply bars and the M4 obstruction moved off the pin edge"
