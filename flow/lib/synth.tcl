# Yosys synthesis of one level: yosys -c flow/lib/synth.tcl, with BLOCK set

yosys -import
source [file join flow $::env(BLOCK) setup.tcl]
file mkdir $report_dir

# Only the slow corner maps, and SLVT is left to timing repair.
set liberty [kit_cell_liberty ss $synth_vts]
set sequential_liberty [lindex [kit_cell_liberty ss [lindex $synth_vts 0]] end]

# kit cells and macros as black boxes
foreach file [concat $liberty $synth_macro_liberty] {
  read_liberty -lib $file
}

# sources
set slang_args [list -f $rtl_list --top $design]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args

hierarchy -check -top $design
synth -top $design -flatten -noabc
chformal -remove

# Registers take the name of the wire they drive, as in u_pipe.phase$_SDFF_PN0_.
renames -wire
opt -purge

# flops
dfflibmap -liberty $sequential_liberty -dont_use DFFHQx4*
opt -purge

# logic for the clock period at SS
set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell [lindex $port_buffer 0]"
puts $handle "set_load 3.898"
close $handle

set abc_args [list -D $clock_period -constr $constraint_file]
foreach file $liberty {
  lappend abc_args -liberty $file
}
foreach pattern $dont_use_cells {
  lappend abc_args -dont_use $pattern
}
abc {*}$abc_args
opt_clean -purge

# ties, undriven bits and port-to-port nets
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
setundef -zero
splitnets
insbuf -buf {*}$port_buffer
opt_clean -purge

check -assert
tee -q -o $report_dir/1_synth_stat.rpt stat -liberty [lindex $liberty 0]

# cell counts
proc count_cells {selection} {
  set text [tee -q -s result.string select -count {*}$selection]
  regexp {(\d+) objects} $text -> count
  return $count
}

set all_cells [count_cells "$design/t:*"]
set buffers [count_cells "$design/t:BUF* $design/t:HB*"]
set ties [count_cells "$design/t:TIE*"]
set macros 0
foreach name [lsort -unique [concat $macro_names $blackboxes]] {
  incr macros [count_cells "$design/t:$name"]
}
set flops [count_cells "$design/t:DFF* $design/t:SDF*"]
set logic [expr {$all_cells - $buffers - $ties - $macros}]

set handle [open $report_dir/1_synth_cells.rpt w]
puts $handle [format "%-28s %8d" "all cells" $all_cells]
puts $handle [format "%-28s %8d" "logic cells" $logic]
puts $handle [format "%-28s %8d" "buffers" $buffers]
puts $handle [format "%-28s %8d" "ties" $ties]
puts $handle [format "%-28s %8d" "macros and blocks" $macros]
puts $handle [format "%-28s %8d" "flip-flops" $flops]
close $handle
puts [exec cat $report_dir/1_synth_cells.rpt]

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
