source $::env(FLOW_DIR)/scripts/load.tcl
set clock_tree_built 1
open_stage $stage_dir/11_eco.odb

# FILL
# Plain filler cells only: the kit's decap cells break the Metal1 spacing rule beside routed wires.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
unset_dont_use $fillers
filler_placement $fillers
check_placement -verbose
global_connect
report_design_area

write_db $stage_dir/12_fill.odb
