# Hold-buffer area and SLVT share of one level's standard cells
# BLOCK=evm_slice openroad -exit -no_init scripts/cell_mix.tcl, with DB for another database
# or netlist than the final one

source [file join flow $::env(BLOCK) setup.tcl]
set source [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/6_final.odb"}]
set hold_limit_pct 8.0
set slvt_limit_pct 25.0

proc stop {message} {
  puts "ERROR $message"
  exit 2
}

if {![file exists $source]} {
  stop "missing $source"
}
if {[file extension $source] eq ".odb"} {
  read_db $source
} elseif {[file extension $source] eq ".v"} {
  read_lef $tech_lef
  foreach lef [concat [kit_cell_lefs $cell_vts] $macro_lefs] {
    read_lef $lef
  }
  read_verilog $source
  link_design $design
} else {
  stop "$source is neither a database nor a netlist"
}

# Hold buffers are the cells that repair_timing -hold inserts, which it names hold<N>.
# Cells without a signal pin (taps, end caps, fill) and macros are left out of both figures,
# and a hierarchical level's blocks count at their own level.
set cells 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
set slvt_cells 0
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {[$master isBlock] || $signals == 0} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    stop "[$inst getName] has cell [$master getName] of no known threshold flavour"
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold\d+$} [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
  if {$flavour eq "SL"} {
    incr slvt_cells
  }
}
if {$cells == 0} {
  stop "no standard cells in $source"
}

set hold_pct [expr {100.0 * $hold_area / $cell_area}]
set slvt_pct [expr {100.0 * $slvt_cells / $cells}]
set misses 0
foreach {label value limit figure} [list \
    "hold buffers" $hold_pct $hold_limit_pct \
      [format "%d cells, %.2f of %.2f um2" $hold_cells $hold_area $cell_area] \
    "SLVT cells" $slvt_pct $slvt_limit_pct \
      [format "%d of %d cells" $slvt_cells $cells]] {
  set pass [expr {$label eq "hold buffers" ? $value < $limit : $value <= $limit}]
  incr misses [expr {!$pass}]
  puts [format "%s %s: %.2f %% (%s), limit %s %.0f %%" [expr {$pass ? "PASS" : "FAIL"}] \
    $label $value $figure [expr {$label eq "hold buffers" ? "under" : "at most"}] $limit]
}
exit [expr {$misses ? 1 : 0}]
