source $::env(FLOW_DIR)/scripts/load.tcl
set views $stage_dir/views
open_stage $stage_dir/7_place.odb

# ABSTRACT
if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    exit
}

# TIMING MODEL
estimate_parasitics -placement
write_timing_model -library_name ${design}_$::env(VIEW) $views/${design}_$::env(VIEW).lib
