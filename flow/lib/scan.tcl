# Scan flop swap and stitching by location

proc chain_count_from_package {file name} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp "localparam\\s+int\\s+$name\\s*=\\s*(\\d+)\\s*;" $text -> count]} {
    error "$name not found in $file"
  }
  return $count
}

proc bus_bit {base index} {
  return "$base\[$index\]"
}

proc is_scan_candidate {inst exclude} {
  if {![string match DFFHQN* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach pattern $exclude {
    if {[string match $pattern [$inst getName]]} {
      return 0
    }
  }
  return 1
}

# DFFHQN becomes SDFHx1 of the same flavour. Both have only QN, so the data polarity is kept
# and the chains invert at every stage. SI stays open until stitching.
proc swap_scan_flops {scan_enable_port exclude} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  set insts {}
  foreach inst [$block getInsts] {
    if {[is_scan_candidate $inst $exclude]} {
      lappend insts $inst
    }
  }
  foreach inst $insts {
    set name [$inst getName]
    regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour
    set master [$db findMaster [kit_cell_name $::scan_flop_base $flavour]]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable_net
    incr swapped
  }
  return $swapped
}

proc scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::scan_flop_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops are ordered along a serpentine over horizontal bands and the order is cut into
# chains of equal length, so each chain covers a compact patch.
proc serpentine_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [instance_centre $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set sorted [lsort -integer -index 1 [lsort -index 2 $keyed]]
  set sorted [lsort -integer -index 0 $sorted]
  set order {}
  foreach item $sorted {
    lappend order [lindex $item 3]
  }
  return $order
}

# Chains whose scan_out is still tied low are the ones this level stitches. The tie and
# its buffers are removed and the port is driven by the chain's last QN.
proc free_scan_ports {} {
  set block [ord::get_db_block]
  set free {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match TIE* [$master getName]]} continue
    if {![driven_by_tie $driver]} continue
    lappend free $index
  }
  return [lsort -integer $free]
}

proc net_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driven_by_tie {iterm} {
  set inst [$iterm getInst]
  set name [[$inst getMaster] getName]
  if {[string match TIE* $name]} {
    return 1
  }
  if {[string match BUF* $name]} {
    return [driven_by_tie [net_driver [[$inst findITerm A] getNet]]]
  }
  return 0
}

# remove the buffers and tie that drove a scan output
proc release_tied_port {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set upstream NULL
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set upstream [[$inst findITerm A] getNet]
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} break
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$upstream eq "NULL"} break
    if {[llength [$upstream getITerms]] > 1 || [llength [$upstream getBTerms]] > 0} break
    set net $upstream
  }
}

proc stitch_scan_chains {chains band_height} {
  set block [ord::get_db_block]
  set ports [free_scan_ports]
  if {[llength $ports] < $chains} {
    error "only [llength $ports] free scan ports for $chains chains"
  }
  set ports [lrange $ports 0 [expr {$chains - 1}]]
  set order [serpentine_order [scan_flops] [dbu $band_height]]
  set total [llength $order]
  set lengths {}
  set start 0
  set chain 0
  foreach index $ports {
    set end [expr {(($chain + 1) * $total) / $chains}]
    incr chain
    set members [keep_off_chain_ends [lrange $order $start [expr {$end - 1}]] $::scan_inner]
    set start $end
    set in_net [[$block findBTerm [bus_bit scan_in $index]] getNet]
    set previous $in_net
    foreach flop $members {
      [$flop findITerm SI] connect $previous
      set previous [qn_net $flop]
    }
    set out_port [$block findBTerm [bus_bit scan_out $index]]
    release_tied_port $out_port
    $out_port connect $previous
    lappend lengths [list $index [llength $members]]
  }
  return $lengths
}

# Flops that match the patterns go to the middle of their chain, so that no scan port
# meets them.
proc keep_off_chain_ends {members patterns} {
  set inner {}
  set outer {}
  foreach flop $members {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$flop getName]]} {
        set matched 1
      }
    }
    if {$matched} {
      lappend inner $flop
    } else {
      lappend outer $flop
    }
  }
  set half [expr {[llength $outer] / 2}]
  return [concat [lrange $outer 0 [expr {$half - 1}]] $inner [lrange $outer $half end]]
}

# QN of a flop whose output is unused gets a net of its own
proc qn_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc write_chain_report {file lengths} {
  set handle [open $file w]
  puts $handle [format "%-8s %-14s %-14s %8s" chain scan_in scan_out flops]
  foreach item $lengths {
    lassign $item index count
    puts $handle [format "%-8d %-14s %-14s %8d" $index "scan_in\[$index\]" "scan_out\[$index\]" $count]
  }
  close $handle
}
