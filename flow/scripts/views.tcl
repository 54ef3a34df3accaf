source $::env(FLOW_DIR)/scripts/load.tcl
set views $stage_dir/views
set timing_views 1
set scan_controls_free 0
open_stage $stage_dir/7_place.odb

# ABSTRACT
if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    exit
}

# TIMING MODEL
# Before the clock tree is built the clock net is ideal, so it gets no wire.
if {![info exists clock_tree_built]} {
    set_wire_rc -clock -resistance 0 -capacitance 0
}
estimate_parasitics -placement
write_timing_model -library_name ${design}_$::env(VIEW) $views/${design}_$::env(VIEW).lib
