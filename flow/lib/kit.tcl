# ASAP7 views, read in place from the platform

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]

proc kit_file {args} {
  return [file join $::platform_dir {*}$args]
}

# corner name in the kit's file names
proc kit_corner_tag {corner} {
  return [dict get {ss SS tt TT ff FF} $corner]
}

proc kit_cell_lefs {vts} {
  set files {}
  foreach vt $vts {
    lappend files [kit_file lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  return $files
}

proc kit_cell_liberty {corner vts} {
  set tag [kit_corner_tag $corner]
  set files {}
  foreach vt $vts {
    set flavour ${vt}VT
    foreach group {AO OA SIMPLE} {
      lappend files [kit_file lib NLDM asap7sc7p5t_${group}_${flavour}_${tag}_nldm_211120.lib.gz]
    }
    lappend files [kit_file lib NLDM asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz]
    lappend files [kit_file lib NLDM asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib]
  }
  return $files
}

proc kit_macro_lef {name} {
  return [kit_file lef $name.lef]
}

# fakeram views have one typical table, used at every corner
proc kit_macro_liberty {name} {
  return [kit_file lib NLDM $name.lib]
}

proc kit_cell_name {base vt} {
  return ${base}_ASAP7_75t_$vt
}

set tech_lef [kit_file lef asap7_tech_1x_201209.lef]

# cells
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set port_buffer {BUFx2_ASAP7_75t_R A Y}
set scan_flop_base SDFHx1
set scan_flop_pattern SDFH*

# Small xp/x1p cells crowd the pins of M1 and M2, and DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
