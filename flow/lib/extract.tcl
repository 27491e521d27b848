# Parasitics of a routed stage: openroad flow/lib/extract.tcl, with BLOCK and STAGE set.
# Extraction drops the router's patches from the database in memory, so it runs in a
# session of its own that saves nothing but the SPEF.

source [file join flow $::env(BLOCK) setup.tcl]
source [file join $flow_root lib flow.tcl]
start_session
set stage $::env(STAGE)
read_db $build_dir/$stage.odb

# The kit has one set of extraction rules, so every corner takes the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [kit_file rcx_patterns.rules]
write_spef $build_dir/$stage.spef
