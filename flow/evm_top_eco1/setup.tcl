# evm_top after ECO 1: the released top's settings, with a build folder of its own

source [file join [file dirname [info script]] .. evm_top setup.tcl]

set build_dir build/evm_top_eco1
set report_dir $build_dir/reports

# start and patch
# The ECO starts from release 1.1's routed top, and its logic comes from the patched RTL
# as the locked synthesis script maps it.
set eco_start build/evm_top/6_final.odb
set eco_start_spef build/evm_top/6_final.spef
set eco_netlist build/eco1/build/evm_top/1_synth.v
set eco_prefix eco1

# The outputs whose assignments the patch changes. Equivalence with the patched netlist
# shows that nothing else differs.
set eco_outputs {sel_ready fb_ready sel_resp_valid}
