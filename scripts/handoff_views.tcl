# LEF and Liberty of one hand-off level, read as chip integration reads them
# LEVEL=evm_top FOLDER=build/handoff/evm_top openroad -exit -no_init scripts/handoff_views.tcl

source [file join [file dirname [file normalize [info script]]] .. flow lib kit.tcl]

proc stop {message} {
  puts "ERROR $message"
  exit 2
}

set level $::env(LEVEL)
set folder $::env(FOLDER)
set lef [file join $folder $level.lef]
foreach file [list $lef {*}[lmap corner {ss tt ff} { file join $folder ${level}_$corner.lib }]] {
  if {![file exists $file]} {
    stop "missing $file"
  }
}

# abstract
read_lef $tech_lef
read_lef $lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  stop "$lef holds no macro $level"
}
set microns [[ord::get_db_tech] getLefUnits]
puts [format "MACRO %s %s %.3f %.3f" $level [$master getType] \
  [expr {[$master getWidth] / double($microns)}] [expr {[$master getHeight] / double($microns)}]]
set lef_pins [dict create]
foreach term [$master getMTerms] {
  set direction [string tolower [$term getIoType]]
  if {[$term getSigType] in {POWER GROUND}} {
    set direction [string tolower [$term getSigType]]
  }
  dict set lef_pins [$term getName] $direction
}
puts "LEF_PINS [dict size $lef_pins]"

# timing views, one per corner, each against the abstract
foreach corner {ss tt ff} {
  read_liberty [file join $folder ${level}_$corner.lib]
  set cell [get_lib_cells -quiet ${level}_$corner/$level]
  if {$cell eq ""} {
    stop "${level}_$corner.lib holds no cell $level"
  }
  set found [dict create]
  foreach pin [get_lib_pins ${level}_$corner/$level/*] {
    if {![$pin is_bus]} {
      dict set found [get_name $pin] [expr {[$pin is_pwr_gnd] ? "supply" : [sta::liberty_port_direction $pin]}]
    }
  }
  set missing [lmap name [dict keys $lef_pins] { expr {[dict exists $found $name] ? [continue] : $name} }]
  set extra [lmap name [dict keys $found] { expr {[dict exists $lef_pins $name] ? [continue] : $name} }]
  # The timing model may declare the supplies as plain inputs, which is noted apart.
  set turned {}
  set supplies {}
  dict for {name direction} $found {
    if {![dict exists $lef_pins $name]} continue
    set abstract [dict get $lef_pins $name]
    if {$abstract in {power ground}} {
      if {$direction ne "supply"} {
        lappend supplies "$name $direction"
      }
    } elseif {$abstract ne $direction} {
      lappend turned "$name $abstract/$direction"
    }
  }
  puts "SUPPLY $corner [join $supplies {, }]"
  puts "LIBERTY $corner [dict size $found]"
  puts "NOT_IN_LIBERTY $corner [lsort -dictionary $missing]"
  puts "NOT_IN_LEF $corner [lsort -dictionary $extra]"
  puts "DIRECTION $corner [join $turned {, }]"
}

foreach name [lsort -dictionary [dict keys $lef_pins]] {
  puts "PIN $name [dict get $lef_pins $name]"
}
puts END
