# Copy of a DEF for streaming, its own vias renamed: tclsh flow/views/def_vias.tcl IN OUT PREFIX
#
# KLayout makes a cell of each via that a DEF defines and names it after the via. The top
# and the slice each define pdngen vias under the same names (VIA45_5_1_58_58 in both,
# with different M4 enclosures), and merging the slice's GDS into the top's then drew both
# enclosures into the slice's copy of the cell. A prefix keeps the top's vias apart.

lassign $argv source target prefix
if {$prefix eq ""} {
  puts stderr "usage: tclsh flow/views/def_vias.tcl IN OUT PREFIX"
  exit 1
}
set input [open $source]
set output [open $target w]

# via definitions
set names [dict create]
set section ""
while {[gets $input line] >= 0} {
  if {[regexp {^VIAS \d+ ;} $line]} {
    set section vias
  } elseif {$line eq "END VIAS"} {
    set section done
  } elseif {$section eq "vias" && [regexp {^(\s*- )(\S+)(.*)$} $line -> lead name rest]} {
    dict set names $name $prefix$name
    set line $lead$prefix$name$rest
  } elseif {$section eq "done" && [string match -nocase *via* $line]} {
    set tokens {}
    foreach token [split $line " "] {
      if {[dict exists $names $token]} {
        set token [dict get $names $token]
      }
      lappend tokens $token
    }
    set line [join $tokens " "]
  }
  puts $output $line
}
close $input
close $output

if {[dict size $names] == 0} {
  puts stderr "$source defines no via"
  exit 1
}
puts "[dict size $names] vias renamed with the prefix $prefix"
