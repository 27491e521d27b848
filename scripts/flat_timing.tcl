# Setup and hold of one mode and corner across the hierarchy
# MODE=func CORNER=SS sta -no_init -exit scripts/flat_timing.tcl; scripts/flat_timing runs them all

set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/checks"}]
source [file join [file dirname [info script]] flat_design.tcl]
set report_base [file join $check_dir flat_timing $block]
file mkdir $report_base
set misses 0

set pass [expr {$unannotated == 0 && $partial == 0}]
incr misses [expr {!$pass}]
puts [format "%s parasitics %s %s: %d drivers unannotated, %d partly" \
  [expr {$pass ? "PASS" : "FAIL"}] $mode $corner $unannotated $partial]

# worst slack of each check
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    stop "no constrained $check path in $mode at $corner"
  }
  set worst [lindex $paths 0]
  set slack [get_property $worst slack]
  set endpoint [get_full_name [get_property $worst endpoint]]
  set pass [expr {$slack >= 0}]
  incr misses [expr {!$pass}]
  puts [format "%s %s %s %s: worst slack %.1f ps at %s" [expr {$pass ? "PASS" : "FAIL"}] \
    $check $mode $corner $slack $endpoint]
  report_checks -path_delay $side -group_path_count 10 -sort_by_slack -digits 1 \
    > [file join $report_base ${mode}_${corner}_$check.rpt]
}
puts END
exit [expr {$misses ? 1 : 0}]
