# evm_top clock trim on the routed database
# Sourced by flow/lib/eco.tcl in its clock session, with the capture SDC, where every
# register is on clk, and the routed wires' parasitics read.

source [file join $flow_root lib clock.tcl]
set skip [list evm_slice fakeram7_2048x39]
set stage_delay [expr {1e-12 * $balance_stage_ps}]
set insertion [expr {1e-12 * [slice_insertion_ps [dict get $macro_liberty ss]]}]
set gate_top [$block findInst u_test_ctrl.u_cg_top.u_cell]
set mux_clock [[$block findInst u_test_ctrl.u_reg_clk_mux.u_cell_select] findITerm B1]

proc ps {seconds} {
  return [format %.1f [expr {1e12 * $seconds}]]
}

# Each group's clock is trimmed at one pin. The slices and the top take stages at their
# gate's output. The register port takes them at the test clock mux. A bank takes them at
# the input of the buffer that drives its clock pin, so that the long routed wire from that
# buffer to the pin keeps its wires and its delay.
set groups [dict create]
dict set groups top [list root [$gate_top findITerm GCLK]]
foreach index {0 1 2 3} {
  set gate [$block findInst u_test_ctrl.u_cg_slice$index.u_cell]
  dict set groups slice$index [list root [$gate findITerm GCLK]]
}
dict set groups register_port [list load $mux_clock]
foreach index {0 1} {
  set bank [$block findInst u_bank$index.u_ram]
  foreach iterm [[[$bank findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  dict set groups bank$index [list load [$driver findITerm A]]
}

# latency of each group, in seconds
proc group_arrivals {} {
  global block skip insertion
  lassign [mean_arrival_split clk $skip {u_reg_port.*}] port_arrival top_arrival
  set arrivals [dict create top $top_arrival register_port $port_arrival]
  foreach index {0 1 2 3} {
    set pin [[$block findInst u_slice$index] findITerm clk]
    dict set arrivals slice$index [expr {[pin_clock_arrival $pin clk] + $insertion}]
  }
  foreach index {0 1} {
    dict set arrivals bank$index [pin_clock_arrival [[$block findInst u_bank$index.u_ram] findITerm clk] clk]
  }
  return $arrivals
}

# delay that each group needs, on the routed wires
# The tree stage balanced the groups on estimated wires. As routed, the long trunk and
# branch wires are faster than that estimate and the leaf nets slower, which left the
# slices 10 to 40 ps and the register port 50 ps ahead of the top's registers. Only delay
# can be added, so the early groups are brought to the latest of the top and the slices.
# A stage at the top's root delays the register port as much as the top's registers.
set routed [group_arrivals]
set latest [tcl::mathfunc::max {*}[lmap name {top slice0 slice1 slice2 slice3} {dict get $routed $name}]]
set needed [dict create]
foreach name {top slice0 slice1 slice2 slice3} {
  dict set needed $name [expr {$latest - [dict get $routed $name]}]
}
# The register port's paths into the core are the longest that start at its flops, and
# they are timed at speed in capture, so its flops are set 25 ps ahead of the top's, well
# inside the window of 45 ps that port registers have around the mean.
set port_lead 25e-12
dict set needed register_port [expr {[dict get $routed top] - $port_lead - [dict get $routed register_port]}]

# A bank's clock is set where the worst setup slack into the bank and out of it are equal,
# since delay d at its clock moves d from one to the other.
set report ""
foreach index {0 1} {
  set cell [get_cells u_bank$index.u_ram]
  set outputs [get_pins -of_objects $cell -filter "direction==output"]
  set inputs [get_pins -of_objects $cell -filter "direction==input"]
  set out_slack [get_property [find_timing_paths -from $outputs -path_delay max] slack]
  set in_slack [get_property [find_timing_paths -to $inputs -path_delay max] slack]
  dict set needed bank$index [expr {1e-12 * ($out_slack - $in_slack) / 2}]
  append report "bank $index setup into it [format %.1f $in_slack] ps, out of it [format %.1f $out_slack] ps\n"
}

# stages, counted on estimated wires
# Stage delays on the routed database are not a fixed figure: a stage at a gate also takes
# the gate's long output wire off the gate. Each group therefore gets one stage at a time
# until the estimated latency has risen by what the routed figures ask.
# A group's start is taken when its turn comes, so that stages at the top's root, which
# delay the register port and the banks too, do not count for them.
estimate_parasitics -placement
dict for {name target} $needed {
  lassign [dict get $groups $name] kind pin
  set start [dict get [group_arrivals] $name]
  set gained 0.0
  set stages 0
  while {$stages < 8 && $gained < $target - $stage_delay / 2} {
    incr stages
    if {$kind eq "root"} {
      add_root_delay $pin $stage_delay $stage_delay $balance_buffer trim_${name}_$stages
    } else {
      add_load_delay $pin [$pin getNet] 1 $balance_buffer trim_${name}_$stages
    }
    estimate_parasitics -placement
    set gained [expr {[dict get [group_arrivals] $name] - $start}]
  }
  append report "$name at [ps [dict get $routed $name]] ps routed, needs [ps $target] ps:\
    $stages stages, [ps $gained] ps estimated\n"
}
write_report $report_dir/5_eco_clock_trim.rpt $report
puts $report
