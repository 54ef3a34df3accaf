source $::env(FLOW_DIR)/scripts/load.tcl
open_stage $stage_dir/4_grid.odb
set_dont_use $kit(dont_use,place)

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_worst_slack -max -digits 3

write_db $stage_dir/5_gplace.odb
