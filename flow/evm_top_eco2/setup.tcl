# evm_top after ECO 2: the released top's settings, with a build folder of its own

source [file join [file dirname [info script]] .. evm_top setup.tcl]

set build_dir build/evm_top_eco2
set report_dir $build_dir/reports

# start
# ECO 2 starts from release 1.2's top, release 1.1's routed top after ECO 1, and
# changes no logic.
set eco_start build/evm_top_eco1/6_final.odb
set eco_start_spef build/evm_top_eco1/6_final.spef
set eco_prefix eco2

# The ports that the core reset closes through the clear pins of its synchronizer.
set eco_outputs {sel_ready fb_ready sel_resp_valid}

# setup margin of the reset paths' repair, on estimates for the nets that it changes
set eco_reset_margin 20
