# Slack through every slice pin, with the slices' timing views or flat, at one mode and corner
# MODE=func CORNER=SS VIEWS=1 sta -no_init -exit scripts/boundary_slack.tcl writes
# build/checks/boundary_slack/views_func_SS.csv (VIEWS=0: flat_func_SS.csv), one line a pin.

set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/checks"}]
source [file join [file dirname [info script]] flat_design.tcl]
set out_dir [file join $check_dir boundary_slack]
file mkdir $out_dir
set kind [expr {$use_views ? "views" : "flat"}]
set handle [open [file join $out_dir ${kind}_${mode}_$corner.csv] w]
puts $handle "pin,setup_ps,hold_ps"

# worst path through each pin; a pin with no constrained path is written empty
set pins 0
foreach copy $copies {
  foreach pin [get_pins -of_objects $copy] {
    set name [get_full_name $pin]
    if {[regexp {/(clk|VDD|VSS)$} $name]} continue
    set row [list $name]
    foreach side {max min} {
      set paths [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
      lappend row [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : ""}]
    }
    puts $handle [join $row ,]
    incr pins
  }
}
close $handle
if {$pins == 0} {
  stop "no slice pins found"
}
puts "$kind $mode $corner: $pins pins"
puts END
