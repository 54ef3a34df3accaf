source $::env(FLOW_DIR)/scripts/load.tcl
set views $stage_dir/views
set timing_views 1
set scan_controls_free 0
set view_stage $::env(VIEW_STAGE)
if {$view_stage eq "final"} {
    set clock_tree_built 1
}
open_stage $stage_dir/$view_stage.odb

# ABSTRACT
if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    exit
}

# TIMING MODEL
# The routed lane's view reads its extracted wires at the corner's spread (rc_spread.tcl), as sign-off and the
# top's stages time them. Before the clock tree is built the clock net is ideal, so it gets no wire.
source $::env(FLOW_DIR)/scripts/rc_spread.tcl
set corner $::env(CORNERS)
if {$view_stage eq "final"} {
    read_spef -corner $corner [spread_spef $stage_dir/final.spef $corner $views/final.$corner.spef]
} else {
    spread_estimates
    set_wire_rc -corner $corner -clock -resistance 0 -capacitance 0
    estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$::env(VIEW) $views/${design}_$::env(VIEW).lib
